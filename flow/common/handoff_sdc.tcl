# final netlist at the corners of the flow's reports
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# the extracted wires come before the constraints, since the port budgets take as reference the register nearest
# the tree's mean arrival when they are read, as sign-off reads them
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# port budgets count from the tree's mean arrival
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed || [regexp -line {^(Warning|Error|\[WARNING|\[ERROR).*} $messages error]} {
  puts "error: the constraints do not read cleanly: $error"
  exit 1
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_sdc -no_timestamp -digits 4 $::env(VIEW_SDC)
