source [file join [file dirname [info script]] open.tcl]

# the repair's own options
set hold_options {}
if {[info exists ::env(REPAIR_TOOL_OPTIONS)]} {
  source $::env(REPAIR_TOOL_OPTIONS)
}
set_propagated_clock [all_clocks]
if {[info exists ::env(INPUT_HOLD_TCL)]} {
  source $::env(INPUT_HOLD_TCL)
  keep_input_hold $::env(CORE_CLOCK)
}

# routing resources
# one share for every layer, or pairs of a layer range and its share
if {[llength $::env(ROUTING_ADJUSTMENT)] == 1} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
} else {
  foreach {layers share} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $share
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# first route, which stops on any overflow
file mkdir [file dirname $::env(CONGESTION_REPORT)]
global_route -congestion_report_file $::env(CONGESTION_REPORT)

# repair on the routed wires, and the routes of the cells that moved
estimate_parasitics -global_routing
global_route -start_incremental
if {![info exists ::env(ROUTED_DESIGN_REPAIR)] || $::env(ROUTED_DESIGN_REPAIR)} {
  repair_design
}
if {[info exists setup_first_options]} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$setup_first_options
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_options
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(CONGESTION_REPORT)

# detailed routing waits for timing that is nearly met
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set slack [worst_slack -$side -corner $corner]
    puts [format "worst %s slack at %s: %.1f" $side $corner $slack]
    if {$slack < $::env(ROUTE_SLACK_FLOOR)} {
      error "worst $side slack at $corner is $slack, too far from met to route"
    }
  }
}

source [file join [file dirname [info script]] save.tcl]
