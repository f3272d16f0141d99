source [file join [file dirname [info script]] .. common open.tcl]

# the session holds the slow corner alone, since with several corners loaded every view takes the slow
# clock-to-output
estimate_parasitics -placement
file mkdir [file dirname $::env(SLICE_LIB)]
write_timing_model -library_name $::env(SLICE_LIB_NAME) -cell_name pfp_slice $::env(SLICE_LIB)
