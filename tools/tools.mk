SYNTH = gatesyn
LAYOUT = laypnr -no_splash -exit -threads $(THREADS)
SIMULATOR = poppy
EQUIVALENCE = eqcheck
PICTURE = openroad -no_splash -exit
GDS_MERGE = klayout -zz

TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; poppy --version; eqcheck --version)

# $(call synthesize,LOG): runs the synthesis script with the settings in the environment
synthesize = $(SYNTH) tools/synth.tcl > $(1) 2>&1

# $(call lay_out,SCRIPT,LOG): runs one layout stage with the settings in the environment
lay_out = $(LAYOUT) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(call draw,SCRIPT,LOG): the picture of a layout, by the open tool
draw = QT_QPA_PLATFORM=offscreen $(PICTURE) $(1) > $(2) 2>&1

# $(call merge_gds,SCRIPT,ARGUMENTS,LOG): the GDS of a layout with its cells' layouts, by the open tool
merge_gds = $(GDS_MERGE) -r $(1) $(2) > $(3) 2>&1 || { tail -5 $(3); exit 1; }

# $(call check_constraints_log,LOG): fails where a constraint named nothing or the timer refused a line
check_constraints_log = ! grep -E '^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|does nothing|unknown|ignored|not allowed)' $(1)

# $(call check_synthesis_log,LOG): fails where synthesis dropped a constraint
check_synthesis_log = ! grep -E 'SDC-002\] [^ ]*\.sdc:' $(1)

# $(call prove,LOG): proves the netlist of the environment equal to its RTL
prove = bash tools/equivalence.sh 2> $(1)

# $(call simulate,FILE_LIST,TOP,LOG): runs a bench in four states from the files of a list
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --threads $(THREADS) --build-threads $(THREADS) > $(3) 2>&1

# $(call synthesis_estimate,LOG): the cells and the slack that synthesis estimates for the layout
synthesis_estimate = sed -n 's/^Note: \[FLOW-040\] /estimate: /p' $(1)

# the simulator in four states, for the bench's four-state runs and the reset check
FOUR_STATE_SIM = $(SIMULATOR) sim --threads 2
