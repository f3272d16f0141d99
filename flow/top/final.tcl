source [file join [file dirname [info script]] .. common open.tcl]

# the routed and filled layout, and its netlist without fill and taps
source [file join [file dirname [info script]] .. common save.tcl]
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(OUTPUT).v
