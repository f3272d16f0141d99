source $::env(PLATFORM_RC_TCL)

# the platform gives M8 and M9 no resistance, which stops the analysis of the supply straps there
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the top's long wires run on M6 and M7 over the slices, so placement estimates price signals on those layers.
# The platform's mean of all layers has nearly three times their resistance, and placed a repeater every few tens
# of microns on the buses, more than one for each cell of logic, which crowded the strips past routing.
set_wire_rc -signal -layers {M6 M7}
