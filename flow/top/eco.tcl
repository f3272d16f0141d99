source [file join [file dirname [info script]] .. common open.tcl]
set_propagated_clock [all_clocks]

# extracted wires of the routed layout at each corner
file mkdir [file dirname $::env(OUTPUT)]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# the port budgets take as reference the register nearest the tree's mean arrival when the constraints are read,
# so they are read again on the extracted wires, as sign-off reads them
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# pins whose slew or load breaks a limit on the routed wires, at any corner
# the test ports are set free first, since under their case analysis the timer skips the scan enable and test mode
# trees, whose long wires sign-off judges all the same
foreach port $::env(ECO_FREE_PORTS) {
  unset_case_analysis [get_ports $port]
}
proc limit_misses {} {
  set pins {}
  foreach corner $::env(CORNERS) {
    with_output_to_variable text { report_check_types -scenes $corner -max_slew -max_capacitance -violators -digits 4 }
    puts $text
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
        if {$pin ni $pins} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# the driver of each such net takes the strongest cell of its kind and threshold that is at most ECO_GROWTH times
# as wide, or a buffer beside it, and the nets of the cells that changed are routed again; the rest of the layout
# stays as routed. A cell that grows more finds no room in the full strips: a BUFx6f that became a BUFx24 was left
# overlapping its neighbours.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set misses [limit_misses]
puts "eco: [llength $misses] pins over a slew or load limit"
remove_fillers
global_route -start_incremental

# a load far from its driver gets a repeater halfway, since no driver's size mends the edge at the end of a long
# wire: two loads 158 and 188 um from their drivers stayed over the slew limit with the drivers resized. The far
# loads of one net share repeaters, one for each cluster of loads within ECO_REPEAT_DISTANCE of its first: with a
# repeater for each, 27 loads of one bus put 27 repeater inputs on its driver, whose edge then broke the limit at
# all of them
set far {}
foreach name $misses {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  lassign [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation] driver_x driver_y
  lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] load_x load_y
  if {abs($driver_x - $load_x) + abs($driver_y - $load_y) <= $::env(ECO_REPEAT_DISTANCE) * $dbu} {
    continue
  }
  dict lappend far [get_full_name $driver] [list $load_x $load_y $driver_x $driver_y $name]
}
set repeated {}
set reach [expr {$::env(ECO_REPEAT_DISTANCE) * $dbu}]
dict for {driver loads} $far {
  set loads [lsort -integer -index 0 $loads]
  while {[llength $loads]} {
    lassign [lindex $loads 0] first_x first_y
    set cluster {}
    set rest {}
    foreach load $loads {
      lassign $load load_x load_y
      if {abs($load_x - $first_x) + abs($load_y - $first_y) <= $reach} {
        lappend cluster $load
      } else {
        lappend rest $load
      }
    }
    set loads $rest
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $cluster {
      lassign $load load_x load_y driver_x driver_y name
      incr sum_x $load_x
      incr sum_y $load_y
      lappend pins [get_pins [string map {[ \\[ ] \\]} $name]]
      lappend repeated $name
    }
    set count [llength $cluster]
    set location [list [expr {($driver_x + double($sum_x) / $count) / 2.0 / $dbu}] \
      [expr {($driver_y + double($sum_y) / $count) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $::env(ECO_REPEATER) -load_pins $pins -location $location -buffer_name eco_repeater \
      -net_name eco_repeater_net
    puts "eco: a repeater halfway to $count loads of $driver, such as [lindex $cluster 0 4]"
  }
}

set nets {}
foreach name $misses {
  if {$name in $repeated} {
    continue
  }
  set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
  if {[get_full_name $net] ni [lmap known $nets {get_full_name $known}]} {
    lappend nets $net
  }
}
set resized 0
foreach net $nets {
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      continue
    }

    # a master whose name gives no family, such as O2A1O1Ixp5, keeps its size and gets the buffer below
    set strongest $master
    set strongest_area [[$inst getMaster] getWidth]
    set candidates {}
    if {[regexp {^([A-Z]+[0-9]*?[A-Z]*[0-9]*)(x[p0-9]\w*)_(ASAP7_75t_\w+)$} $master -> family size library]} {
      set candidates [get_lib_cells */${family}x*_$library]
    }
    foreach candidate $candidates {
      set candidate_name [get_name $candidate]
      set candidate_master [[ord::get_db] findMaster $candidate_name]
      set banned 0
      foreach pattern $::env(DONT_USE) {
        if {[string match $pattern $candidate_name]} {
          set banned 1
        }
      }
      if {!$banned && $candidate_master ne "NULL" && [$candidate_master getWidth] > $strongest_area && \
        [$candidate_master getWidth] <= $::env(ECO_GROWTH) * [[$inst getMaster] getWidth]} {
        set strongest $candidate_name
        set strongest_area [$candidate_master getWidth]
      }
    }
    if {$strongest ne $master && [replace_cell [get_cells -of_objects $driver] [get_lib_cells */$strongest]]} {
      incr resized
      puts "eco: [$inst getName] from $master to $strongest"
    } elseif {$strongest eq $master} {
      # a delay cell or a cell at its largest gets a buffer beside it that drives the wire
      set loads [get_pins -of_objects $net -filter "direction == input"]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_buffer -net_name eco_net
      incr resized
      puts "eco: a buffer behind [$inst getName]"
    }
  }
}
# setup misses on the extracted wires take a larger cell or a faster threshold in place, and no buffer, so that the
# nets keep their extracted wires. The test ports are held again as the mode holds them.
foreach port $::env(ECO_FREE_PORTS) {
  set_case_analysis 0 [get_ports $port]
}
puts [format "eco: worst setup slack %.1f, hold slack %.1f before the repair" [worst_slack -max] [worst_slack -min]]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal

# hold misses get delay buffers at their ends, whose short new wires are the only ones not extracted
set hold_options {}
if {[info exists ::env(REPAIR_TOOL_OPTIONS)]} {
  source $::env(REPAIR_TOOL_OPTIONS)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_options
puts [format "eco: worst setup slack %.1f, hold slack %.1f after the repair" [worst_slack -max] [worst_slack -min]]

detailed_placement
check_placement -verbose

# every net of a resized or moved cell loses its wires, and the incremental global route gives it new guides
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $resized drivers resized or buffered, [dict size $touched] nets routed again"
global_route -end_incremental

# detailed route of the touched nets, then fill and supplies again
file mkdir [file dirname $::env(ROUTE_DRC_REPORT)]
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ROUTE_DRC_REPORT) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source [file join [file dirname [info script]] .. common supply_check.tcl]

source [file join [file dirname [info script]] .. common save.tcl]
