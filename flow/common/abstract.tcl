source [file join [file dirname [info script]] open.tcl]

# supply pins
# the level above joins the supplies on the strap layer alone, so the pin shapes that the rails leave on lower
# layers stay out of the abstract
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set kept {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $::env(SUPPLY_PIN_LAYER)} {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    if {[llength $kept]} {
      set strap_pin [odb::dbBPin_create $bterm]
      foreach shape $kept {
        odb::dbBox_create $strap_pin {*}$shape
      }
      $strap_pin setPlacementStatus $status
    }
  }
}

# the block as the level above sees it: pins and supply straps as drawn, every layer in use closed
file mkdir [file dirname $::env(VIEW_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
