read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

read_sdc $::env(SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
