set started [clock seconds]
set label "$::env(LEVEL) $::env(MODE) $::env(CORNER)"

proc fail {message} {
  puts "error: $message"
  exit 1
}

set inputs [concat $::env(LIB_FILES) $::env(NETLISTS) $::env(SPEF) $::env(SDC)]
if {$::env(SLICES) ne ""} {
  lappend inputs $::env(SLICE_SPEF)
}
if {$::env(MACRO_DERATES) ne ""} {
  lappend inputs $::env(MACRO_DERATES)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
file mkdir $::env(WORK)

# one corner, with the macros' typical view
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
if {![link_design $::env(DESIGN) -no_black_boxes]} {
  fail "a cell of the netlists is in no Liberty file"
}

# parasitics of the level, then a copy of the slice's for each instance
read_spef $::env(SPEF)
foreach instance $::env(SLICES) {
  read_spef -path $instance $::env(SLICE_SPEF)
}

# a driver without parasitics passes only where its net has no load, such as the unused carry of a full adder
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded 0
set misses {}
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
    break
  }
  if {[regexp {^ (\S+)$} $line -> name]} {
    # an input port's net holds no pin of its own, so no other pin means no load
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      set pins [concat $name [get_pins -quiet -of_objects [get_nets -of_objects $port]]]
    } elseif {[string match spare_* [lindex [split $name /] end-1]]} {
      # an unused spare cell's output is on no net (the spare cell check holds them open); the report names it
      # without its hierarchy, so a slice's spare reads as the top's of the same name
      set pins [list $name]
    } else {
      set pins [get_pins -of_objects [get_nets -of_objects [get_pins $name]]]
    }
    if {[llength $pins] == 1} {
      incr unloaded
    } else {
      lappend misses $name
    }
  }
}
set report [open $::env(WORK)/$::env(MODE).$::env(CORNER).annotation.txt w]
puts $report $annotation
close $report
if {[llength $misses] || $partial} {
  fail "[llength $misses] loaded drivers without parasitics, such as [lrange $misses 0 4], and $partial in part"
}

# constraints behind the tree, with the macro derates of the slice's constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$::env(MACRO_DERATES) ne ""} {
  source $::env(MACRO_DERATES)
}
set_propagated_clock [all_clocks]

proc worst {side} {
  set slack [sta::worst_slack_cmd $side]
  if {abs($slack) > 1e20} {
    return none
  }
  format %.1f [sta::time_sta_ui $slack]
}

proc total {side} {
  format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}

# worst path of a side that starts and ends at registers of one instance, as slack, endpoint and startpoint
proc worst_inside {instances side} {
  set found {}
  foreach instance $instances {
    set registers {}
    foreach cell [all_registers -cells] {
      if {$instance eq "" || [string first "$instance/" [get_full_name $cell]] == 0} {
        lappend registers $cell
      }
    }
    if {![llength $registers]} {
      fail "no registers in $instance"
    }
    foreach path [find_timing_paths -from $registers -to $registers -path_delay $side -group_path_count 1] {
      set slack [get_property $path slack]
      if {$found eq "" || $slack < [lindex $found 0]} {
        set found [list $slack [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
      }
    }
  }
  if {$found eq ""} {
    fail "no timed path inside [join $instances]"
  }
  return $found
}

# the worst path of a side between two pins, where both exist
proc slack_between {from to side} {
  set start [get_pins -quiet $from]
  set end [get_pins -quiet $to]
  if {![llength $start] || ![llength $end]} {
    return none
  }
  set paths [find_timing_paths -from $start -to $end -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    return none
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

# the result appears only once the session is through
set result [open $::env(RESULT).part w]
puts $result "$label annotation $unloaded drivers without parasitics, all on nets without loads"
puts $result [format "%s setup_wns %s setup_tns %s hold_wns %s hold_tns %s" $label [worst max] [total max] \
  [worst min] [total min]]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(WORK)/$::env(MODE).$::env(CORNER).setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(WORK)/$::env(MODE).$::env(CORNER).hold.txt

# the worst paths inside the slices, and the same paths by name where another run found them
set inside $::env(INSIDE)
if {$inside eq ""} {
  set inside [list ""]
}
foreach side {max min} kind {setup hold} {
  lassign [worst_inside $inside $side] slack endpoint startpoint
  puts $result [format "%s inside_%s %.1f from %s to %s" $label $kind $slack $startpoint $endpoint]
  if {$::env(COMPARE) eq ""} {
    continue
  }
  set compare [open $::env(COMPARE)]
  foreach line [split [read $compare] \n] {
    if {[regexp "^\\S+ $::env(MODE) $::env(CORNER) inside_$kind \\S+ from (\\S+) to (\\S+)" $line -> from to]} {
      regsub {^u_slice_[0-9]+/} $from {} from
      regsub {^u_slice_[0-9]+/} $to {} to
      puts $result "$label same_$kind [slack_between $from $to $side] from $from to $to"
    }
  }
  close $compare
}
# the worst paths between registers anywhere, which leave out the port budgets
if {$::env(INSIDE) ne ""} {
  foreach side {max min} kind {setup hold} {
    lassign [worst_inside [list ""] $side] slack endpoint startpoint
    puts $result [format "%s registers_%s %.1f from %s to %s" $label $kind $slack $startpoint $endpoint]
  }
}
puts $result "$label seconds [expr {[clock seconds] - $started}]"
close $result
file rename -force $::env(RESULT).part $::env(RESULT)
