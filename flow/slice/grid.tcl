define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_STRAP_WIDTH) -spacing $::env(PDN_STRAP_SPACING) \
  -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
# the rails' via stacks to the straps stay two cuts wide, as on the 0.12 um straps: each carries one row's share of
# the current, and stacks as wide as a 0.312 um strap block about eight M3 tracks at every rail beside it
add_pdn_connect -grid core -layers {M2 M5} -max_columns $::env(PDN_RAIL_VIA_COLUMNS)

# edge ties
# the rails on the north and south edges are VSS and lie half outside the die, so their M2 to M5 via stacks are
# dropped. Single-track M3 straps at twice the M5 pitch tie them to the VSS rails of the rows inside.
add_pdn_stripe -grid core -layer M3 -width 0.018 -pitch 10.8 -offset 2.997 -nets VSS -extend_to_boundary
add_pdn_connect -grid core -layers {M2 M3}

# the macros' supply pins are horizontal M4 bars under the M5 straps
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid macros -layers {M4 M5}
