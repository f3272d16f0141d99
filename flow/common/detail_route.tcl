source [file join [file dirname [info script]] open.tcl]
set_propagated_clock [all_clocks]

# detailed route on the global route's guides
file mkdir [file dirname $::env(ROUTE_DRC_REPORT)]
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ROUTE_DRC_REPORT) -verbose 1

# antennas, which the kit does not rule, so the check finds nothing here
check_antennas -report_file $::env(ANTENNA_REPORT)

# fill every gap in the rows, and tie the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source [file join [file dirname [info script]] supply_check.tcl]

source [file join [file dirname [info script]] save.tcl]

