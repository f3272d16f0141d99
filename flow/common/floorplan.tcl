source [file join [file dirname [info script]] open.tcl]

# cells that the RTL places by hand stay as built, and so do their nets into the macros; the macros' clock pins are
# left to the clock tree
foreach {name_pattern master_pattern} $::env(DONT_TOUCH_CELLS) {
  foreach inst [$block getInsts] {
    if {[string match $name_pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[$driver getInst] isDoNotTouch]} {
        $net setDoNotTouch 1
      }
    }
  }
}

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

if {[info exists ::env(DIE_AREA)]} {
  set die $::env(DIE_AREA)
} else {
  set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
  set width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
  set height [expr {$width * $::env(CORE_ASPECT_RATIO)}]

  # whole sites across, and an even number of rows so that both edges carry the same rail
  set width [expr {ceil($width / $site_width) * $site_width}]
  set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
  set die "0 0 [format %.3f $width] [format %.3f $height]"
}
initialize_floorplan -die_area $die -core_area $die -site $::env(PLACE_SITE)
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# macros and pins of this level
source $::env(LEVEL_FLOORPLAN_TCL)

# macro placement must be legal before rows are cut around it
set grid [$tech getManufacturingGrid]
set die_box [$block getDieArea]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is not fixed in place"
  }
  if {[$box xMin] < [$die_box xMin] || [$box yMin] < [$die_box yMin] || [$box xMax] > [$die_box xMax] || [$box yMax] > [$die_box yMax]} {
    error "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
}

# taps and end caps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_ROWS_HALO) -halo_width_y $::env(MACRO_ROWS_HALO)

# the last cell before each macro input stands in the row at that pin, just outside the keep-out, and stays there
proc free_spot {rows taken_spans y_pin edge east width step} {
  upvar $taken_spans taken
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    if {$y_pin < [$box yMin] || $y_pin >= [$box yMax] || ($east ? [$box xMin] < $edge : [$box xMax] > $edge)} {
      continue
    }
    set gap [expr {$east ? [$box xMin] - $edge : $edge - [$box xMax]}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $row]
    }
  }
  if {$best eq ""} {
    return {}
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set y [$box yMin]
  set x [expr {$east ? [$box xMin] : [$box xMax] - $width}]
  while {[$box xMin] <= $x && $x + $width <= [$box xMax]} {
    set free 1
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
        set free 0
      }
    }
    if {$free} {
      dict lappend taken $y [list $x [expr {$x + $width}]]
      return [list $x $y [$row getOrient]]
    }
    set x [expr {$east ? $x + $step : $x - $step}]
  }
  return {}
}

set rows [$block getRows]
set taken {}
foreach row $rows {
  dict set taken [[$row getBBox] yMin] {}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && ![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    dict lappend taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch]} {
      continue
    }
    set pin [$iterm getBBox]
    set east [expr {[$pin xMin] - [$box xMin] > [$box xMax] - [$pin xMax]}]
    set edge [expr {$east ? [$box xMax] : [$box xMin]}]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      set spot [free_spot $rows taken [expr {([$pin yMin] + [$pin yMax]) / 2}] $edge $east [[$cell getMaster] getWidth] [$site getWidth]]
      if {$spot eq ""} {
        error "no free site in the row beside [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lassign $spot x y orient
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM

      # the functional leg of the collar stands next to it, so that the wire between the two gates stays short
      set leg_net [[$cell findITerm A] getNet]
      foreach leg_pin [$leg_net getITerms] {
        set leg [$leg_pin getInst]
        if {![$leg_pin isOutputSignal] || ![$leg isDoNotTouch] || [$leg getPlacementStatus] eq "FIRM"} {
          continue
        }
        set spot [free_spot $rows taken [expr {([$pin yMin] + [$pin yMax]) / 2}] $edge $east [[$leg getMaster] getWidth] [$site getWidth]]
        if {$spot eq ""} {
          error "no free site for the leg beside [$cell getName]"
        }
        lassign $spot x y orient
        $leg setOrient $orient
        $leg setLocation $x $y
        $leg setPlacementStatus FIRM
      }
    }
  }
}

file mkdir $::env(REPORTS)
set report [open $::env(REPORTS)/floorplan.txt w]
puts $report [format "die %s um" $die]
puts $report [format "standard cells %.1f um2" $cell_area]
puts $report [format "macros %.1f um2" $macro_area]
set core_box [$block getCoreArea]
puts $report [format "utilization %.1f %%" [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / ([$core_box dx] * [$core_box dy])}]]
close $report

source [file join [file dirname [info script]] save.tcl]
