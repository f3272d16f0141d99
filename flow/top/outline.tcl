# slice row
# offsets snap to 0.432 um across, so that the slices' M5 pins meet the top's M5 tracks, and to whole rows upward
proc slice_row {slice_width slice_height} {
  set x_pitch 0.432
  set row_height 0.27
  set site_width 0.054
  set slices $::env(SLICE_COUNT)

  set x0 [expr {ceil($::env(WEST_COLUMN) / $x_pitch) * $x_pitch}]
  set step [expr {floor(($slice_width + $::env(CHANNEL)) / $x_pitch) * $x_pitch}]
  set y0 [expr {round($::env(SOUTH_STRIP) / $row_height) * $row_height}]

  set width [expr {$x0 + ($slices - 1) * $step + $slice_width + $::env(EAST_MARGIN)}]
  set width [expr {ceil($width / $site_width) * $site_width}]
  set height [expr {$y0 + $slice_height + $::env(NORTH_STRIP)}]
  set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]

  set columns {}
  for {set slice 0} {$slice < $slices} {incr slice} {
    lappend columns [expr {$x0 + $slice * $step}]
  }
  return [dict create width $width height $height x $columns y $y0]
}

# run alone, the script prints the die of the slice LEF that it is given
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  set lef [open [lindex $argv 0]]
  set size {}
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> slice_width slice_height]} {
      set size [list $slice_width $slice_height]
      break
    }
  }
  close $lef
  if {$size eq ""} {
    error "no SIZE in [lindex $argv 0]"
  }
  set row [slice_row {*}$size]
  puts [format "0 0 %.3f %.3f" [dict get $row width] [dict get $row height]]
}
