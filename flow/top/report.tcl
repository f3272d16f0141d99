source [file join [file dirname [info script]] .. common report.tcl]

# long buses
# each bus is named by the registers at its two ends
set buses {
  broadcast   {g_port*u_ingress*}          {g_column*u_request_stage*}
  credits     {g_column*u_request_stage*}  {g_port*u_ingress*}
  return      {g_column*u_return_stage*}   {g_port*_arbiter*}
  taken       {g_port*_arbiter*}           {g_column*u_return_stage*}
  ack         {ack_*_q*}                   {g_column*u_south_stage*}
  memory_test {u_mbist_controller*}        {g_column*u_south_stage*}
  idle        {*}                          {u_mbist_controller.block_idle_q*}
  status      {u_slice_*}                  {u_registers* u_mbist_controller*}
  reset       {core_rst_n*}                {*}
}

set report [open $prefix.buses.txt w]
puts $report [format "%-12s %10s %10s %8s" bus "worst (ps)" "tns (ps)" failing]
close [open $prefix.bus_paths.txt w]
foreach {bus from to} $buses {
  set ends [find_timing_paths -path_delay max -from [get_cells $from] -to [get_cells $to] \
    -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set tns 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    puts $report [format "%-12s %10s %10s %8s" $bus - - -]
    continue
  }
  puts $report [format "%-12s %10.1f %10.1f %8d" $bus $worst $tns $failing]
  set paths [open $prefix.bus_paths.txt a]
  puts $paths "# $bus"
  close $paths
  report_checks -path_delay max -from [get_cells $from] -to [get_cells $to] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $prefix.bus_paths.txt
}
close $report
