# macro pin vias
# the vias that join the macros' M4 supply bars to the M5 straps are generated with an M4 shape as tall as the
# bar (96 nm, four minimum widths), which the deck's M4.W.3 flags where the macro's own bar is not drawn. Each such
# via keeps its cuts and its M5 shape and gets an M4 shape as tall as its cuts, inside the bar.
set block [ord::get_db_block]
set thin {}
set replaced 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      set m4 {}
      set cuts {}
      foreach shape [$via getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer eq "M4"} {
          set m4 $shape
        } elseif {$layer eq "V4"} {
          lappend cuts $shape
        }
      }
      if {$m4 eq "" || ![llength $cuts] || [$m4 getDY] <= [[$m4 getTechLayer] getWidth]} {
        continue
      }
      set name [$via getName]
      if {![dict exists $thin $name]} {
        set copy [odb::dbVia_create $block ${name}_thin]
        set low [tcl::mathfunc::min {*}[lmap cut $cuts {$cut yMin}]]
        set high [tcl::mathfunc::max {*}[lmap cut $cuts {$cut yMax}]]
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {[$layer getName] eq "M4"} {
            odb::dbBox_create $copy $layer [$shape xMin] $low [$shape xMax] $high
          } else {
            odb::dbBox_create $copy $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
        }
        dict set thin $name $copy
      }
      lassign [$box getViaXY] x y
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire [dict get $thin $name] $x $y $type
      incr replaced
    }
  }
}
puts "macro pin vias: $replaced given an M4 shape as tall as their cuts"
