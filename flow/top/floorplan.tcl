source [file join [file dirname [info script]] outline.tcl]

set die_box [$block getDieArea]
set die_width [expr {double([$die_box xMax]) / $dbu}]
set die_height [expr {double([$die_box yMax]) / $dbu}]

# slices
set slices {}
foreach name [lsort -dictionary [lmap inst $macros {$inst getName}]] {
  lappend slices [$block findInst $name]
}
set master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]
set row [slice_row $slice_width $slice_height]

set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst $slices x [dict get $row x] {
  place_macro -macro_name [$inst getName] -location [list $x [dict get $row y]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  $inst setHalo $halo $halo $halo $halo
}

# channels
# soft blockages keep the placer from filling the channels between the slices with logic, which belongs in the
# strips and the west column, and leave the channels to repeaters
set count [llength $slices]
for {set index 0} {$index < $count} {incr index} {
  set box [[lindex $slices $index] getBBox]
  if {$index + 1 < $count} {
    set east [expr {[[[lindex $slices [expr {$index + 1}]] getBBox] xMin] - $halo}]
  } else {
    set east [$die_box xMax]
  }
  set blockage [odb::dbBlockage_create $block [expr {[$box xMax] + $halo}] [$box yMin] $east [$box yMax]]
  $blockage setSoft
}

# pins
# each edge takes its ports in interface order, spread evenly over a stretch of the edge
proc ports_in_order {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set base $name
      set bit 0
      regexp {^(.*)\[(\d+)\]$} $name -> base bit
      if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $base]} {
        lappend found [list $base $bit $name]
      }
    }
    foreach entry [lsort -index 1 -integer $found] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

proc place_along {names layer edge from to} {
  set step [expr {($to - $from) / max([llength $names], 1)}]
  set along [expr {$from + $step / 2}]
  set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
  foreach name $names {
    if {$direction eq "HORIZONTAL"} {
      set location [list $edge $along]
    } else {
      set location [list $along $edge]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

# north edge
# the root-port groups stand over the middle slices, so that each port's broadcast and return buses reach the end
# slices over at most five slice pitches
set north_layer $::env(PIN_LAYER_VERTICAL)
set margin $::env(PIN_EDGE_MARGIN)
foreach port {0 1 2 3} slice $::env(PORT_GROUP_SLICES) {
  set group [ports_in_order $block [list rp${port}_desc_valid rp${port}_desc_ready rp${port}_desc_data \
    rp${port}_tag_valid rp${port}_tag rp${port}_tag_handle rp${port}_cpl_valid rp${port}_cpl_handle rp${port}_cpl_status]]
  set x [lindex [dict get $row x] $slice]
  place_along $group $north_layer $die_height [expr {$x + $margin}] [expr {$x + $slice_width - $margin}]
}

# south edge
# the ack ports sit in the middle, and the ack bus runs both ways from them
set middle [expr {$die_width / 2}]
set span [expr {$::env(ACK_PIN_SPAN) / 2.0}]
set acks [ports_in_order $block {ack0_valid ack0_tag ack1_valid ack1_tag}]
place_along $acks $north_layer 0 [expr {$middle - $span}] [expr {$middle + $span}]

# west edge, with APB at the north end, then clocks and resets, then test
set west_layer $::env(PIN_LAYER_HORIZONTAL)
set apb [ports_in_order $block {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}]
set clocks [ports_in_order $block {clk pclk scan_clk rst_n preset_n}]
set tests [ports_in_order $block {test_mode scan_en scan_in scan_out}]
set step [expr {($die_height - 2 * $margin) / ([llength $apb] + [llength $clocks] + [llength $tests])}]
set top [expr {$die_height - $margin}]
set bottom [expr {$top - [llength $apb] * $step}]
place_along [lreverse $apb] $west_layer 0 $bottom $top
set top $bottom
set bottom [expr {$top - [llength $clocks] * $step}]
place_along [lreverse $clocks] $west_layer 0 $bottom $top
place_along [lreverse $tests] $west_layer 0 $margin $bottom
