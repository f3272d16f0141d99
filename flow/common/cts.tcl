source [file join [file dirname [info script]] open.tcl]

# macro clock pins
# the tree builder would give the macros a tree of their own, clocked well apart from the registers, so their
# clock pins leave the clock net until the register tree stands
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# register tree
# the skew bound is an option of the router alone, so the tool layer adds it
set tree_options {}
if {[info exists ::env(CTS_TOOL_OPTIONS)]} {
  source $::env(CTS_TOOL_OPTIONS)
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none {*}$tree_options

# clock nets by level below the root
proc tree_levels {root} {
  set levels [dict create $root 0]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        dict set levels $output [expr {[dict get $levels $net] + 1}]
        lappend pending $output
      }
    }
  }
  return $levels
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# macro clock buffers
# each macro's clock pins hang on a buffer of their own beside them, fed from the nearest net CTS_MACRO_LEVEL
# levels above the leaves, so that the heavy macro pins load no leaf and the macro is clocked with the registers
set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macro_clock_nets {}
foreach {iterm root} $macro_clock_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {![dict exists $macro_clock_nets $name]} {
    set levels [tree_levels $root]
    set feed_level [expr {[tcl::mathfunc::max {*}[dict values $levels]] - $::env(CTS_MACRO_LEVEL)}]
    lassign [$iterm getAvgXY] found x y
    set best {}
    dict for {net level} $levels {
      if {$level != $feed_level} {
        continue
      }
      lassign [[driver_of $net] getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }

    set stem [string map {. _} $name]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_${stem}_clk]
    set buffer_net [odb::dbNet_create $block clknet_${stem}_clk]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 1]
    [$buffer findITerm Y] connect $buffer_net

    # on the side of the macro that has the pins, just outside the keep-out
    set box [$inst getBBox]
    if {$x - [$box xMin] > [$box xMax] - $x} {
      set buffer_x [expr {[$box xMax] + $halo}]
    } else {
      set buffer_x [expr {[$box xMin] - $halo - [$buffer_master getWidth]}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    dict set macro_clock_nets $name $buffer_net
  }
  $iterm connect [dict get $macro_clock_nets $name]
}
detailed_placement

# port budgets now count from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the nets inside each collar multiplexer stay as built, so that hold delay goes ahead of the multiplexer
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isDoNotTouch]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [[$driver getInst] isDoNotTouch]} {
      $net setDoNotTouch 1
    }
  }
}

# the select and test inputs of the collar legs keep their placed drivers. A hold buffer there drove 28 legs with a
# 230 ps edge, and the timer gives a gate's output the slowest edge of any input, so the functional input's delay
# through the collar grew with it
if {[info exists ::env(COLLAR_LEG_PATTERN)]} {
  foreach inst [$block getInsts] {
    if {![string match $::env(COLLAR_LEG_PATTERN) [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $::env(COLLAR_LEG_INPUT)} {
        $net setDoNotTouch 1
      }
    }
  }
}

# repair on the tree at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
foreach corner $::env(CORNERS) {
  puts [format "worst setup slack at %s: %.1f, hold: %.1f" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

source [file join [file dirname [info script]] save.tcl]
