read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# master without its drive strength and threshold, such as XNOR2 for XNOR2xp5_ASAP7_75t_R
proc family {master} {
  regexp {^([A-Z0-9]+?)x[p0-9]+(f)?_} $master -> name
  return $name
}

# the nets that carry a register output: its own net and the nets behind buffers on it
proc signal_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# the highest routing layer of a net's wires
proc top_layer {net} {
  set top 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        set top [expr {max($top, [[$shape getTechLayer] getRoutingLevel])}]
      }
    }
  }
  return $top
}

# of those, the one with a pin nearest the new load. A net with wires above ECO_TAP_LAYER counts ECO_TAP_PENALTY um
# farther, since its wires are laid anew and its upper masks would change.
set change_top [[[ord::get_db_tech] findLayer $::env(ECO_TAP_LAYER)] getRoutingLevel]
proc nearest_net {register pin load} {
  global change_top dbu
  set best {}
  set point [centre [$load getBBox]]
  foreach net [signal_nets [[find_iterm [find_inst $register] $pin] getNet]] {
    set penalty [expr {[top_layer $net] > $change_top ? round($::env(ECO_TAP_PENALTY) * $dbu) : 0}]
    foreach iterm [$net getITerms] {
      set reach [expr {[distance $point [centre [$iterm getBBox]]] + $penalty}]
      if {$best eq {} || $reach < [lindex $best 0]} {
        set best [list $reach $net]
      }
    }
  }
  return [lindex $best 1]
}

# spare plan
set plan [open $::env(SPARE_PLAN)]
gets $plan
set spares {}
while {[gets $plan line] >= 0} {
  lassign [split $line ,] name master
  dict set spares $name $master
}
close $plan

# a spare is free while its output drives nothing and every input is on its group's tie net
proc free_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare $name of the plan is not in the layout"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || \
      ![string match spare_*_tie_net [[$iterm getNet] getName]])} {
      return 0
    }
  }
  return 1
}

# patch rows
set rows {}
set patch [open $::env(PATCH)]
while {[gets $patch line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend rows [split [string trim $line]]
  }
}
close $patch
if {![llength $rows]} {
  error "the patch $::env(PATCH) is empty"
}

# each changed gate takes the nearest free spare of its master, nearest pairs first
set pairs {}
foreach row $rows {
  lassign $row gate gate_master spare_pin kept_pin kept_register kept_output spare_master
  set inst [find_inst $gate]
  if {[family [[$inst getMaster] getName]] ne [family $gate_master]} {
    error "$gate is a [[$inst getMaster] getName] in the layout, not of the family of $gate_master"
  }
  foreach {name master} $spares {
    if {$master eq $spare_master && [free_spare $name]} {
      lappend pairs [list [distance [centre [$inst getBBox]] [centre [[find_inst $name] getBBox]]] $gate $name]
    }
  }
}
set chosen {}
set taken {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair reach gate name
  if {![dict exists $chosen $gate] && $name ni $taken} {
    dict set chosen $gate [list $name $reach]
    lappend taken $name
  }
}

# reconnect the pins whose nets change
# the database refuses to connect a pin of a dont_touch cell or net, as the spares and their tie nets are, so the
# flag is lifted for the edit alone
set changed {}
proc reconnect {iterm net} {
  global changed
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set inst [$iterm getInst]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend held $object
    }
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set changed [$old getName] 1
  }
  $iterm connect $net
  dict set changed [$net getName] 1
  foreach object $held {
    $object setDoNotTouch 1
  }
}

set report [open $::env(ECO_REPORT) w]
puts $report [format "%-10s %-22s %-26s %8s  %s" gate master spare "reach um" "gate pins, then spare pins, on nets"]
foreach row $rows {
  lassign $row gate gate_master spare_pin kept_pin kept_register kept_output spare_master spare_output \
    first_pin first_register first_output second_pin second_register second_output
  if {![dict exists $chosen $gate]} {
    error "no free $spare_master is left for $gate"
  }
  lassign [dict get $chosen $gate] name reach
  set inst [find_inst $gate]
  set spare [find_inst $name]

  set output [find_iterm $spare $spare_output]
  set spare_net [$output getNet]
  if {$spare_net eq "NULL"} {
    set spare_net [odb::dbNet_create $block ${name}_net]
    $spare setDoNotTouch 0
    $output connect $spare_net
    $spare setDoNotTouch 1
  }
  dict set changed [$spare_net getName] 1
  reconnect [find_iterm $inst $spare_pin] $spare_net
  set load [find_iterm $inst $kept_pin]
  reconnect $load [nearest_net $kept_register $kept_output $load]
  foreach {pin register register_output} [list $first_pin $first_register $first_output \
    $second_pin $second_register $second_output] {
    set load [find_iterm $spare $pin]
    reconnect $load [nearest_net $register $register_output $load]
  }
  set nets [lmap {cell pin} [list $inst $spare_pin $inst $kept_pin $spare $first_pin $spare $second_pin] {
    [[find_iterm $cell $pin] getNet] getName
  }]
  puts $report [format "%-10s %-22s %-26s %8.2f  %s" $gate [[$inst getMaster] getName] $name \
    [expr {double($reach) / $dbu}] [join $nets ", "]]
}
close $report

# the patched layout, whose changed nets still carry the base's wires
set names [lsort [dict keys $changed]]
set file [open $::env(CHANGED_NETS) w]
puts $file [join $names "\n"]
close $file
set file [open $::env(USED_SPARES) w]
puts $file [join [lsort [lmap gate [dict keys $chosen] {lindex [dict get $chosen $gate] 0}]] "\n"]
close $file

# cells that keep dont_touch, which the DEF does not carry
set file [open $::env(DONT_TOUCH_LIST) w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $file "cell [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $file "net [$net getName]"
  }
}
close $file

write_def $::env(PATCHED_DEF)
puts "remap: [llength $rows] gates on spares, [llength $names] nets changed"
