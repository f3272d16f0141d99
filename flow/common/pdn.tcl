source [file join [file dirname [info script]] open.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# straps, rails and macro connections of this level
source $::env(LEVEL_GRID_TCL)
pdngen
if {[info exists ::env(LEVEL_GRID_AFTER_TCL)]} {
  foreach script $::env(LEVEL_GRID_AFTER_TCL) {
    source $script
  }
}

source [file join [file dirname [info script]] supply_check.tcl]
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

source [file join [file dirname [info script]] save.tcl]
