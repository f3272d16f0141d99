# collar feeds
# a collar leg fixed beside its macro pin can lie far from the logic that drives it, and the slow edge of that wire
# would count against the multiplexer's 35 ps; such a leg gets a buffer of its own next to it, ahead of the
# multiplexer, where the hold delay goes too
set feed_distance [expr {$::env(COLLAR_FEED_DISTANCE) * $dbu}]
set die_middle [expr {[[$block getDieArea] xMax] / 2}]
set feeds 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::env(COLLAR_LEG_PATTERN) $name]} {
    continue
  }
  set input [$inst findITerm A]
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
  insert_buffer -buffer_cell $::env(COLLAR_FEED_CELL) -load_pins [get_pins [string map {[ \\[ ] \\]} $name]/A] \
    -location $location -buffer_name collar_feed -net_name collar_feed
  $inst setDoNotTouch 1
  incr feeds
}
puts "collar feeds $feeds"
