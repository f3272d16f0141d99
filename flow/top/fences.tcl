source [file join [file dirname [info script]] .. common open.tcl]

# fences
# each register goes where the data flow puts it. The bus stages take the band of the strip next to their own
# slice, the port units stand over their pin group, the ack pin registers over the ack pins, and the west units in
# the west column. The registers are placed in their fences and fixed there, and the fences are then removed. Repair
# buffers join the group of the register that drives them, and legalising would pull a repeater of a long bus back
# into that fence, hundreds of microns from its wire. Registers left loose would also be dragged towards the scan
# pins on the west edge once the chains are stitched.
proc fence {block name box} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  return [odb::dbGroup_create $region $name]
}

set die [$block getDieArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set north_depth [expr {round($::env(NORTH_FENCE_DEPTH) * $dbu)}]
set south_depth [expr {round($::env(SOUTH_FENCE_DEPTH) * $dbu)}]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pfp_slice"} {
    regexp {(\d+)$} [$inst getName] -> slice
    dict set slices $slice [$inst getBBox]
  }
}

set first [dict get $slices 0]
set north_edge [expr {[$first yMax] + $halo + $north_depth}]
set south_edge [expr {[$first yMin] - $halo - $south_depth}]
set groups {}
dict for {slice box} $slices {
  dict set groups north $slice [fence $block north_strip_$slice \
    [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] $north_edge]]
  dict set groups south $slice [fence $block south_strip_$slice \
    [list [$box xMin] $south_edge [$box xMax] [expr {[$box yMin] - $halo}]]]
}
foreach port {0 1 2 3} slice $::env(PORT_GROUP_SLICES) {
  set box [dict get $slices $slice]
  dict set groups port $port [fence $block port_$port [list [$box xMin] $north_edge [$box xMax] [$die yMax]]]
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set reach [expr {round($::env(ACK_FENCE_WIDTH) / 2.0 * $dbu)}]
set ack [fence $block ack_pins [list [expr {$middle - $reach}] [$die yMin] [expr {$middle + $reach}] $south_edge]]
set west [fence $block west_column [list [$die xMin] [$die yMin] [expr {[$first xMin] - $halo}] [$die yMax]]]

# members by instance name
# the column stages and the port units carry their number, the other units their own names
set counts {}
set loose {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set group ""
  if {[regexp {^g_column\[(\d+)\]\.([^.]+)\.} $name -> slice unit]} {
    if {$unit in $::env(NORTH_STRIP_UNITS)} {
      set group [dict get $groups north $slice]
    } elseif {$unit in $::env(SOUTH_STRIP_UNITS)} {
      set group [dict get $groups south $slice]
    }
  } elseif {[regexp {^g_port\[(\d+)\]\.([^.]+)\.} $name -> port unit]} {
    if {$unit in $::env(PORT_UNITS)} {
      set group [dict get $groups port $port]
    }
  } elseif {[regexp {^(\w+)} $name -> unit]} {
    if {$unit in $::env(WEST_COLUMN_UNITS)} {
      set group $west
    } elseif {$unit in $::env(ACK_PIN_UNITS)} {
      set group $ack
    }
  }
  if {$group ne ""} {
    $group addInst $inst
    dict incr counts [$group getName]
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    lappend loose $name
  }
}
if {[llength $loose]} {
  error "[llength $loose] registers belong to no fence, such as [lrange $loose 0 4]"
}

# first placement, by timing, to seat the members
global_placement -timing_driven -density $::env(PLACE_DENSITY)
detailed_placement

file mkdir $::env(REPORTS)
set report [open $::env(REPORTS)/fences.txt w]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set count [expr {[dict exists $counts [$region getName]] ? [dict get $counts [$region getName]] : 0}]
  puts $report [format "%-16s %5d cells  %8.3f %8.3f %8.3f %8.3f" [$region getName] $count \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $inst setPlacementStatus FIRM
  }
}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] .. common save.tcl]
