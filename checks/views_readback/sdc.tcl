set label "[expr {[info exists ::env(LABEL)] ? $::env(LABEL) : $::env(DESIGN)}] $::env(MODE)"

proc fail {message} {
  puts "error: $message"
  exit 1
}

# the timer's messages of a command, which fails the session on an error
proc messages_of {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    fail $error
  }
  return $messages
}

set inputs [concat $::env(NETLIST) $::env(SDC) $::env(FLOW_REPORT)]
foreach corner $::env(CORNERS) {
  lappend inputs {*}$::env(LIB_FILES_$corner) $::env(SPEF_$corner)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# the written netlist and parasitics at the corners of the flow's reports
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)
if {![link_design -no_black_boxes $::env(DESIGN)]} {
  fail "a cell of $::env(NETLIST) is in no Liberty file"
}
foreach corner $::env(CORNERS) {
  set messages [messages_of {read_spef -corner $corner $::env(SPEF_$corner)}]
  if {[regexp -line {^(Warning|Error).*} $messages line]} {
    fail "$::env(SPEF_$corner) does not match the netlist: $line"
  }
}

# the written constraints alone, which must read without a word from the timer
set messages [messages_of {read_sdc $::env(SDC)}]
if {[regexp -line {^(Warning|Error).*} $messages line]} {
  fail "$::env(SDC) does not read cleanly: $line"
}
if {![llength [all_clocks]]} {
  fail "$::env(SDC) defines no clock"
}

proc worst {side corner} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "no timed path at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

# worst slack at each corner against the flow's final report of the mode
set report [open $::env(FLOW_REPORT)]
set flow [read $report]
close $report
set result [open $::env(RESULT).part w]
set misses {}
foreach corner $::env(CORNERS) {
  if {![regexp "corner $corner setup_wns (\\S+) \\S+ \\S+ hold_wns (\\S+)" $flow -> flow_setup flow_hold]} {
    fail "$::env(FLOW_REPORT) has no line for $corner"
  }
  set setup [worst max $corner]
  set hold [worst min $corner]
  puts $result [format "%s %s setup %.1f flow %.1f hold %.1f flow %.1f" $label $corner $setup $flow_setup $hold $flow_hold]
  foreach kind {setup hold} {
    set gap [expr {abs([set $kind] - [set flow_$kind])}]
    if {$gap > $::env(TOLERANCE)} {
      lappend misses [format "%s %s %.1f against %.1f in the flow" $corner $kind [set $kind] [set flow_$kind]]
    }
  }
}
close $result
report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(RESULT).paths
if {[llength $misses]} {
  fail "slack off by more than $::env(TOLERANCE) ps: [join $misses {; }]"
}
file rename -force $::env(RESULT).part $::env(RESULT)
