source [file join [file dirname [info script]] open.tcl]
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}

# wires of the stage
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(SPEF)
    }
  }
}

# the port budgets take as reference the register nearest the tree's mean arrival when the constraints are read,
# which was before the wires, so they are read again on them, as sign-off reads them
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

file mkdir $::env(REPORTS)
set prefix $::env(REPORTS)/$::env(REPORT_NAME)
set summary [open $prefix.txt w]
puts $summary "stage $::env(STAGE)"
puts $summary "mode $::env(MODE)"

# clock arrival at each register and macro clock pin, midway between early and late, for one corner
proc clock_arrivals {clock corner} {
  set head "([get_name $clock] ^) r "
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    set arrival [expr {($early + $late) / 2}]
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
  }
  return [list $registers $macros]
}

# least, mean and most of a list of times, and their spread
proc spread {values} {
  if {![llength $values]} {
    return "- - - -"
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%.1f %.1f %.1f %.1f" [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# the macros' data inputs, whose hold the collars' delay covers
set macro_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *clk [[$iterm getMTerm] getName]]} {
        lappend macro_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}

proc worst_slack_to {pins side corner} {
  set ends [find_timing_paths -path_delay $side -to $pins -scenes $corner -group_path_count 1]
  if {![llength $ends]} {
    return "-"
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

# slack, skew and insertion delay at each corner
set clock [lindex [all_clocks] 0]
foreach corner $::env(CORNERS) {
  set line [format "corner %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  append line " macro_setup_wns [worst_slack_to $macro_inputs max $corner]"
  append line " macro_hold_wns [worst_slack_to $macro_inputs min $corner]"
  if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    lassign [clock_arrivals $clock $corner] registers macros
    lassign [spread $registers] first mean last range
    append line " latency_min $first latency_mean $mean latency_max $last skew $range"
    lassign [spread $macros] first mean last range
    append line " macro_latency_min $first macro_latency_max $last"
  }
  puts $summary $line

  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $prefix.$corner.setup.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $prefix.$corner.hold.txt
  report_clock_skew -scenes $corner -digits 1 > $prefix.$corner.skew.txt
}

# cells, area and utilization, without fill, taps or macros
set cells 0
set cell_area 0.0
set fixed_area 0.0
set buffers 0
set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  if {[string match FILLER* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match {BUF*} $name] || [string match {HB*} $name]} {
    incr buffers
  }
  if {[string match clkbuf_* [$inst getName]]} {
    incr clock_buffers
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $summary [format "cells %d cell_area %.1f utilization %.1f buffers %d clock_buffers %d hold_buffers %d" $cells \
  $cell_area [expr {100.0 * ($cell_area + $fixed_area) / $core_area}] $buffers $clock_buffers $hold_buffers]
close $summary
