set die_box [$block getDieArea]
set die_width [expr {double([$die_box xMax]) / $dbu}]
set die_height [expr {double([$die_box yMax]) / $dbu}]

# macros
# the stream-table banks stand in two stacks on the west and east edges with their pins facing the update pipeline
# between them, and the tag table stands on the south edge near the ack pins
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64" && [regexp {u_collar_(\d)} [$inst getName] -> number]} {
    set bank($number) $inst
  } elseif {$master eq "fakeregfile_64x64"} {
    set tag_table $inst
  }
}
set halo $::env(MACRO_HALO)
set bank_pitch $::env(MACRO_Y_PITCH)
set bank_height [expr {double([[$bank(0) getMaster] getHeight]) / $dbu}]
set bank_width [expr {double([[$bank(0) getMaster] getWidth]) / $dbu}]
set tag_width [expr {double([[$tag_table getMaster] getWidth]) / $dbu}]

set stack_height [expr {2 * $bank_height + 2 * $halo}]
set lower_y [expr {round(($die_height - $stack_height) / 2 / $bank_pitch) * $bank_pitch}]
set upper_y [expr {ceil(($lower_y + $bank_height + 2 * $halo) / $bank_pitch) * $bank_pitch}]
set east_x [expr {$die_width - $bank_width}]
set tag_x [expr {round($die_width / 2 / $bank_pitch) * $bank_pitch}]

place_macro -macro_name [$bank(0) getName] -location [list 0 $upper_y] -orientation MY -exact
place_macro -macro_name [$bank(1) getName] -location [list 0 $lower_y] -orientation MY -exact
place_macro -macro_name [$bank(2) getName] -location [list $east_x $upper_y] -orientation R0 -exact
place_macro -macro_name [$bank(3) getName] -location [list $east_x $lower_y] -orientation R0 -exact
place_macro -macro_name [$tag_table getName] -location [list $tag_x 0] -orientation R0 -exact

set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# pins
# ports go to their edge in interface order, spread evenly over a stretch of it, on the vertical pin layer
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
    foreach entry [lsort -index 1 -integer [lsort -index 0 $found]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

proc place_along {names y from to} {
  set step [expr {($to - $from) / max([llength $names], 1)}]
  set x [expr {$from + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set middle [expr {$die_width / 2}]
set margin $::env(PIN_CORNER_MARGIN)
set requests {}
foreach port {0 1 2 3} {
  lappend requests req${port}_valid req${port}_flush req${port}_error req${port}_stream req${port}_handle \
    req${port}_queue_credit req${port}_tag_credit req${port}_flush_credit
}
set returns {
  grant_valid grant_port grant_tag grant_handle grant_credit
  cpl_valid cpl_port cpl_handle cpl_status cpl_credit
  status_init_done status_idle status_ack_drop status_ack_drop_tag
  rst_n test_mode scan_en scan_in scan_out
}
place_along [ports_in_order $block $requests] $die_height $margin [expr {$middle - 1}]
place_along clk $die_height [expr {$middle - 1}] [expr {$middle + 1}]
place_along [ports_in_order $block $returns] $die_height [expr {$middle + 1}] [expr {$die_width - $margin}]

set tests {mbist_enable mbist_clear mbist_write mbist_read mbist_address mbist_data mbist_expect}
set acks {ack0_valid ack0_tag ack1_valid ack1_tag}
set results {mbist_fail mbist_fail_address}
set ack_span $::env(ACK_PIN_SPAN)
place_along [ports_in_order $block $tests] 0 $margin [expr {$tag_x - $ack_span - 1}]
place_along [ports_in_order $block $acks] 0 [expr {$tag_x - $ack_span}] [expr {$tag_x - 1}]
place_along [ports_in_order $block $results] 0 [expr {$tag_x + $tag_width + 1}] [expr {$die_width - $margin}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
