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

# a flop whose output nothing reads gets a net for the chain
proc scan_output_net {block flop} {
  set pin [$flop findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create $block "[$flop getName]_scan"]
  }
  return [$pin getNet]
}

set chain_ins $::env(SCAN_IN_PORTS)
set chain_outs $::env(SCAN_OUT_PORTS)
set chains [llength $chain_ins]
set total [llength $order]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
file mkdir $::env(REPORTS)
set report [open $::env(REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %7s  %-44s %s" chain length first last]

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $order [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]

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
  for {set index 1} {$index < [llength $members]} {incr index} {
    set previous [lindex $members [expr {$index - 1}]]
    [[lindex $members $index] findITerm SI] connect [scan_output_net $block $previous]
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
