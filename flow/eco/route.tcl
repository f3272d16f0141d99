read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set file [open $::env(ROUTE_NETS)]
set routed [split [string trim [read $file]] "\n"]
close $file

foreach name $routed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
    error "net $name is not a signal net without wires in the patched layout"
  }
}

# every other net becomes a special net with its shapes as special wiring, which the router neither moves nor rips
# up; as plain nets it would move them to make way
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      } elseif {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] {*}[$shape getViaXY] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "route: $held nets held as special wiring, [llength $routed] nets to route"

# the changed nets alone, on the layers of the change
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) \
  -clock $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
file mkdir [file dirname $::env(ROUTE_DRC_REPORT)]
puts "route: new wires on $::env(ECO_BOTTOM_LAYER) to $::env(ECO_TOP_LAYER)"
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(ROUTE_DRC_REPORT) -no_timing -verbose 1

# what a violation left by the router touches is routed again, up to four times: the routed nets lose their wires,
# a held changed net its special wires, and a changed two-input gate beside it trades the nets of its inputs, which
# for the symmetric gates of the patch keeps its function. A cut stub can break a rule that only a new route
# mends, and a pin beside another net's wire can be out of reach for one of the gate's nets and not for the other.
set file [open $::env(CHANGED_NETS)]
set changed [split [string trim [read $file]] "\n"]
close $file
set gates {}
set file [open $::env(PATCH)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line gate master first second
  if {[regexp {^(X?N?OR2|NAND2|AND2|OR2)x} $master]} {
    dict set gates $gate [list $first $second]
  }
}
close $file
set swapped {}

proc violations {} {
  set file [open $::env(ROUTE_DRC_REPORT)]
  set text [read $file]
  close $file
  set found {}
  foreach {whole nets x0 y0 x1 y1} [regexp -all -inline \
    {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend found [list [regexp -all -inline {net:\S+} $nets] $x0 $y0 $x1 $y1]
  }
  return $found
}

for {set round 1} {$round <= 4} {incr round} {
  set again {}
  foreach violation [violations] {
    lassign $violation nets x0 y0 x1 y1
    foreach name [lmap net $nets {string range $net 4 end}] {
      set net [$block findNet $name]
      if {$name in $changed && $name ni $routed} {
        foreach special [$net getSWires] {
          odb::dbSWire_destroy $special
        }
        $net clearSpecial
        lappend routed $name
      }
      if {$name in $routed && $name ni $again} {
        lappend again $name
      }
    }
    dict for {gate pins} $gates {
      set inst [$block findInst $gate]
      set box [$inst getBBox]
      if {$gate in $swapped || [$box xMax] < ($x0 - 1) * $dbu || [$box xMin] > ($x1 + 1) * $dbu || \
        [$box yMax] < ($y0 - 1) * $dbu || [$box yMin] > ($y1 + 1) * $dbu} {
        continue
      }
      lassign [lmap pin $pins {$inst findITerm $pin}] first second
      set first_net [$first getNet]
      set second_net [$second getNet]
      $first disconnect
      $second disconnect
      $first connect $second_net
      $second connect $first_net
      lappend swapped $gate
      foreach name [list [$first_net getName] [$second_net getName]] {
        if {$name ni $again} {
          lappend again $name
        }
      }
    }
  }
  if {![llength $again]} {
    break
  }
  puts "route: round $round, [llength $again] nets routed again, gates with traded inputs: [join $swapped {, }]"
  foreach name $again {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route
  detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -output_drc $::env(ROUTE_DRC_REPORT) -no_timing -verbose 1
}

set file [open $::env(ROUTE_NETS_OUT) w]
puts $file [join $routed "\n"]
close $file
set file [open $::env(SWAPPED_GATES) w]
foreach gate $swapped {
  puts $file "$gate [dict get $gates $gate]"
}
close $file
write_def $::env(ROUTED_DEF)
