set threads $::env(THREADS)
set_thread_count $threads

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE)

# registers keep their names and values so that later checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
link_design

# kit cells written into the RTL (clock gates, collar multiplexers) stay as written
set kit_cells {}
foreach cell [delete_from_list [get_cells -hierarchical *] [all_registers -cells]] {
  if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    lappend kit_cells $cell
  }
}
if {[llength $kit_cells]} {
  set_dont_touch $kit_cells
}
puts "kept kit cells: [llength $kit_cells]"

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

file mkdir $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)

set reports $::env(SYNTH_REPORTS)
file mkdir $reports
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 10 > $reports/paths.txt
write_netlist $::env(SYNTH_NETLIST)
