source [file join [file dirname [info script]] .. common open.tcl]

# the repair's own options
set hold_options {}
if {[info exists ::env(REPAIR_TOOL_OPTIONS)]} {
  source $::env(REPAIR_TOOL_OPTIONS)
}

source [file join [file dirname [info script]] clock_timing.tcl]

set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set step [expr {round($::env(CLOCK_TRUNK_STEP) * $dbu)}]
set buffers {}

# a buffer of the upper tree at x y between two nets, kept as built
proc add_buffer {name master x y input output} {
  global block buffers
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  lappend buffers $inst
  return $inst
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# a buffer driven by a net, with a new net of its own
proc tree_buffer {name master x y input} {
  set output [clock_net ${name}_net]
  add_buffer $name $master $x $y $input $output
  return $output
}

# a straight or bent wire along its corners, with a repeater every step and a buffer at the end
proc run_wire {name master corners input} {
  global step
  set net $input
  set count 0
  set travelled 0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$travelled + $step < $length} {
      set travelled [expr {$travelled + $step}]
      set share [expr {double($travelled) / $length}]
      set net [tree_buffer ${name}_repeater_[incr count] $master [expr {$x0 + $share * ($x1 - $x0)}] \
        [expr {$y0 + $share * ($y1 - $y0)}] $net]
    }
    set travelled [expr {$travelled - $length}]
  }
  return [tree_buffer $name $master $x1 $y1 $net]
}

# a balanced line tree from x over sorted leaf positions: each level halves the leaves and drives the middle of
# each half
proc line_tree {name master x xs y input} {
  set half [expr {[llength $xs] / 2}]
  set leaves {}
  foreach part [list [lrange $xs 0 $half-1] [lrange $xs $half end]] side {0 1} {
    set middle [expr {([lindex $part 0] + [lindex $part end]) / 2}]
    set net [run_wire ${name}_$side $master [list $x $y $middle $y] $input]
    if {[llength $part] == 1} {
      lappend leaves $net
    } else {
      lappend leaves {*}[line_tree ${name}_$side $master $middle $part $y $net]
    }
  }
  return $leaves
}

