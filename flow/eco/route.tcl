read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

set file [open $::env(ROUTE_NETS)]
set routed [split [string trim [read $file]] "\n"]
close $file

# the router lays anew any net with wires above its top layer, so its top layer is that of the highest wire left on
# a net that it routes, and the nets are asked to keep their new wires on the layers of the change
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set top [lsearch $layers $::env(ECO_TOP_LAYER)]
set shape [odb::dbShape]
foreach name $routed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "net $name is not a signal net of the patched layout"
  }
  if {[$net getWire] ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        set top [expr {max($top, [lsearch $layers [[$shape getTechLayer] getName]])}]
      }
    }
  }
}
set wire_top [lindex $layers $top]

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
set_net_routing -layers $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) [get_nets $routed]
global_route -verbose
file mkdir [file dirname $::env(ROUTE_DRC_REPORT)]
puts "route: new wires on $::env(ECO_BOTTOM_LAYER) to $::env(ECO_TOP_LAYER), the router's top layer $wire_top"
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $wire_top \
  -output_drc $::env(ROUTE_DRC_REPORT) -no_timing -verbose 1

write_def $::env(ROUTED_DEF)
