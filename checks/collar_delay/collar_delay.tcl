read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)

# the collar's budget is a plain delay, since the loop budget counts the derates in a step of its own
unset_timing_derate

if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(RC_TCL)
  estimate_parasitics -placement
}

# arrival at the macro pin less arrival at the leg's functional input, on the worst path of one transition
proc added_delay {from to transition} {
  set ends [find_timing_paths -${transition}_through [get_pins $from] -to [get_pins $to] -path_delay max]
  if {[llength $ends] != 1} {
    return {}
  }
  set start {}
  set stages 0
  foreach point [get_property [lindex $ends 0] points] {
    set pin [get_property $point pin]
    if {[get_full_name $pin] eq $from} {
      set start [get_property $point arrival]
    } elseif {$start ne {} && [get_property $pin direction] eq "output"} {
      incr stages
    }
    set last [get_property $point arrival]
  }
  if {$start eq {}} {
    return {}
  }
  return [list [expr {$last - $start}] $stages]
}

# whether a net is driven by a tie cell, directly or through cells of one input
proc tied {net} {
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return 0
    }
    if {[string match $::env(TIE_CELLS) [[$driver getMaster] getName]]} {
      return 1
    }
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

set block [ord::get_db_block]
set table [open $::env(TABLE) w]
set measured 0
foreach macro [$block getInsts] {
  set master [$macro getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set pin [$macro getName]/$pin_name
    set library_pin [get_lib_pins -quiet [$master getName]/$pin_name]
    if {$library_pin ne {} && [get_property $library_pin is_clock]} {
      puts $table "clock $pin"
      continue
    }
    set net [$iterm getNet]
    set drivers {}
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        }
      }
    }
    if {[llength $drivers] != 1} {
      puts $table "undriven $pin"
      continue
    }
    set driver [lindex $drivers 0]
    set driver_name [$driver getName]
    if {[string match $::env(TIE_CELLS) [[$driver getMaster] getName]]} {
      puts $table "tied $pin $driver_name"
      continue
    }
    set leg [regsub {\.u_pin$} $driver_name .u_leg]
    if {![string match u_collar_*.u_pin $driver_name] || [$block findInst $leg] eq "NULL"} {
      puts $table "uncollared $pin $driver_name"
      continue
    }

    # a functional input tied to a constant has no path to time, also behind the buffers that repair put after the tie
    if {[tied [[[$block findInst $leg] findITerm $::env(COLLAR_LEG_INPUT)] getNet]]} {
      puts $table "constant $pin $driver_name"
      continue
    }

    # the timer names instances without the escapes of the database
    set leg [string map {\\ {}} $leg]
    set rise [added_delay $leg/$::env(COLLAR_LEG_INPUT) $pin rise]
    set fall [added_delay $leg/$::env(COLLAR_LEG_INPUT) $pin fall]
    if {$rise eq {} || $fall eq {}} {
      puts $table "untimed $pin $driver_name"
      continue
    }
    puts $table [format "collar %s %s %.2f %.2f %d" $pin $leg [lindex $rise 0] [lindex $fall 0] \
      [expr {max([lindex $rise 1], [lindex $fall 1])}]]
    incr measured
    set delay [expr {max([lindex $rise 0], [lindex $fall 0])}]
    if {![info exists worst] || $delay > [lindex $worst 0]} {
      set worst [list $delay $leg/$::env(COLLAR_LEG_INPUT) $pin [expr {[lindex $rise 0] >= [lindex $fall 0] ? "rise" : "fall"}]]
    }
  }
}
puts $table "done $measured"
close $table

# the worst collar in full
if {[info exists worst]} {
  lassign $worst delay from to transition
  report_checks -${transition}_through [get_pins $from] -to [get_pins $to] -fields {slew cap input_pins} -digits 1 \
    > $::env(WORST_REPORT)
}
