# strap ends
# every M5 strap ends where the signal pins on the north and south edges cut the first ones, PDN_STRAP_END_MARGIN
# inside the die, so that the top's first and last M6 rows of each net meet every strap near its ends (doc/plan.rst,
# section Supply crossings). The via stacks to the rails on the die's edges that lay past those ends go with them,
# with their landing shapes; the single-track M3 straps tie those rails to the rows inside.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(PDN_STRAP_END_MARGIN) * $dbu)}]
set top [expr {[[$block getDieArea] yMax] - $margin}]
set trimmed 0
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set straps {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps $box
      }
    }
    set columns {}
    foreach box $straps {
      set x0 [$box xMin]
      set x1 [$box xMax]
      lappend columns [list $x0 $x1]
      if {[$box yMin] < $margin || [$box yMax] > $top} {
        set y0 [expr {max([$box yMin], $margin)}]
        set y1 [expr {min([$box yMax], $top)}]
        set layer [$box getTechLayer]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
        incr trimmed
      }
    }
    foreach box [$swire getWires] {
      if {![$box isVia] && ([$box getWireShapeType] eq "FOLLOWPIN" || [$box getDX] > $dbu)} {
        continue
      }
      set x [$box xCenter]
      set y [$box yCenter]
      if {$y >= $margin && $y <= $top} {
        continue
      }
      foreach column $columns {
        if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
# the supply pins that pdngen drew on the straps end with them
set pins 0
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {[[$box getTechLayer] getName] eq "M5"} {
          set y0 [expr {max($y0, $margin)}]
          set y1 [expr {min($y1, $top)}]
        }
        if {$y1 > $y0} {
          lappend kept [list [$box getTechLayer] [$box xMin] $y0 [$box xMax] $y1]
        }
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set pin [odb::dbBPin_create $bterm]
      foreach shape $kept {
        odb::dbBox_create $pin {*}$shape
        incr pins
      }
      $pin setPlacementStatus $status
    }
  }
}
puts "strap ends: $pins supply pin shapes kept within the straps"
puts "strap ends: $trimmed straps cut to [expr {double($margin) / $dbu}] um inside the die, $removed via stack shapes at the edges removed"
