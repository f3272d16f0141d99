# collar feeds
# a collar leg fixed beside its macro pin can lie far from the logic that drives it, and the slow edge of that wire
# would count against the multiplexer's 35 ps; such a leg gets a buffer of its own next to it, ahead of the
# multiplexer, where the hold delay goes too
set feed_distance [expr {$::env(COLLAR_FEED_DISTANCE) * $dbu}]
set die_middle [expr {[[$block getDieArea] xMax] / 2}]
set leg_input $::env(COLLAR_LEG_INPUT)
set feeds 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::env(COLLAR_LEG_PATTERN) $name]} {
    continue
  }
  set input [$inst findITerm $leg_input]
  set net [$input getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] leg_x leg_y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  if {abs($leg_x - $driver_x) + abs($leg_y - $driver_y) <= $feed_distance} {
    continue
  }
  set step [expr {$leg_x < $die_middle ? 1.5 : -1.5}]
  set location [list [expr {double($leg_x) / $dbu + $step}] [expr {double($leg_y) / $dbu}]]
  # the leg keeps its dont_touch, which only this one edit sets aside
  $inst setDoNotTouch 0
  insert_buffer -buffer_cell $::env(COLLAR_FEED_CELL) -load_pins [get_pins [string map {[ \\[ ] \\]} $name]/$leg_input] \
    -location $location -buffer_name collar_feed -net_name collar_feed
  $inst setDoNotTouch 1
  incr feeds
}
puts "collar feeds $feeds"

# select and test fan-out
# the timer gives a leg's output the slowest edge of any of its inputs, and a select net that reaches 30 legs, or a
# test address bit driven from afar, has an edge of 100 to 150 ps, which then slows the functional input's path
# through the collar too. Those nets reach their legs in small groups, each through a buffer of its own beside them
set group_size $::env(COLLAR_SELECT_FANOUT)
set leg_nets {}
foreach inst [$block getInsts] {
  if {![string match $::env(COLLAR_LEG_PATTERN) [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $leg_input} {
      dict lappend leg_nets [$net getName] $iterm
    }
  }
}

proc leg_order {first second} {
  lassign [[$first getInst] getLocation] first_x first_y
  lassign [[$second getInst] getLocation] second_x second_y
  if {$first_y != $second_y} {
    return [expr {$first_y < $second_y ? -1 : 1}]
  }
  return [expr {$first_x < $second_x ? -1 : $first_x > $second_x}]
}

set select_buffers 0
dict for {net_name loads} $leg_nets {
  set driver [[$block findNet $net_name] getFirstOutput]
  if {$driver eq "NULL" || [string match $::env(TIE_CELLS) [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads [lsort -command leg_order $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
    set group [lrange $loads $first [expr {$first + $group_size - 1}]]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $group {
      set leg [$load getInst]
      lassign [$leg getLocation] leg_x leg_y
      incr sum_x $leg_x
      incr sum_y $leg_y
      $leg setDoNotTouch 0
      lappend pins [get_pins [string map {[ \\[ ] \\]} [$leg getName]]/[[$load getMTerm] getName]]
    }
    set location [list [expr {double($sum_x) / [llength $group] / $dbu}] [expr {double($sum_y) / [llength $group] / $dbu}]]
    insert_buffer -buffer_cell $::env(COLLAR_SELECT_CELL) -load_pins $pins -location $location \
      -buffer_name collar_select -net_name collar_select
    foreach load $group {
      [$load getInst] setDoNotTouch 1
    }
    incr select_buffers
  }
}
puts "collar select buffers $select_buffers"

# feeds, select buffers and legs stay as built
# timing repair would otherwise resize a feed into a hold delay cell, whose slow edge the leg then sees, so the
# hold delay goes ahead of the feed
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match collar_feed* $name] || [string match collar_select* $name]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
  } elseif {[string match $::env(COLLAR_LEG_PATTERN) $name]} {
    $inst setPlacementStatus FIRM
  }
}

# repeaters ahead of distant feeds
# a feed's own output edge follows its input edge, which a long wire from the driver slows, so a feed far from its
# driver gets a repeater halfway
set repeater_distance [expr {$::env(COLLAR_REPEATER_DISTANCE) * $dbu}]
set repeaters 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match collar_feed* $name]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] feed_x feed_y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  if {abs($feed_x - $driver_x) + abs($feed_y - $driver_y) <= $repeater_distance} {
    continue
  }
  set location [list [expr {($feed_x + $driver_x) / 2.0 / $dbu}] [expr {($feed_y + $driver_y) / 2.0 / $dbu}]]
  $inst setDoNotTouch 0
  insert_buffer -buffer_cell $::env(COLLAR_REPEATER_CELL) -load_pins [get_pins $name/A] -location $location \
    -buffer_name collar_repeater -net_name collar_repeater
  $inst setDoNotTouch 1
  incr repeaters
}
puts "collar repeaters $repeaters"
