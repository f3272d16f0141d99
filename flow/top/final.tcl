source [file join [file dirname [info script]] .. common open.tcl]

# the routed and filled layout, and its netlist without fill and taps
source [file join [file dirname [info script]] .. common save.tcl]
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(OUTPUT).v

# extraction comes after the database is saved, since it drops the router's patches
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT).spef
