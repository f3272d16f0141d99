# spare cell groups
# a group of SPARE_CELLS stands in one row at each point of a square lattice of SPARE_PITCH over the core, moved to
# the nearest free stretch of a row within half a pitch, or left out where none is. The groups go in after global
# placement, over the movable cells, which the detailed placement then moves aside.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {$pitch / 2}]
set clearance [expr {round($::env(SPARE_MACRO_CLEARANCE) * $dbu)}]
set group_masters [lmap name $::env(SPARE_CELLS) {[ord::get_db] findMaster $name}]
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
if {"NULL" in $group_masters || $tie_master eq "NULL"} {
  error "a spare cell master is missing from the libraries"
}

# a group's width and the stretches of its cells that carry second-metal shapes, with and without its flop
proc has_layer {master layer} {
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer} {
      return 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
          return 1
        }
      }
    }
  }
  return 0
}
foreach with_flop {0 1} {
  set offset [$tie_master getWidth]
  set spans {}
  foreach master $group_masters {
    if {[$master isSequential] && !$with_flop} {
      continue
    }
    if {[has_layer $master M2]} {
      lappend spans [list $offset [expr {$offset + [$master getWidth]}]]
    }
    incr offset [$master getWidth]
  }
  set group_widths($with_flop) $offset
  set m2_spans($with_flop) $spans
}

# the clock that the spare flops take, from a port or from a cell's output
if {[info exists ::env(SPARE_CLOCK_DRIVER)]} {
  set clock_net [[[$block findInst $::env(SPARE_CLOCK_DRIVER)] findITerm Y] getNet]
} else {
  set clock_net [$block findNet $::env(SPARE_CLOCK_NET)]
}
if {$clock_net eq "NULL"} {
  error "no clock net for the spare flops"
}

# rows by their lower edge, all of one height
set rows {}
foreach row [$block getRows] {
  dict lappend rows [[$row getBBox] yMin] $row
}
set row_base [tcl::mathfunc::min {*}[dict keys $rows]]
set row_box [[lindex [dict get $rows $row_base] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]

# taken stretches of each row: fixed cells, macros with their clearance, and hard blockages
set taken {}
proc take {x0 y0 x1 y1} {
  global rows taken row_base row_height
  set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
  set last [expr {($y1 - $row_base + $row_height - 1) / $row_height - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {$row_base + $index * $row_height}]
    if {[dict exists $rows $y]} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    take [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $clearance}] \
      [expr {[$box yMax] + $clearance}]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# cells with second-metal shapes may not stand under the grid's third-metal wires and via pads, which the
# placement check counts as blocked
set covered {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach shape $shapes {
        if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M3"} {
          continue
        }
        set first [expr {max(0, ([$shape yMin] - $row_base) / $row_height - 1)}]
        set last [expr {([$shape yMax] - $row_base) / $row_height}]
        for {set index $first} {$index <= $last} {incr index} {
          set y [expr {$row_base + $index * $row_height}]
          if {$y <= [$shape yMax] && $y + $row_height >= [$shape yMin]} {
            dict lappend covered $y [list [$shape xMin] [$shape xMax]]
          }
        }
      }
    }
  }
}
proc group_clear {y left spans} {
  global covered
  if {![dict exists $covered $y]} {
    return 1
  }
  foreach span $spans {
    lassign $span x0 x1
    foreach wire [dict get $covered $y] {
      lassign $wire w0 w1
      if {$left + $x0 < $w1 && $left + $x1 > $w0} {
        return 0
      }
    }
  }
  return 1
}

# the free stretches of a row that can hold a group
proc free_stretches {y group_width} {
  global rows taken
  set stretches {}
  set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  foreach row [dict get $rows $y] {
    set box [$row getBBox]
    set start [$box xMin]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span x0 x1
      set end [expr {min($x0, [$box xMax])}]
      if {$end - $start >= $group_width} {
        lappend stretches [list $start $end $row]
      }
      set start [expr {max($start, $x1)}]
    }
  }
  return $stretches
}

# a spare flop far from every register would stretch its tap's tree to reach it, so a group takes its flop only
# where a register of the design stands within SPARE_FLOP_REACH
set flop_reach [expr {round($::env(SPARE_FLOP_REACH) * $dbu)}]
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    lappend registers [$inst getLocation]
  }
}
proc near_register {x y} {
  global registers flop_reach
  foreach location $registers {
    lassign $location register_x register_y
    if {abs($register_x - $x) + abs($register_y - $y) <= $flop_reach} {
      return 1
    }
  }
  return 0
}

# lattice over the core
set core [$block getCoreArea]
set planned {}
for {set y [expr {[$core yMin] + $reach}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $reach}]} {$x < [$core xMax]} {incr x $pitch} {
    set with_flop [near_register $x $y]
    set group_width $group_widths($with_flop)
    set best {}
    dict for {row_y row_list} $rows {
      set dy [expr {abs($row_y + $row_height / 2 - $y)}]
      if {$dy > $reach} {
        continue
      }
      foreach stretch [free_stretches $row_y $group_width] {
        lassign $stretch start end row
        set site [[$row getSite] getWidth]
        set left [expr {$x - $group_width / 2}]
        set left [expr {min(max($left, $start), $end - $group_width)}]
        set left [expr {[[$row getBBox] xMin] + (($left - [[$row getBBox] xMin] + $site - 1) / $site) * $site}]
        while {$left + $group_width <= $end && ![group_clear $row_y $left $m2_spans($with_flop)]} {
          incr left $site
        }
        if {$left + $group_width > $end} {
          continue
        }
        set cost [expr {abs($left + $group_width / 2 - $x) + $dy}]
        if {$cost <= $reach && ($best eq {} || $cost < [lindex $best 0])} {
          set best [list $cost $left $row_y $row]
        }
      }
    }
    if {$best ne {}} {
      lassign $best cost left row_y row
      lappend planned [list $left $row_y $row $with_flop]
      dict lappend taken $row_y [list $left [expr {$left + $group_width}]]
    }
  }
}

# the groups: each cell in a row from the west, its inputs on the group's tie cell, the flop's clock on the core
# clock. Combinational spares and tie cells are kept from every repair; the flops stay free so that the clock tree
# takes their clock pins.
set group 0
set flops 0
set plan [open $::env(SPARE_PLAN) w]
puts $plan "name,master,x_um,y_um,orient,group"
foreach place $planned {
  lassign $place x y row with_flop
  set tie_name spare_${group}_tie
  set tie [odb::dbInst_create $block $tie_master $tie_name]
  set tie_net [odb::dbNet_create $block ${tie_name}_net]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set cells [list $tie]
  set count 0
  foreach master $group_masters {
    if {[$master isSequential] && !$with_flop} {
      incr count
      continue
    }
    incr flops [$master isSequential]
    set kind [string tolower [lindex [split [$master getName] _] 0]]
    set inst [odb::dbInst_create $block $master spare_${group}_${kind}_[incr count]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq $::env(SPARE_CLOCK_PIN)} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
  }
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    puts $plan [format "%s,%s,%.3f,%.3f,%s,%d" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$row getOrient] $group]
    incr x [[$inst getMaster] getWidth]
  }
  $tie_net setDoNotTouch 1
  incr group
}
close $plan
global_connect
puts "spare groups $group of [expr {[llength $group_masters] + 1}] cells, $flops of them with a flop"
