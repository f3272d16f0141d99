source [file join [file dirname [info script]] open.tcl]

# first placement, by timing
global_placement -timing_driven -density $::env(PLACE_DENSITY)

source [file join [file dirname [info script]] scan_stitch.tcl]

# a buffer at each port
buffer_ports

# placement again with the chains and port buffers, from where the cells stand
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
if {[info exists ::env(SPARE_CELLS)]} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}

# electrical repair, the scan enable tree included, setup repair on the estimated wires, then legal rows
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
if {[info exists ::env(PLACE_LEVEL_TCL)]} {
  source $::env(PLACE_LEVEL_TCL)
}
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] supply_check.tcl]
check_power_grid -net VDD
check_power_grid -net VSS

source [file join [file dirname [info script]] save.tcl]
write_verilog -remove_cells $::env(TAP_CELL) $::env(OUTPUT).v
