source [file join [file dirname [info script]] open.tcl]
set_propagated_clock [all_clocks]

# parasitics of the final layout, one set of rules for every corner
file mkdir [file dirname $::env(VIEW_SPEF)]
file copy -force $::env(FINAL_SPEF) $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

# timing model
# the session holds one corner alone, since with several loaded every model takes the slow clock-to-output
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN) $::env(VIEW_LIB)
