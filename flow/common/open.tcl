read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# timing corners
# with CORNERS set, each corner reads its cells from LIB_FILES_<corner>, and the macros' typical view serves every
# corner
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIB_FILES)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# behind the clock tree the port budgets count from the tree's mean arrival, which the constraints look up
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(RC_TCL)
if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
