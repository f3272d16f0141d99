source [file join [file dirname [info script]] .. top stage_report.tcl]

# paths through the outputs of the changed gates and the spares that feed them
set outputs {}
foreach name $::env(CHANGED_CELLS) {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {$cell eq ""} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    lappend outputs $pin
  }
}
if {![llength $outputs]} {
  error "none of the changed cells is in the layout"
}
set report [open $prefix.changed.txt w]
foreach corner $::env(CORNERS) {
  set line "corner $corner"
  foreach side {max min} name {setup hold} {
    set paths [find_timing_paths -path_delay $side -through $outputs -scenes $corner -group_path_count 1]
    set worst "-"
    if {[llength $paths]} {
      set worst [format %.1f [get_property [lindex $paths 0] slack]]
    }
    append line " changed_${name}_wns $worst"
    report_checks -path_delay $side -through $outputs -scenes $corner -group_path_count 3 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $prefix.$corner.changed_$name.txt
  }
  puts $report $line
}
puts $report "cells [llength $outputs]"
close $report
