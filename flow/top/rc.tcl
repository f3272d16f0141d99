source $::env(PLATFORM_RC_TCL)

# the platform gives M8 and M9 no resistance, which stops the analysis of the supply straps there
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the top's long wires run over the slices, and the global route lays about half their length on M6 and M7 and
# most of the rest on M4 and M5, so placement estimates price signals on M4 to M7. Priced on M6 and M7 alone, a
# bus from a column to a port group read 217 ps better at the clock tree than after global routing. The platform's
# mean of all layers has nearly three times the resistance of M6 and M7, and placed a repeater every few tens of
# microns on the buses, more than one for each cell of logic, which crowded the strips past routing.
set_wire_rc -signal -layers {M4 M5 M6 M7}
