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

# feeds and legs stay as built
# timing repair would otherwise resize a feed into a hold delay cell, whose slow edge the leg then sees, so the
# hold delay goes ahead of the feed
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match collar_feed* $name]} {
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
