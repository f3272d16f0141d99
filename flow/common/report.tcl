source [file join [file dirname [info script]] open.tcl]

estimate_parasitics -placement
file mkdir $::env(REPORTS)
set prefix $::env(REPORTS)/$::env(REPORT_NAME)

check_setup -verbose -unconstrained_endpoints > $prefix.setup_check.txt
report_worst_slack -max -digits 1 > $prefix.summary.txt
report_tns -max -digits 1 >> $prefix.summary.txt
report_worst_slack -min -digits 1 >> $prefix.summary.txt
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $prefix.paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $prefix.ends.txt

# paths through the ports, which spend the port budgets
report_checks -path_delay max -from [all_inputs -no_clocks] -group_path_count 5 -format end -digits 1 > $prefix.ports.txt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -format end -digits 1 >> $prefix.ports.txt

# the loop from the macros' read data through the update back to their write pins
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}
if {[llength $macro_names]} {
  report_checks -path_delay max -from [get_cells $macro_names] -to [get_cells $macro_names] -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $prefix.macro_loop.txt
}
