source [file join [file dirname [info script]] open.tcl]

# every macro input is driven straight by the cell that the floorplan fixed beside it, or tied
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach driver [$net getITerms] {
      set cell [$driver getInst]
      if {[$driver isOutputSignal] && ![$cell isDoNotTouch] && ![string match $::env(TIE_CELLS) [[$cell getMaster] getName]]} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is driven by [$cell getName], not by its collar"
      }
    }
  }
}

# the routed and filled layout, and its netlist without fill and taps
source [file join [file dirname [info script]] save.tcl]
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(OUTPUT).v
