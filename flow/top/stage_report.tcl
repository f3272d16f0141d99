source [file join [file dirname [info script]] .. common stage_report.tcl]
source [file join [file dirname [info script]] clock_timing.tcl]

# slice registers
# their clock reaches the slice pin and then spends the insertion delay of the corner's timing view, which the
# top registers beside the slice should match
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set report [open $prefix.slices.txt w]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  foreach corner $::env(CORNERS) {
    lassign [clock_arrivals $clock $corner] registers macros
    set slice_registers [lmap pin $pins {
      expr {[arrival $pin [get_name $clock] $corner] + \
        [insertion_delay $::env(SLICE_TIMING_VIEW_$corner) [get_property $pin slew_max]]}
    }]
    lassign [spread $slice_registers] first middle last range
    puts $report [format "slice registers at %s: least %.1f, mean %.1f, most %.1f; top registers' mean %.1f" \
      $corner $first $middle $last [mean $registers]]
  }
  close $report
}
