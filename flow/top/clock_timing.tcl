# clock arrival at a pin at one corner, midway between early and late
proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising edge of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# the slice's insertion delay at a slew, midway between its earliest and latest register, from its timing model
proc insertion_delay {lib slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set pin [string first {pin("clk")} $text]
  set times {}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path" $text $pin]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    set table [string first "lu_table_template($template)" $text]
    regexp -start $table {index_1\("([^"]+)"\)} $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 2}]
    for {set at 0} {$at < $last && $slew > [lindex $index $at+1]} {incr at} {}
    set share [expr {($slew - [lindex $index $at]) / ([lindex $index $at+1] - [lindex $index $at])}]
    lappend times [expr {[lindex $values $at] + $share * ([lindex $values $at+1] - [lindex $values $at])}]
  }
  return [mean $times]
}