# delay buffers in a row ahead of a buffer's input, beside it
proc hold_back {inst count} {
  global delay_master
  lassign [[$inst findITerm Y] getAvgXY] found x y
  set input [$inst findITerm A]
  set feed [$input getNet]
  $feed setDoNotTouch 0
  $inst setDoNotTouch 0
  set nets [list $feed]
  for {set stage 0} {$stage < $count} {incr stage} {
    set name [$inst getName]_delay_[incr ::delay_stages([$inst getName])]
    lappend nets [clock_net ${name}_net]
    add_buffer $name $delay_master $x $y [$input getNet] [lindex $nets end]
    $input disconnect
    $input connect [lindex $nets end]
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  $inst setDoNotTouch 1
}

# the buffer that drives a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

# sinks of the core clock
set mux [$block findInst $::env(CORE_CLOCK_MUX)]
set core_net [[$mux findITerm Y] getNet]
set slices {}
set registers {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    lappend slices [list $x $y $iterm [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  } elseif {[$inst getName] eq $::env(APB_CLOCK_MUX)} {
    set apb_test_input $iterm
  } else {
    lappend registers $iterm
  }
}
set slices [lsort -integer -index 0 $slices]
set columns [lmap slice $slices {lindex $slice 0}]
set slice_top [lindex $slices 0 1]

# trunk
# from the multiplexer up the west column and east along the north strip to its middle
set strip_y [expr {$slice_top + round($::env(CLOCK_STRIP_OFFSET) * $dbu)}]
set middle [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
lassign [[$mux findITerm Y] getAvgXY] found mux_x mux_y
set source [tree_buffer clock_source $trunk_master $mux_x $mux_y $core_net]
set root [run_wire clock_trunk $trunk_master [list $mux_x $mux_y $mux_x $strip_y $middle $strip_y] $source]

# slice branch
# the slice pins are clocked early by the slice's own insertion delay, and the last buffers stand right above them
set slice_y [expr {$slice_top + round($::env(CLOCK_PIN_OFFSET) * $dbu)}]
set slice_root [tree_buffer clock_slices $trunk_master $middle $slice_y $root]
set slice_leaves [line_tree clock_slices $trunk_master $middle $columns $slice_y $slice_root]

# register branch
# a line tree like that of the slices reaches a tap over each slice, and a run back west reaches the west column
set register_root [tree_buffer clock_registers $trunk_master $middle $strip_y $root]
set column_taps [line_tree clock_columns $trunk_master $middle $columns $strip_y $register_root]
set west_x [expr {[lindex $slices 0 3] / 2}]
set west_tap [run_wire clock_west $trunk_master [list $middle $strip_y $west_x $strip_y] $register_root]
set taps [concat $column_taps [list $west_tap]]

# APB branch
# in test mode the APB multiplexer takes the core clock from the run west, ahead of the tap's own buffer, so that
# its tree shares the trunk with the core registers
set west_feed [[[driver $west_tap] findITerm A] getNet]
set apb_mux [$apb_test_input getInst]
$apb_mux setDoNotTouch 0
$apb_test_input disconnect
$apb_test_input connect $west_feed
$apb_mux setDoNotTouch 1

# sinks onto the branches
foreach slice $slices net $slice_leaves {
  set iterm [lindex $slice 2]
  $iterm disconnect
  $iterm connect $net
}
set bounds [list [lindex $slices 0 3]]
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
  lappend bounds [expr {([lindex $west 4] + [lindex $east 3]) / 2}]
}
set tap_of {}
foreach iterm $registers {
  lassign [$iterm getAvgXY] found x y
  set net $west_tap
  foreach bound $bounds tap $column_taps {
    if {$x >= $bound} {
      set net $tap
    }
  }
  $iterm disconnect
  $iterm connect $net
  dict set tap_of [[$iterm getInst] getId] $net
}

# the upper tree stays as built, and the tree builder works below the taps alone
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  if {$net ni $taps} {
    $net setDoNotTouch 1
  }
}
$core_net setDoNotTouch 1
detailed_placement

# register trees
# the tree builder grows the leaves from each tap, and the APB clock's small tree from its multiplexer
set tree_options {}
if {[info exists ::env(CTS_TOOL_OPTIONS)]} {
  source $::env(CTS_TOOL_OPTIONS)
}
set apb_net [[[$block findInst $::env(APB_CLOCK_MUX)] findITerm Y] getNet]
clock_tree_synthesis -clk_nets [lmap net [concat $taps [list $apb_net]] {$net getName}] \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -apply_ndr none {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tap balance
# the tree builder sizes each tap's tree for its own sinks, so the taps that come out early are held back to the
# latest by delay buffers, at the first corner
set balance_corner [lindex $::env(CORNERS) 0]
set delay_step $::env(CLOCK_DELAY_STEP)
proc tap_means {} {
  global block tap_of balance_corner
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set id [[$block findInst [get_full_name [$pin instance]]] getId]
    if {[dict exists $tap_of $id]} {
      dict lappend arrivals [dict get $tap_of $id] [arrival $pin $::env(CORE_CLOCK) $balance_corner]
    }
  }
  return [dict map {tap values} $arrivals {mean $values}]
}
set means [tap_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for {tap late} $means {
  set count [expr {round(($latest - $late) / $delay_step)}]
  hold_back [driver $tap] $count
  puts [format "tap %s at %.1f, held back by %d buffers" [$tap getName] $late $count]
}
estimate_parasitics -placement

# slices against registers
# the slice registers should meet the top registers' mean, so the earlier of the two branches is held back by
# the difference
set pins [lmap slice $slices {get_pins [[[lindex $slice 2] getInst] getName]/clk}]
set slice_late [mean [lmap pin $pins {expr {[arrival $pin $::env(CORE_CLOCK) $balance_corner] + \
  [insertion_delay $::env(SLICE_TIMING_VIEW_$balance_corner) [get_property $pin slew_max]]}}]]
set register_late [mean [dict values [tap_means]]]
if {$register_late > $slice_late} {
  hold_back [driver $slice_root] [expr {round(($register_late - $slice_late) / $delay_step)}]
} else {
  hold_back [driver $register_root] [expr {round(($slice_late - $register_late) / $delay_step)}]
}
estimate_parasitics -placement
puts [format "slice registers at %.1f, top registers at %.1f before the branches were balanced" $slice_late \
  $register_late]

# APB tree
# in shift both domains run on the scan clock, so the APB tree is held back to the core registers' mean. Cells and
# wires share the two trees' delays differently, so the count of delay buffers is the one that leaves the smaller
# of the worst skews at the two corners, with each buffer's delay measured at each corner.
proc release {inst count} {
  set input [$inst findITerm A]
  $inst setDoNotTouch 0
  for {set stage 0} {$stage < $count} {incr stage} {
    set delay [driver [$input getNet]]
    set feed [[$delay findITerm A] getNet]
    set net [$input getNet]
    $net setDoNotTouch 0
    $feed setDoNotTouch 0
    $delay setDoNotTouch 0
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $feed setDoNotTouch 1
  }
  $inst setDoNotTouch 1
}
proc core_mean {corner} {
  global block tap_of
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set id [[$block findInst [get_full_name [$pin instance]]] getId]
    if {[dict exists $tap_of $id]} {
      lappend arrivals [arrival $pin $::env(CORE_CLOCK) $corner]
    }
  }
  return [mean $arrivals]
}
# the constraints loaded here are the functional ones, so the APB registers' arrival while shifting is the core
# clock's at the multiplexer's test input plus the APB tree's delay behind the multiplexer
proc apb_mean {corner} {
  global apb_pins apb_test_input apb_functional_input
  set test [arrival [get_pins [[$apb_test_input getInst] getName]/[[$apb_test_input getMTerm] getName]] \
    $::env(CORE_CLOCK) $corner]
  set functional [arrival $apb_functional_input $::env(APB_CLOCK) $corner]
  return [expr {$test + [mean [lmap pin $apb_pins {arrival $pin $::env(APB_CLOCK) $corner}]] - $functional}]
}
set apb_pins [all_registers -clock_pins -clock [get_clocks $::env(APB_CLOCK)]]
set apb_functional_input [get_pins $::env(APB_CLOCK_MUX)/$::env(APB_CLOCK_MUX_FUNCTIONAL_PIN)]
set apb_roots [lmap iterm [$apb_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
set probe 4
set skews {}
foreach corner $::env(CORNERS) {
  dict set skews $corner [expr {[apb_mean $corner] - [core_mean $corner]}]
}
foreach inst $apb_roots {
  hold_back $inst $probe
}
estimate_parasitics -placement
set steps {}
foreach corner $::env(CORNERS) {
  dict set steps $corner [expr {([apb_mean $corner] - [core_mean $corner] - [dict get $skews $corner]) / $probe}]
}
set best_count 0
set best_skew 1e9
for {set count 0} {$count <= 40} {incr count} {
  set worst 0
  foreach corner $::env(CORNERS) {
    set worst [expr {max($worst, abs([dict get $skews $corner] + $count * [dict get $steps $corner]))}]
  }
  if {$worst < $best_skew} {
    set best_skew $worst
    set best_count $count
  }
}
foreach inst $apb_roots {
  if {$best_count > $probe} {
    hold_back $inst [expr {$best_count - $probe}]
  } elseif {$best_count < $probe} {
    release $inst [expr {$probe - $best_count}]
  }
}
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  puts [format "APB registers at %s: %.1f before the delay buffers, %.1f with %d, core registers %.1f" $corner \
    [expr {[dict get $skews $corner] + [core_mean $corner]}] [apb_mean $corner] $best_count [core_mean $corner]]
}
detailed_placement
estimate_parasitics -placement
dict for {tap late} [tap_means] {
  puts [format "tap %s at %.1f" [$tap getName] $late]
}

# port budgets now count from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file join [file dirname [info script]] input_hold.tcl]
keep_input_hold $::env(CORE_CLOCK)
set_propagated_clock [all_clocks]

# repair on the tree at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
foreach corner $::env(CORNERS) {
  puts [format "worst setup slack at %s: %.1f, hold: %.1f" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

# scan shift
# shift clocks both domains and every tap from the scan clock, so the chain links between them are repaired for
# hold under the shift constraints too. Their buffers land on scan inputs, which the functional modes do not time.
read_sdc -mode shift $::env(SHIFT_SDC)
keep_input_hold $::env(SCAN_CLOCK)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  puts [format "worst hold slack in shift at %s: %.1f" $corner [worst_slack -min -corner $corner]]
}

source [file join [file dirname [info script]] .. common save.tcl]
