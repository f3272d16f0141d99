# core grid
# the rails in the strips, the channels and the west column rise on M5 to the M6 straps, which also cross the
# slices. M7 to M9 carry the supply alone, and the top's supply pins are on M9.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign $::env(PDN_STRAPS_$layer) strap_width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck wants the via cuts between M6 and M7, and between M8 and M9, further apart than pdngen sets them
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_CUT_PITCH_M6_M7)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH_M8_M9)

# slices
# their supply pins are M5 straps, met by the M6 straps that pass over them
define_pdn_grid -name slices -macro -cells pfp_slice -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid slices -layers {M5 M6}
