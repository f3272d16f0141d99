# core grid
# the rails in the strips, the channels and the west column rise on M5 to the M6 rows, which also cross the slices.
# M7 to M9 carry the supply alone, and the top's supply pins are on M9.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M7 M8 M9} {
  lassign $::env(PDN_STRAPS_$layer) strap_width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $spacing -pitch $pitch -offset $offset
}

# M6 rows
# each row is a VDD strap with a VSS strap above it, PDN_M6_ROW (width, spacing) apart. Over the slices the rows
# stand at the committed supply crossings (doc/plan.rst, section Supply crossings), which give the rows' VDD centres
# over a slice; the south and north strips keep rows of their own, whose VDD centres PDN_M6_STRIP_ROWS gives.
lassign $::env(PDN_M6_ROW) row_width row_spacing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set slice_ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pfp_slice"} {
    lappend slice_ys [expr {double([lindex [$inst getLocation] 1]) / $dbu}]
  }
}
set slice_ys [lsort -unique -real $slice_ys]
if {[llength $slice_ys] != 1} {
  error "the slices do not stand in one row: y = $slice_ys"
}
set slice_rows [exec python3 flow/common/supply_crossings.py rows VDD [lindex $slice_ys 0] $::env(PDN_CROSSINGS)]
set rows [lsort -real [concat $slice_rows $::env(PDN_M6_STRIP_ROWS)]]
foreach y $rows {
  # pdngen sets the first strap's centre at the offset
  add_pdn_stripe -grid core -layer M6 -width $row_width -spacing $row_spacing -pitch [expr {2 * ($row_width + $row_spacing)}] \
    -starts_with POWER \
    -offset [expr {$y - $core_y}] -number_of_straps 1
}
puts "M6 rows: [llength $slice_rows] over the slices from [lindex $slice_rows 0] to [lindex $slice_rows end], [llength $::env(PDN_M6_STRIP_ROWS)] in the strips at $::env(PDN_M6_STRIP_ROWS)"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck wants the via cuts between M6 and M7, and between M8 and M9, further apart than pdngen sets them
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_CUT_PITCH_M6_M7)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH_M8_M9)

# slices
# their supply pins are the M5 rectangles at the crossings, met by the M6 rows that pass over them
define_pdn_grid -name slices -macro -cells pfp_slice -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid slices -layers {M5 M6}
