define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_STRAP_WIDTH) -spacing $::env(PDN_STRAP_SPACING) \
  -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the macros' supply pins are horizontal M4 bars under the M5 straps
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid macros -layers {M4 M5}
