source [file join [file dirname [info script]] open.tcl]
set_propagated_clock [all_clocks]

# detailed route on the global route's guides
file mkdir [file dirname $::env(ROUTE_DRC_REPORT)]
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ROUTE_DRC_REPORT) -verbose 1

# the router can leave a few violations that it does not clear in its own rounds; the nets that they touch lose
# their wires and are routed again from their guides, up to three times
proc violation_nets {report_file block} {
  set nets {}
  set report [open $report_file]
  foreach line [split [read $report] "\n"] {
    foreach {whole name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  close $report
  return $nets
}

# where a violation lies against a cell's own pin, the cell moves into a free gap of its row a few sites away, and
# every net of it is routed again
proc violation_cells {report_file block} {
  set cells {}
  set report [open $report_file]
  foreach line [split [read $report] "\n"] {
    foreach {whole name} [regexp -all -inline {inst:(\S+)} $line] {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
  }
  close $report
  return $cells
}

proc shift_into_gap {inst block site_width} {
  set box [$inst getBBox]
  foreach sites {1 -1 2 -2 3 -3 4 -4} {
    set left [expr {[$box xMin] + $sites * $site_width}]
    set right [expr {[$box xMax] + $sites * $site_width}]
    set free 1
    foreach other [$block getInsts] {
      if {$other eq $inst} {
        continue
      }
      set them [$other getBBox]
      if {$left < [$them xMax] && [$them xMin] < $right && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setLocation [expr {[lindex [$inst getLocation] 0] + $sites * $site_width}] [lindex [$inst getLocation] 1]
      return 1
    }
  }
  return 0
}

set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
for {set round 1} {$round <= 3} {incr round} {
  set nets [violation_nets $::env(ROUTE_DRC_REPORT) $block]
  if {[llength $nets] == 0} {
    break
  }
  if {$round > 1} {
    foreach inst [violation_cells $::env(ROUTE_DRC_REPORT) $block] {
      if {[shift_into_gap $inst $block $site_width]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
          }
        }
      }
    }
  }
  puts "reroute round $round: [llength $nets] nets"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(ROUTE_DRC_REPORT) -verbose 1
}

# antennas, which the kit does not rule, so the check finds nothing here
check_antennas -report_file $::env(ANTENNA_REPORT)

# fill every gap in the rows, and tie the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source [file join [file dirname [info script]] supply_check.tcl]

source [file join [file dirname [info script]] save.tcl]

