# scan chains by location
# the flops are read in a snake over bands of the die, west to east and back, and the snake is cut into chains of
# equal length, so that each chain covers one compact stretch of the die
set band_height [expr {round($::env(SCAN_BAND_HEIGHT) * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  lappend flops [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $entry 2 }]

# flops in columns of the band's width, west to east or back, each column read north or south in turn
proc column_snake {insts west_to_east} {
  global band_height
  set entries {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $band_height}]
    set key [expr {$west_to_east ? $column : -$column}]
    lappend entries [list $key [expr {$column % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] { lindex $entry 2 }]
}

# the chains' flops
# a loop chain takes a share of the flops by height, runs east through its lower half and back west through its
# upper half, so that both its ends lie at the west edge beside its ports
set chain_ins $::env(SCAN_IN_PORTS)
set chain_outs $::env(SCAN_OUT_PORTS)
set chains [llength $chain_ins]
set total [llength $order]
set chain_members {}
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "loop"} {
  set by_height [lmap entry [lsort -integer -index 1 [lmap inst $order {
    list $inst [lindex [$inst getLocation] 1]
  }]] { lindex $entry 0 }]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set share [lrange $by_height [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $share] / 2}]
    lappend chain_members [concat [column_snake [lrange $share 0 $half-1] 1] [column_snake [lrange $share $half end] 0]]
  }
} else {
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend chain_members [lrange $order [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  }
}

# clock branches
# the first root's branch is the main one, which holds each chain's first and last flops and so its ports, and the
# flops of the other branches follow one another right after the chain's first flop. Where the chain passes between
# branches, a lockup latch on the launching branch's clock holds the data for half a period, so that the two trees'
# skew cannot break hold while shifting.
proc clock_root {inst} {
  set roots $::env(SCAN_CLOCK_ROOTS)
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[$driver getName] in $roots} {
      return [lsearch $roots [$driver getName]]
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock root found for [$inst getName]"
}
# a flop that must not end a chain launches no lockup latch either, so it moves away from the end of its run
proc avoided {inst} {
  foreach pattern $::env(SCAN_AVOID_LAST) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
proc clear_end {run} {
  for {set index [expr {[llength $run] - 1}]} {$index >= 0} {incr index -1} {
    if {![avoided [lindex $run $index]]} {
      return [concat [lreplace $run $index $index] [list [lindex $run $index]]]
    }
  }
  return $run
}
if {[info exists ::env(SCAN_CLOCK_ROOTS)]} {
  set chain_members [lmap members $chain_members {
    set main [lmap inst $members { expr {[clock_root $inst] == 0 ? $inst : [continue]} }]
    set others [lmap inst $members { expr {[clock_root $inst] != 0 ? $inst : [continue]} }]
    if {[llength $others]} {
      set head [lindex [clear_end [lreverse $main]] end]
      set main [concat [list $head] [lsearch -all -inline -not -exact $main $head]]
      set others [clear_end $others]
    }
    concat [lrange $main 0 0] $others [lrange $main 1 end]
  }]
}

# a flop whose output nothing reads gets a net for the chain
proc scan_output_net {block flop} {
  set pin [$flop findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create $block "[$flop getName]_scan"]
  }
  return [$pin getNet]
}

set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
file mkdir $::env(REPORTS)
set report [open $::env(REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %7s  %-44s %s" chain length first last]

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_members $chain]

  # no chain ends on a flop that must not drive a scan output, such as a synchronizer's first stage
  set index [expr {[llength $members] - 1}]
  while {$index > 0} {
    set avoided 0
    foreach pattern $::env(SCAN_AVOID_LAST) {
      if {[string match $pattern [[lindex $members $index] getName]]} {
        set avoided 1
      }
    }
    if {!$avoided} {
      break
    }
    incr index -1
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

  # scan input port to the first flop, and each flop to the next
  set in_net [[$block findBTerm [lindex $chain_ins $chain]] getNet]
  [[lindex $members 0] findITerm SI] connect $in_net
  set lockups 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    set previous [lindex $members [expr {$index - 1}]]
    set link [scan_output_net $block $previous]
    if {[info exists ::env(SCAN_CLOCK_ROOTS)] && [clock_root $previous] != [clock_root [lindex $members $index]]} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)] \
        scan_lockup_${chain}_[incr lockups]]
      [$latch findITerm D] connect $link
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set link [odb::dbNet_create $block [$latch getName]_q]
      [$latch findITerm Q] connect $link
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
    }
    [[lindex $members $index] findITerm SI] connect $link
  }

  # the last flop drives the scan output; the RTL tied that port to 0, and its constant driver goes
  set out_net [[$block findBTerm [lindex $chain_outs $chain]] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect [scan_output_net $block [lindex $members end]]
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $members end] getLocation]
  $buffer setPlacementStatus PLACED

  puts $report [format "%-6s %7d  %-44s %s" $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# constant drivers that now drive nothing go too
foreach inst [$block getInsts] {
  if {![string match $::env(TIE_CELLS) [[$inst getMaster] getName]]} {
    continue
  }
  set unread 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set unread 0
    }
  }
  if {$unread} {
    odb::dbInst_destroy $inst
  }
}
global_connect
