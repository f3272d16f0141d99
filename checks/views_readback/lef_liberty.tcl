set label "[expr {[info exists ::env(LABEL)] ? $::env(LABEL) : $::env(DESIGN)}] $::env(CORNER)"

proc fail {message} {
  puts "error: $message"
  exit 1
}

# the timer's messages of a command, which fails the session on an error
proc messages_of {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} error]
  set messages [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $messages
    fail $error
  }
  return $messages
}

foreach file [concat $::env(TECH_LEF) $::env(VIEW_LEF) $::env(VIEW_LIB) $::env(LIB_FILES) $::env(SDC)] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
file mkdir $::env(WORK)

# the abstract
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  fail "$::env(VIEW_LEF) has no macro $::env(DESIGN)"
}
set lef_pins {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend lef_supplies [$mterm getName]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

# the timing view, with the kit's cells of its corner for the driving cell of the constraints
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[catch {read_liberty $::env(VIEW_LIB)} message]} {
  fail "$::env(VIEW_LIB) does not load: $message"
}
set cells [get_lib_cells -quiet */$::env(DESIGN)]
if {[llength $cells] != 1} {
  fail "$::env(VIEW_LIB) holds [llength $cells] cells $::env(DESIGN)"
}
set lib_pins {}
foreach port [get_lib_pins -of_objects $cells] {
  if {![$port is_bus]} {
    dict set lib_pins [get_name $port] [get_property $port direction]
  }
}
set file [open $::env(VIEW_LIB)]
set lib_supplies [lmap {match name} [regexp -all -inline {pg_pin\s*\(\s*"?(\w+)"?\s*\)} [read $file]] {set name}]
close $file

# pins of the two views, name by name and with their directions
set misses {}
dict for {name direction} $lef_pins {
  if {![dict exists $lib_pins $name]} {
    lappend misses "$name is in the LEF only"
  } elseif {[dict get $lib_pins $name] ne $direction} {
    lappend misses "$name is $direction in the LEF and [dict get $lib_pins $name] in the Liberty"
  }
}
dict for {name direction} $lib_pins {
  if {![dict exists $lef_pins $name]} {
    lappend misses "$name is in the Liberty only"
  }
}
foreach name $lef_supplies {
  if {$name ni $lib_supplies} {
    lappend misses "supply $name is in the LEF only"
  }
}
foreach name $lib_supplies {
  if {$name ni $lef_supplies} {
    lappend misses "supply $name is in the Liberty only"
  }
}
if {[llength $misses]} {
  fail "[llength $misses] pins differ: [join [lrange $misses 0 9] {; }]"
}

# wrapper
# every pin of the level becomes a port of the same name, so that the project's constraints apply unchanged
set buses {}
dict for {name direction} $lef_pins {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    dict set bus_direction $bus $direction
  } else {
    dict set buses $name {}
    dict set bus_direction $name $direction
  }
}
set wrapper $::env(WORK)/$::env(DESIGN)_wrapper.v
set file [open $wrapper w]
puts $file "module $::env(DESIGN)_wrapper ([join [dict keys $buses] {, }]);"
dict for {bus bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $file "  [dict get $bus_direction $bus] $range$bus;"
}
puts $file "  $::env(DESIGN) u_$::env(DESIGN) ([join [lmap bus [dict keys $buses] {string cat .$bus ($bus)}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
if {[catch {link_design $::env(DESIGN)_wrapper} message]} {
  fail "the wrapper does not link: $message"
}

# the project's constraints of the functional mode on the wrapper's ports, with ideal clocks, under which the
# timer sets the view's clock tree path against the clock pin
set messages [messages_of {read_sdc $::env(SDC)}]
puts -nonewline $messages
if {[regexp -line {^(Warning|Error|\[WARNING|\[ERROR).*} $messages line]} {
  fail "the constraints do not read cleanly: $line"
}

# every pin of the level must be a clock, held constant, given a port delay or reached by a timed path
foreach name $::env(FREE_PORTS) {
  if {![dict exists $lef_pins $name]} {
    fail "$name, left free, is no pin of $::env(DESIGN)"
  }
}
set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_pins [get_full_name $source]
  }
}
set listing [messages_of {check_setup -verbose -no_input_delay -no_output_delay}]
set undelayed [regexp -all -line -inline {^  (\S+)$} $listing]
set undelayed [lmap {match name} $undelayed {set name}]
set free {}
set unconstrained {}
set arcless {}
foreach name [dict keys $lef_pins] {
  set pin [get_pins u_$::env(DESIGN)/$name]
  set timed [llength [find_timing_paths -through $pin -path_delay min_max -group_path_count 1]]
  set port [sta::get_port_pin [get_ports $name]]
  if {$name in $clock_pins || [sta::pin_case_logic_value $port] in {0 1}} {
    continue
  }
  if {!$timed && $name ni $undelayed} {
    lappend arcless $name
  } elseif {!$timed} {
    if {$name in $::env(FREE_PORTS)} {
      lappend free $name
    } else {
      lappend unconstrained $name
    }
  }
}
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] ports unconstrained: [lrange $unconstrained 0 9]"
}

proc worst {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "no timed path at the ports"
  }
  set path [lindex $paths 0]
  set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  list [get_property $path slack] {*}$ends
}

set result [open $::env(RESULT).part w]
puts $result "$label pins [dict size $lef_pins] and supplies [join $lef_supplies {, }] alike in LEF and Liberty"
foreach side {max min} kind {setup hold} {
  lassign [worst $side] slack from to
  puts $result [format "%s port %s %.1f from %s to %s" $label $kind $slack $from $to]
}
puts $result "$label free in this mode: [expr {[llength $free] ? [join $free {, }] : {none}}]"
puts $result "$label constrained without a timing arc: [expr {[llength $arcless] ? [join $arcless {, }] : {none}}]"
close $result
report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(RESULT).paths
file rename -force $::env(RESULT).part $::env(RESULT)
