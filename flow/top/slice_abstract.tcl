source [file join [file dirname [info script]] .. common open.tcl]

# the top sees the slice as one block, with its pins and supply straps as drawn and every layer in use closed
file mkdir [file dirname $::env(SLICE_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(SLICE_LEF)
