read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]

# dont_touch, which the DEF does not carry, as the base had it
set file [open $::env(DONT_TOUCH_LIST)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line kind name
  if {$kind eq "cell"} {
    set object [$block findInst $name]
  } else {
    set object [$block findNet $name]
  }
  if {$object eq "NULL"} {
    error "dont_touch $kind $name of the base is not in the layout"
  }
  $object setDoNotTouch 1
}
close $file

check_placement -verbose

# no net is open, and a dead end is left only on a changed net, where a cut branch keeps its upper layers as a stub
with_output_to_variable faults { check_wiring -verbose }
set changed [split [string trim [read [set file [open $::env(CHANGED_NETS)]]]] "\n"]
close $file
set opens 0
set stubs 0
foreach line [split $faults "\n"] {
  if {[regexp {^(\w+) (\S+) } $line -> kind name]} {
    if {$kind eq "DeadEnd" && $name in $changed} {
      incr stubs
    } else {
      puts $line
      incr opens
    }
  }
}
if {$opens} {
  error "$opens wiring faults outside the stubs of the changed nets"
}

# the router's checker over the whole layout
file mkdir [file dirname $::env(ROUTE_DRC_REPORT)]
detailed_route -check_only -output_drc $::env(ROUTE_DRC_REPORT)
set violations [llength [regexp -all -inline -line {^violation type} [read [set file [open $::env(ROUTE_DRC_REPORT)]]]]]
close $file
puts "final: $stubs dead ends on the stubs of changed nets, $violations router DRC violations"
if {$violations} {
  error "$violations router DRC violations in the changed layout"
}

source [file join [file dirname [info script]] .. common save.tcl]
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(OUTPUT).v
