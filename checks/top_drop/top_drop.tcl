read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::env(NET)]
if {$net eq "NULL"} {
  error "the layout has no net $::env(NET)"
}
set scene [sta::cmd_scene]
set work $::env(WORK)

# layer resistances
set ohms [dict create]
set table [open $::env(LAYER_OHMS)]
while {[gets $table line] >= 0} {
  lassign $line layer value
  dict set ohms $layer $value
}
close $table
set used [dict create M1 1]
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      foreach part [$via getBoxes] {
        dict set used [[$part getTechLayer] getName] 1
      }
    } else {
      dict set used [[$box getTechLayer] getName] 1
    }
  }
}
foreach layer [dict keys $used] {
  if {![dict exists $ohms $layer]} {
    error "$::env(NET) has shapes on $layer, whose resistance the kit does not give"
  }
}
dict for {layer value} $ohms {
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} {
    error "the technology has no layer $layer"
  }
  $found setResistance $value
}

set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0

# the top's own cells
# the power table strips the escapes from instance names, so the layout's names are matched the same way. Spacers
# and taps without power are taken out, because they draw nothing and the analysis runs a third faster without
# them. The drop at a powered cell grows by at most 0.24 mV without them.
set watts [dict create]
set table [open $::env(CELL_POWER)]
while {[gets $table line] >= 0} {
  dict set watts {*}$line
}
close $table
set removed 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst $scene [dict get $watts $name]
    dict unset watts $name
  } elseif {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {[dict size $watts] > 0} {
  error "[dict size $watts] cells of the power table are not in the layout, such as [lindex [dict keys $watts] 0]"
}
puts "removed $removed spacers and taps"

# instance location of a point of its master
proc place_point {transform x y} {
  lassign [$transform getOffset] dx dy
  switch [$transform getOrient] {
    R0 { return [list [expr {$dx + $x}] [expr {$dy + $y}]] }
    R90 { return [list [expr {$dx - $y}] [expr {$dy + $x}]] }
    R180 { return [list [expr {$dx - $x}] [expr {$dy - $y}]] }
    R270 { return [list [expr {$dx + $y}] [expr {$dy - $x}]] }
    MX { return [list [expr {$dx + $x}] [expr {$dy - $y}]] }
    MY { return [list [expr {$dx - $x}] [expr {$dy + $y}]] }
    MXR90 { return [list [expr {$dx + $y}] [expr {$dy + $x}]] }
    MYR90 { return [list [expr {$dx - $y}] [expr {$dy - $x}]] }
  }
}

# supply pin shapes of one slice, in the top's coordinates
proc pin_shapes {slice netname} {
  set shapes [list]
  set transform [$slice getTransform]
  foreach mpin [[[$slice findITerm $netname] getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      lassign [place_point $transform [$shape xMin] [$shape yMin]] x0 y0
      lassign [place_point $transform [$shape xMax] [$shape yMax]] x1 y1
      lappend shapes [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    }
  }
  return $shapes
}

# the top's vias between M5 and M6, by location
set vias [list]
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia]} continue
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    if {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
      lappend vias [$box getViaXY]
    }
  }
}

# supply connections of each slice
set slices [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
    lappend slices $inst
  }
}
if {[llength $slices] == 0} {
  error "the layout has no instance of $::env(SLICE_MASTER)"
}
set points [dict create]
set listing [open $work/connections.txt w]
foreach slice $slices {
  set name [$slice getName]
  set outline [$slice getBBox]
  set shapes [pin_shapes $slice $::env(NET)]
  set found [list]
  foreach point $vias {
    lassign $point x y
    if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} continue
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer eq "M5" && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend found $point
        break
      }
    }
  }
  if {[llength $found] == 0} {
    error "$name has no M5 to M6 via on its $::env(NET) pins"
  }
  dict set points $name $found
  puts $listing "$name [llength $found]"
}
close $listing

if {$::env(CASE) eq "single"} {
  foreach slice $slices {
    psm::set_inst_power $slice $scene $::env(SLICE_WATTS)
  }
} else {
  # the sink is a block whose one supply pin is a small square on M5, centred on a via
  set half [expr {round(0.012 * [$block getDbUnitsPerMicron])}]
  set lef $work/sink.lef
  set out [open $lef w]
  puts $out "VERSION 5.8 ;"
  puts $out "BUSBITCHARS \"\[\]\" ;"
  puts $out "DIVIDERCHAR \"/\" ;"
  puts $out "MACRO top_drop_sink"
  puts $out "  CLASS BLOCK ;"
  puts $out "  ORIGIN 0 0 ;"
  puts $out "  SIZE 0.024 BY 0.024 ;"
  puts $out "  PIN $::env(NET)"
  puts $out "    DIRECTION INOUT ;"
  puts $out "    USE [expr {[$net getSigType] eq "GROUND" ? "GROUND" : "POWER"}] ;"
  puts $out "    PORT"
  puts $out "      LAYER M5 ;"
  puts $out "        RECT 0 0 0.024 0.024 ;"
  puts $out "    END"
  puts $out "  END $::env(NET)"
  puts $out "END top_drop_sink"
  puts $out "END LIBRARY"
  close $out
  read_lef $lef
  set sink [[ord::get_db] findMaster top_drop_sink]

  # the slice's terminal leaves the net, so that its power is drawn at the sinks alone. Its pin shapes leave the
  # analysis with it, and each sink is fed through its own via.
  dict for {name found} $points {
    set slice [$block findInst $name]
    [$slice findITerm $::env(NET)] disconnect
    set watts [expr {$::env(SLICE_WATTS) / [llength $found]}]
    set count 0
    foreach point $found {
      lassign $point x y
      set sink_name "top_drop_sink_${name}_[incr count]"
      if {[$block findInst $sink_name] ne "NULL"} {
        error "the layout already has an instance $sink_name"
      }
      set inst [odb::dbInst_create $block $sink $sink_name]
      $inst setLocation [expr {$x - $half}] [expr {$y - $half}]
      $inst setPlacementStatus FIRM
      [$inst findITerm $::env(NET)] connect $net
      psm::set_inst_power $inst $scene $watts
    }
  }
}

# feeds at every M9 strap of the net over its whole length, as in the sign-off's drop analysis
set feeds [list]
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      lappend feeds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[llength $feeds] == 0} {
  error "$::env(NET) has no M9 strap to feed it"
}
puts "feeds [llength $feeds]"

# the net's own pins become plain wires, and one new pin covers the straps
set pin_wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $pin_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} {
  set bterm [odb::dbBTerm_create $net top_drop_feed]
}
set feed_pin [odb::dbBPin_create $bterm]
foreach box $feeds {
  odb::dbBox_create $feed_pin [$tech findLayer M9] {*}$box
}
$feed_pin setPlacementStatus FIRM

analyze_power_grid -net $::env(NET) -voltage_file $work/voltage.csv
puts "analysis finished"
