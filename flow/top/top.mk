TOP = build/pfp_top
TOP_RTL ?= rtl/common/pfp_pkg.sv $(filter-out rtl/common/pfp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv))
TOP_SDC_DIR ?= constraints
TOP_SDC ?= $(TOP_SDC_DIR)/pfp_top.func.sdc

# slice views
# the top sees the routed slice through its abstract, its timing model at the slow corner and, from the clock tree
# on, at the fast corner too, all written by the slice's flow
SLICE_LEF = $(SLICE_VIEWS_FINAL).lef
SLICE_LIB = $(SLICE_VIEWS_FINAL)_ss.lib
SLICE_FAST_LIB = $(SLICE_VIEWS_FINAL)_ff.lib

.PHONY: slice-views
slice-views: views-slice

TOP_ENV = DESIGN=pfp_top SDC=$(TOP_SDC) DONT_USE="$(TOP_DONT_USE)" REPORTS=$(TOP)/reports \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(TOP_SIGNAL_LAYER) $(KIT_ENV) \
  LEF_FILES="$(CELL_LEFS) $(SLICE_LEF)" MACRO_LIB_FILES=$(SLICE_LIB) RC_TCL=flow/top/rc.tcl \
  PLATFORM_RC_TCL=$(PLATFORM_DIR)/setRC.tcl
TOP_SIGNAL_LAYER = M7
TOP_OPEN = flow/common/open.tcl flow/common/save.tcl flow/top/rc.tcl $(TOP_SDC)

# synthesis
# the slice is a hardened block, known by its views alone
TOP_DONT_USE = $(SLICE_DONT_USE)
TOP_SYNTH_ENV = $(TOP_ENV) THREADS=$(THREADS) RTL_FILES="$(TOP_RTL)" BLACKBOXES= SDC_DIR=/opt/signoff \
  SYNTH_NETLIST=$(TOP)/synth/pfp_top.v SYNTH_STAGES=$(TOP)/synth/stages SYNTH_REPORTS=$(TOP)/synth/reports

# floorplan
# the die is the outline fixed at RTL freeze, which flow/top/outline.tcl must find again from the slice's size. The
# north strip is 21.8 um high, the most that the aspect ratio of 5 within 0.5 allows. The port units, the bus stages and the repeaters of the buses take about
# 4,000 um2 there, which a 10 um strip cannot hold near the port groups, and the buses that cross the slices need the
# strip's horizontal tracks beside M6: with a 14 um strip the global route overflowed by some thousand tracks around
# the port groups.
TOP_DIE_AREA = 0 0 613.980 135.540
TOP_OUTLINE_ENV = SLICE_COUNT=8 WEST_COLUMN=20 CHANNEL=12 EAST_MARGIN=4 SOUTH_STRIP=5 NORTH_STRIP=21.8
TOP_MACRO_HALO = 1
TOP_PORT_GROUP_SLICES = 2 3 4 5
TOP_FLOORPLAN_ENV = NETLIST=$(TOP)/synth/pfp_top.v OUTPUT=$(TOP)/floorplan/pfp_top LEVEL_FLOORPLAN_TCL=flow/top/floorplan.tcl \
  $(TOP_OUTLINE_ENV) MACRO_HALO=$(TOP_MACRO_HALO) MACRO_ROWS_HALO=$(TOP_MACRO_HALO) \
  PIN_LAYER_VERTICAL=M5 PIN_LAYER_HORIZONTAL=M4 PIN_EDGE_MARGIN=3 PORT_GROUP_SLICES="$(TOP_PORT_GROUP_SLICES)" ACK_PIN_SPAN=20 \
  TAP_CELL=TAPCELL_ASAP7_75t_R TAP_DISTANCE=25 DONT_TOUCH_CELLS="u_*_clock_mux.* * u_*_reset_sync.u_* *"

# power grid
# each strap is width, spacing, pitch and offset in microns. The M6 rows over the slices stand at the committed
# supply crossings, 10.752 um (168 M6 tracks) apart, with a row at both ends of every slice strap; the strips keep
# rows of their own, on M6 tracks like those over the slices (doc/plan.rst, section Supply crossings).
TOP_CROSSINGS = signoff/pfp_slice.crossings.toml
TOP_PDN_ENV = INPUT_DB=$(TOP)/floorplan/pfp_top.odb OUTPUT=$(TOP)/pdn/pfp_top LEVEL_GRID_TCL=flow/top/grid.tcl \
  PDN_PIN_LAYER=M9 MACRO_HALO=$(TOP_MACRO_HALO) PDN_CROSSINGS=$(TOP_CROSSINGS) \
  PDN_STRAPS_M5="0.12 0.072 5.4 0.3" PDN_M6_ROW="0.288 0.096" PDN_M6_STRIP_ROWS="1.488 120.336 131.088" \
  PDN_STRAPS_M7="0.544 0.128 10.8 2.0" \
  PDN_STRAPS_M8="1.6 1.0 21.6 4.0" PDN_STRAPS_M9="1.6 1.0 21.6 6.0" \
  PDN_CUT_PITCH_M6_M7="0.34 0.08" PDN_CUT_PITCH_M8_M9=0.114

# scan flop swap
# the reset synchronizers' flops have an asynchronous reset and no scan twin, so they stay as they are
TOP_SCAN_ENV = INPUT_DB=$(TOP)/pdn/pfp_top.odb OUTPUT=$(TOP)/scan/pfp_top SCAN_ENABLE_PORT=scan_en SCAN_EXCLUDE=

# fences
# each unit's registers are placed in a fence of their own and fixed there. At the density of the later placement
# they piled up against the outer edges of the port fences, towards the columns that they feed, to 70% and more, and
# detailed routing left about 1,800 violations there; at 0.4 they spread over their fence.
TOP_FENCE_DENSITY = 0.4
TOP_FENCES_ENV = INPUT_DB=$(TOP)/scan/pfp_top.odb OUTPUT=$(TOP)/fences/pfp_top MACRO_HALO=$(TOP_MACRO_HALO) \
  PLACE_DENSITY=$(TOP_FENCE_DENSITY) \
  NORTH_FENCE_DEPTH=4 SOUTH_FENCE_DEPTH=2.7 ACK_FENCE_WIDTH=40 PORT_GROUP_SLICES="$(TOP_PORT_GROUP_SLICES)" \
  NORTH_STRIP_UNITS="u_request_stage u_return_stage" SOUTH_STRIP_UNITS=u_south_stage \
  PORT_UNITS="u_ingress u_grant_arbiter u_cpl_arbiter" ACK_PIN_UNITS="ack_valid_q ack_tag_q" \
  WEST_COLUMN_UNITS="u_apb_bridge u_registers u_mbist_controller u_core_clock_mux u_apb_clock_mux u_core_reset_sync u_apb_reset_sync \
  u_apb_core_reset_sync u_core_apb_reset_sync core_rst_n"

# global placement and scan stitching
# a chain may not end on a synchronizer's first stage, whose output is not settled. The top's four chains each take
# a quarter of the flops by height and run east and back as loops, so that their ends meet their ports on the west
# edge. The APB flops in a chain follow its first flop, with a lockup latch at each change of clock.
TOP_PLACE_ENV = INPUT_DB=$(TOP)/fences/pfp_top.odb OUTPUT=$(TOP)/place/pfp_top PLACE_DENSITY=0.62 \
  SCAN_IN_PORTS="scan_in[32] scan_in[33] scan_in[34] scan_in[35]" \
  SCAN_OUT_PORTS="scan_out[32] scan_out[33] scan_out[34] scan_out[35]" \
  SCAN_BAND_HEIGHT=5.4 SCAN_AVOID_LAST=*.first_q* SCAN_OUT_BUFFER=BUFx2_ASAP7_75t_R TIE_CELLS=TIE* \
  SCAN_ORDER=loop SCAN_CLOCK_ROOTS="u_core_clock_mux.u_mux u_apb_clock_mux.u_mux" SCAN_LOCKUP_CELL=DLLx1_ASAP7_75t_R \
  TAP_CELL=TAPCELL_ASAP7_75t_R

# spare cells, with the slice's group over the strips, channels and west column at twice its pitch. At the
# slice's pitch the top took 322 groups, 4,500 cells, and its spare flops in the channels drew the tap trees down
# them: at global route the registers' clock came 95 ps later and setup started 154 ps short (runs/spare_cells.rst)
TOP_SPARE_ENV = $(SPARE_ENV) SPARE_PITCH=20 SPARE_CLOCK_DRIVER=u_core_clock_mux.u_mux SPARE_MACRO_CLEARANCE=$(TOP_MACRO_HALO) \
  SPARE_PLAN=$(TOP)/place/spares.csv

# timing report at the slow corner
TOP_REPORT_ENV = INPUT_DB=$(TOP)/place/pfp_top.odb REPORT_NAME=placed REPORT_PATHS=20

.PHONY: synth-top floorplan-top pdn-top scan-top place-top clean-top

synth-top: $(TOP)/synth/pfp_top.v
floorplan-top: $(TOP)/floorplan/pfp_top.odb
pdn-top: $(TOP)/pdn/pfp_top.odb
scan-top: $(TOP)/scan/pfp_top.odb
place-top: $(TOP)/reports/placed.summary.txt $(TOP)/pictures/placed.png $(TOP)/reports/floorplan_targets.txt

$(TOP)/synth/inputs.sha: $(SLICE_LIB) $(SLICE_LEF) FORCE
	$(call content_stamp,$(TOP_RTL) $(SLICE_LIB) $(SLICE_LEF) tools/synth.tcl $(TOP_SDC),$(TOP_SYNTH_ENV) $(TOOL_VERSIONS))

$(TOP)/synth/pfp_top.v: $(TOP)/synth/inputs.sha
	rm -rf $(TOP)/synth/stages $(TOP)/synth/reports
	@echo "$@"
	@$(TOP_SYNTH_ENV) $(call synthesize,$(TOP)/synth/synth.log)
	$(call check_synthesis_log,$(TOP)/synth/synth.log)
	python3 flow/common/netlist_summary.py $@ > $(TOP)/synth/reports/summary.txt
	cat $(TOP)/synth/reports/summary.txt

$(TOP)/floorplan/inputs.sha: $(TOP)/synth/pfp_top.v FORCE
	$(call content_stamp,$< $(SLICE_LEF) $(TOP_OPEN) flow/common/floorplan.tcl flow/top/outline.tcl flow/top/floorplan.tcl,\
	  $(TOP_ENV) $(TOP_FLOORPLAN_ENV) $(TOP_DIE_AREA) $(TOOL_VERSIONS))

$(TOP)/floorplan/pfp_top.odb: $(TOP)/floorplan/inputs.sha
	@echo "$@"
	@row=$$(env $(TOP_OUTLINE_ENV) tclsh flow/top/outline.tcl $(SLICE_LEF)); if [ "$$row" != "$(TOP_DIE_AREA)" ]; then \
	  echo "the slice row needs a die of $$row, not the frozen $(TOP_DIE_AREA)"; exit 1; fi
	@$(TOP_ENV) $(TOP_FLOORPLAN_ENV) DIE_AREA="$(TOP_DIE_AREA)" \
	  $(call lay_out,flow/common/floorplan.tcl,$(TOP)/floorplan/floorplan.log)
	$(call check_constraints_log,$(TOP)/floorplan/floorplan.log)

$(TOP)/pdn/inputs.sha: $(TOP)/floorplan/pfp_top.odb FORCE
	$(call content_stamp,$< $(TOP_OPEN) flow/common/pdn.tcl flow/common/supply_check.tcl flow/top/grid.tcl \
	  flow/common/supply_crossings.py $(TOP_CROSSINGS),\
	  $(TOP_ENV) $(TOP_PDN_ENV) $(TOOL_VERSIONS))

$(TOP)/pdn/pfp_top.odb: $(TOP)/pdn/inputs.sha
	@echo "$@"
	@$(TOP_ENV) $(TOP_PDN_ENV) $(call lay_out,flow/common/pdn.tcl,$(TOP)/pdn/pdn.log)

$(TOP)/scan/inputs.sha: $(TOP)/pdn/pfp_top.odb FORCE
	$(call content_stamp,$< $(TOP_OPEN) flow/common/scan_swap.tcl,\
	  $(TOP_ENV) $(TOP_SCAN_ENV) $(TOOL_VERSIONS))

$(TOP)/scan/pfp_top.odb: $(TOP)/scan/inputs.sha
	@echo "$@"
	@$(TOP_ENV) $(TOP_SCAN_ENV) $(call lay_out,flow/common/scan_swap.tcl,$(TOP)/scan/scan.log)

$(TOP)/fences/inputs.sha: $(TOP)/scan/pfp_top.odb FORCE
	$(call content_stamp,$< $(TOP_OPEN) flow/top/fences.tcl,\
	  $(TOP_ENV) $(TOP_FENCES_ENV) $(TOOL_VERSIONS))

$(TOP)/fences/pfp_top.odb: $(TOP)/fences/inputs.sha
	@echo "$@"
	@$(TOP_ENV) $(TOP_FENCES_ENV) $(call lay_out,flow/top/fences.tcl,$(TOP)/fences/fences.log)
	cat $(TOP)/reports/fences.txt

$(TOP)/place/inputs.sha: $(TOP)/fences/pfp_top.odb FORCE
	$(call content_stamp,$< $(TOP_OPEN) flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/supply_check.tcl \
	  flow/common/spare_cells.tcl,$(TOP_ENV) $(TOP_PLACE_ENV) $(TOP_SPARE_ENV) $(TOOL_VERSIONS))

$(TOP)/place/pfp_top.odb: $(TOP)/place/inputs.sha
	@echo "$@"
	@$(TOP_ENV) $(TOP_PLACE_ENV) $(TOP_SPARE_ENV) $(call lay_out,flow/common/place.tcl,$(TOP)/place/place.log)
	cat $(TOP)/reports/scan_chains.txt

$(TOP)/reports/inputs.sha: $(TOP)/place/pfp_top.odb FORCE
	$(call content_stamp,$< $(TOP_OPEN) flow/common/report.tcl flow/top/report.tcl,\
	  $(TOP_ENV) $(TOP_REPORT_ENV) $(TOOL_VERSIONS))

$(TOP)/reports/placed.summary.txt: $(TOP)/reports/inputs.sha
	@echo "$@"
	@$(TOP_ENV) $(TOP_REPORT_ENV) $(call lay_out,flow/top/report.tcl,$(TOP)/reports/placed.log)
	$(call check_constraints_log,$(TOP)/reports/placed.log)
	@if grep -q . $(TOP)/reports/placed.setup_check.txt; then cat $(TOP)/reports/placed.setup_check.txt; exit 1; fi
	cat $@

$(TOP)/pictures/placed.png: $(TOP)/place/pfp_top.odb flow/common/picture.tcl
	mkdir -p $(@D)
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF)" DEF=$(TOP)/place/pfp_top.def PICTURE=$@ \
	  $(call draw,flow/common/picture.tcl,$(TOP)/pictures/placed.log)

clean-top:
	rm -rf $(TOP)/synth $(TOP)/floorplan $(TOP)/pdn $(TOP)/scan $(TOP)/fences $(TOP)/place $(TOP)/cts $(TOP)/eco \
	  $(TOP)/grt $(TOP)/route $(TOP)/final $(TOP)/reports $(TOP)/pictures $(TOP)/flat_timing

# floorplan and scan targets of the placed top, with the supply crossings: every M5 strap of every slice (from the
# slice's final DEF) has a via to the top's M6 within 0.5 um of each end, and the strips keep M6 rows of their own
TOP_TARGETS = python3 checks/floorplan_targets/check.py --level top --lef $(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF) \
  --halo $(TOP_MACRO_HALO) --max-routing-layer M7 --floorplan $(TOP)/floorplan/pfp_top.def \
  --slice-def $(SLICE)/final/pfp_slice.def --strap-end-distance 0.5

$(TOP)/reports/floorplan_targets.txt: $(TOP)/place/pfp_top.odb checks/floorplan_targets/check.py $(SLICE)/final/pfp_slice.def
	@$(TOP_TARGETS) --placed $(TOP)/place/pfp_top.def > $@ || { cat $@; exit 1; }
	@cat $@

# the check must fail on a placed top whose lowest VDD row over the slices lands no via and whose south strip lost
# its M6 rows, and on one with a scan pin on the north edge
.PHONY: floorplan-targets-top-selftest
floorplan-targets-top-selftest: $(TOP)/place/pfp_top.odb checks/floorplan_targets/break_grid.py
	python3 checks/floorplan_targets/break_grid.py $(TOP)/place/pfp_top.def $(TOP)/reports/broken_grid.def 5.13
	if $(TOP_TARGETS) --placed $(TOP)/reports/broken_grid.def > $(TOP)/reports/broken_grid.txt; then \
	  echo "the floorplan check passed a grid with a missing via row"; exit 1; fi
	grep -q "miss: u_slice_0 VDD strap at x .*: nearest via .* from its south end" $(TOP)/reports/broken_grid.txt
	grep -q "miss: the south strip keeps no M6 row of VDD" $(TOP)/reports/broken_grid.txt
	grep -q "miss: the south strip keeps no M6 row of VSS" $(TOP)/reports/broken_grid.txt
	@grep "misses$$" $(TOP)/reports/broken_grid.txt
	@echo "the floorplan check failed the broken grid, as it should"
	python3 checks/floorplan_targets/move_pin.py $(TOP)/place/pfp_top.def $(TOP)/reports/north_scan_pin.def "scan_in[0]"
	if $(TOP_TARGETS) --placed $(TOP)/reports/north_scan_pin.def > $(TOP)/reports/north_scan_pin.txt; then \
	  echo "the floorplan check passed a scan pin on the north edge"; exit 1; fi
	grep "miss: pin scan_in\[0\] is on the north edge, not the west" $(TOP)/reports/north_scan_pin.txt
	@echo "the floorplan check failed the scan pin on the north edge, as it should"

# back end
# from the clock tree on, each stage times the slow and the fast corner together, each with the slice's timing view
# of that corner, and estimates clock wires on M5
TOP_CORNER_ENV = CORNERS="SS FF" LIB_FILES_SS="$(SLOW_LIBS) $(SLICE_LIB)" LIB_FILES_FF="$(FAST_LIBS) $(SLICE_FAST_LIB)" \
  MACRO_LIB_FILES= CLOCK_WIRE_LAYER=M5 RCX_RULES=$(RCX_RULES) SLICE_TIMING_VIEW_SS=$(SLICE_LIB) \
  SLICE_TIMING_VIEW_FF=$(SLICE_FAST_LIB)
TOP_FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TOP_BACK_OPEN = $(TOP_OPEN) $(SLICE_LIB) $(SLICE_FAST_LIB)

# clock tree
# the trunk runs from the multiplexer in the west column to the middle of the north strip, with a repeater every
# 120 um. There it splits into a line tree to the slice pins and one to a tap over each slice, which with a run back
# west feeds the top's registers through the tree builder's leaves. Each delay buffer holds a tap back by about
# 31 ps at the slow corner. Repair behind the tree keeps 30 ps of setup in hand, which the buses lose on their
# routed wires, and hold is then repaired once more under the shift constraints. Hold repair pads only the ends
# that miss its 5 ps margin, here and at global route: padding every end near the margin put 3,343 buffers on bus
# and port stages that met hold, most by 10 ps or more. The input ports keep 30 ps more hold, since flat timing
# counts their budgets from the mean arrival over every register of the chip, which lies earlier than the top's
# own registers' mean; without it an ack input missed hold by 4.9 ps flat.
TOP_CTS_SETUP_MARGIN = 30
TOP_INPUT_HOLD_ENV = INPUT_HOLD_MARGIN=30 \
  INPUT_HOLD_PORTS="rp*_desc_valid rp*_desc_data* ack*_valid ack*_tag* scan_in*"
TOP_CTS_ENV = INPUT_DB=$(TOP)/place/pfp_top.odb OUTPUT=$(TOP)/cts/pfp_top $(TOP_CORNER_ENV) \
  CORE_CLOCK_MUX=u_core_clock_mux.u_mux APB_CLOCK_MUX=u_apb_clock_mux.u_mux APB_CLOCK_MUX_FUNCTIONAL_PIN=A1 \
  CORE_CLOCK=core_clk APB_CLOCK=apb_clk \
  CLOCK_TRUNK_BUFFER=BUFx16f_ASAP7_75t_R CLOCK_TRUNK_STEP=120 CLOCK_STRIP_OFFSET=6 CLOCK_PIN_OFFSET=1.5 \
  CLOCK_DELAY_BUFFER=BUFx4_ASAP7_75t_R CLOCK_DELAY_STEP=31 \
  CTS_BUFFERS="BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R" CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_R \
  CTS_CLUSTER_SIZE=24 CTS_MAX_SKEW=20 CTS_TOOL_OPTIONS=tools/cts_options.tcl SETUP_MARGIN=$(TOP_CTS_SETUP_MARGIN) HOLD_MARGIN=5 \
  REPAIR_TOOL_OPTIONS=tools/repair_options.tcl $(TOP_INPUT_HOLD_ENV) SCAN_CLOCK=scan_clk \
  SHIFT_SDC=$(TOP_SDC_DIR)/pfp_top.shift.sdc

# global route
# signals and clocks keep to M2 to M7, under the supply straps of M8 and M9. The upper layers carry the long buses
# over the slices and are held back by nothing, M2 and M3 keep 10% for the pins in the strips. The electrical
# repair on the routed wires is left out, because it buffers every bus anew by its routed length, over 20,000 cells
# that overflowed the strips, and the buses meet their slew limits as placed. Detailed routing waits for a route
# without overflow and slack within 20 ps of met.
TOP_GRT_ENV = INPUT_DB=$(TOP)/cts/pfp_top.odb OUTPUT=$(TOP)/grt/pfp_top $(TOP_CORNER_ENV) CLOCK_TREE_BUILT=1 \
  ROUTING_ADJUSTMENT="M2-M3 0.1 M4-M7 0" MIN_CLOCK_LAYER=M4 ROUTED_DESIGN_REPAIR=0 SETUP_MARGIN=0 HOLD_MARGIN=5 \
  REPAIR_TOOL_OPTIONS=tools/repair_options.tcl $(TOP_INPUT_HOLD_ENV) INPUT_HOLD_TCL=flow/top/input_hold.tcl \
  CORE_CLOCK=core_clk ROUTE_SLACK_FLOOR=-20 CONGESTION_REPORT=$(TOP)/reports/grt.congestion.rpt

# detailed route, antenna check and fill
TOP_ROUTE_ENV = INPUT_DB=$(TOP)/grt/pfp_top.odb OUTPUT=$(TOP)/route/pfp_top $(TOP_CORNER_ENV) CLOCK_TREE_BUILT=1 \
  FILL_CELLS="$(TOP_FILL_CELLS)" ROUTE_DRC_REPORT=$(TOP)/reports/route.drc.rpt \
  ANTENNA_REPORT=$(TOP)/reports/route.antenna.rpt

# ECO on the routed layout: the few nets whose routed wires break a slew or load limit get a stronger driver, or a
# buffer beside it, on the extracted wires, setup misses take larger or faster cells in place, hold misses take
# delay buffers, and only the nets of the changed cells are routed again. The electrical repair at global routing
# is left out (above), and a whole repair here, which also sharpens every edge into the slices, added 1,031 cells
# and left the router about 60 violations after an hour.
TOP_ECO_ENV = INPUT_DB=$(TOP)/route/pfp_top.odb OUTPUT=$(TOP)/eco/pfp_top $(TOP_CORNER_ENV) CLOCK_TREE_BUILT=1 \
  ECO_BUFFER=BUFx6f_ASAP7_75t_R ECO_GROWTH=2 ECO_REPEAT_DISTANCE=60 ECO_REPEATER=BUFx12f_ASAP7_75t_R \
  ECO_FREE_PORTS="test_mode scan_en" ECO_SPEF=$(TOP)/route/pfp_top.spef ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=3 \
  REPAIR_TOOL_OPTIONS=tools/repair_options.tcl \
  FILL_CELLS="$(TOP_FILL_CELLS)" ROUTE_DRC_REPORT=$(TOP)/reports/eco.drc.rpt

# final layout, netlist and parasitics, which sign-off and the flat timing read
TOP_FINAL_ENV = INPUT_DB=$(TOP)/eco/pfp_top.odb OUTPUT=$(TOP)/final/pfp_top $(TOP_CORNER_ENV) CLOCK_TREE_BUILT=1 \
  TAP_CELL=TAPCELL_ASAP7_75t_R FILL_CELLS="$(TOP_FILL_CELLS)"

# GDS from the final DEF, the kit's cell layouts and the slice's own GDS, which brings its routing and cells. The
# reader looks for a relative LEF path beside the DEF, so the abstract's copy goes by its full path.
TOP_GDS_ARGS = -rd def_file=$(TOP)/final/pfp_top.def -rd gds_out=$(TOP)/final/pfp_top.gds \
  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(abspath $(SLICE_LEF))" \
  -rd cell_gds_files="$(KIT_GDS)" -rd block_gds_files=$(SLICE)/final/pfp_slice.gds -rd empty_cells="fakeregfile_*"

.PHONY: cts-top grt-top route-top
cts-top: $(TOP)/cts/pfp_top.odb
grt-top: $(TOP)/grt/pfp_top.odb
route-top: $(TOP)/final/pfp_top.gds $(TOP)/pictures/routed.png \
  $(foreach stage,place cts grt route,$(TOP)/reports/$(stage).summary.txt)

$(TOP)/cts/inputs.sha: $(TOP)/place/pfp_top.odb $(SLICE_LIB) $(SLICE_FAST_LIB) FORCE
	$(call content_stamp,$< $(TOP_BACK_OPEN) $(TOP_SDC_DIR)/pfp_top.shift.sdc flow/top/clock_tree.tcl \
	  flow/top/clock_timing.tcl flow/top/input_hold.tcl tools/cts_options.tcl tools/repair_options.tcl,$(TOP_ENV) $(TOP_CTS_ENV) $(TOOL_VERSIONS))

$(TOP)/cts/pfp_top.odb: $(TOP)/cts/inputs.sha
	@echo "$@"
	@$(TOP_ENV) $(TOP_CTS_ENV) $(call lay_out,flow/top/clock_tree.tcl,$(TOP)/cts/cts.log)
	@$(call check_constraints_log,$(TOP)/cts/cts.log)
	@grep -E '^(tap|slice registers|APB registers|worst)' $(TOP)/cts/cts.log

$(TOP)/grt/inputs.sha: $(TOP)/cts/pfp_top.odb $(SLICE_LIB) $(SLICE_FAST_LIB) FORCE
	$(call content_stamp,$< $(TOP_BACK_OPEN) flow/common/global_route.tcl flow/top/input_hold.tcl tools/repair_options.tcl,$(TOP_ENV) $(TOP_GRT_ENV) $(TOOL_VERSIONS))

$(TOP)/grt/pfp_top.odb: $(TOP)/grt/inputs.sha
	@echo "$@"
	@$(TOP_ENV) $(TOP_GRT_ENV) $(call lay_out,flow/common/global_route.tcl,$(TOP)/grt/grt.log)
	@grep -E '^worst' $(TOP)/grt/grt.log

$(TOP)/route/inputs.sha: $(TOP)/grt/pfp_top.odb $(SLICE_LIB) $(SLICE_FAST_LIB) FORCE
	$(call content_stamp,$< $(TOP_BACK_OPEN) flow/common/detail_route.tcl flow/common/supply_check.tcl,\
	  $(TOP_ENV) $(TOP_ROUTE_ENV) $(TOOL_VERSIONS))

$(TOP)/route/pfp_top.odb: $(TOP)/route/inputs.sha
	@echo "$@"
	@$(TOP_ENV) $(TOP_ROUTE_ENV) $(call lay_out,flow/common/detail_route.tcl,$(TOP)/route/route.log)
	@if grep -q '^violation type' $(TOP)/reports/route.drc.rpt; then \
	  echo "$$(grep -c '^violation type' $(TOP)/reports/route.drc.rpt) router DRC violations"; rm $@; exit 1; fi

$(TOP)/route/pfp_top.spef: $(TOP)/route/pfp_top.odb flow/common/extract.tcl
	@echo "$@"
	@$(call extract,$(TOP)/route/pfp_top.def,$(CELL_LEFS) $(SLICE_LEF),$@,$(TOP)/route/extract.log)

$(TOP)/eco/inputs.sha: $(TOP)/route/pfp_top.odb $(TOP)/route/pfp_top.spef $(SLICE_LIB) $(SLICE_FAST_LIB) FORCE
	$(call content_stamp,$< $(TOP)/route/pfp_top.spef $(TOP_BACK_OPEN) flow/top/eco.tcl flow/common/supply_check.tcl \
	  tools/repair_options.tcl,\
	  $(TOP_ENV) $(TOP_ECO_ENV) $(TOOL_VERSIONS))

$(TOP)/eco/pfp_top.odb: $(TOP)/eco/inputs.sha
	@echo "$@"
	@$(TOP_ENV) $(TOP_ECO_ENV) $(call lay_out,flow/top/eco.tcl,$(TOP)/eco/eco.log)
	@grep -E '^eco:' $(TOP)/eco/eco.log
	@if grep -q '^violation type' $(TOP)/reports/eco.drc.rpt; then \
	  echo "$$(grep -c '^violation type' $(TOP)/reports/eco.drc.rpt) router DRC violations after the ECO"; rm $@; exit 1; fi

$(TOP)/final/inputs.sha: $(TOP)/eco/pfp_top.odb $(SLICE_LIB) $(SLICE_FAST_LIB) FORCE
	$(call content_stamp,$< $(TOP_BACK_OPEN) flow/top/final.tcl,$(TOP_ENV) $(TOP_FINAL_ENV) $(TOOL_VERSIONS))

$(TOP)/final/pfp_top.odb: $(TOP)/final/inputs.sha
	@echo "$@"
	@$(TOP_ENV) $(TOP_FINAL_ENV) $(call lay_out,flow/top/final.tcl,$(TOP)/final/final.log)

# parasitics of the final layout, which the stage reports, the views and flat timing read
$(TOP)/final/pfp_top.spef: $(TOP)/final/pfp_top.odb flow/common/extract.tcl
	@echo "$@"
	@$(call extract,$(TOP)/final/pfp_top.def,$(CELL_LEFS) $(SLICE_LEF),$@,$(TOP)/final/extract.log)

$(TOP)/final/pfp_top.gds: $(TOP)/final/pfp_top.odb $(SLICE)/final/pfp_slice.gds flow/common/gds_merge.py
	@echo "$@"
	@$(call merge_gds,flow/common/gds_merge.py,$(TOP_GDS_ARGS),$(TOP)/final/gds.log)
	@cat $(TOP)/final/gds.log

$(TOP)/pictures/routed.png: $(TOP)/final/pfp_top.odb flow/common/picture.tcl
	@mkdir -p $(@D)
	@LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF)" DEF=$(TOP)/final/pfp_top.def PICTURE=$@ \
	  $(call draw,flow/common/picture.tcl,$(TOP)/pictures/routed.log)

# reports of each stage in each mode, at the slow and the fast corner
TOP_MODES = func memtest shift
top_stage_db = $(TOP)/$(if $(filter route,$(1)),final,$(1))/pfp_top.odb
TOP_REPORT_STAGE_ENV_place = PARASITICS=placement
TOP_REPORT_STAGE_ENV_cts = PARASITICS=placement CLOCK_TREE_BUILT=1
TOP_REPORT_STAGE_ENV_grt = PARASITICS=global_routing CLOCK_TREE_BUILT=1
TOP_REPORT_STAGE_SPEF_route = $(TOP)/final/pfp_top.spef
TOP_REPORT_STAGE_ENV_route = PARASITICS=extracted SPEF=$(TOP_REPORT_STAGE_SPEF_route) CLOCK_TREE_BUILT=1

define top_stage_report
$(TOP)/reports/$(1).$(2).txt: $(call top_stage_db,$(1)) $(TOP_REPORT_STAGE_SPEF_$(1)) flow/common/stage_report.tcl \
  flow/top/stage_report.tcl \
  flow/top/clock_timing.tcl $(TOP_BACK_OPEN) $(TOP_SDC_DIR)/pfp_top.$(2).sdc
	@$$(TOP_ENV) $$(TOP_CORNER_ENV) $$(TOP_REPORT_STAGE_ENV_$(1)) INPUT_DB=$$< SDC=$(TOP_SDC_DIR)/pfp_top.$(2).sdc \
	  STAGE=$(1) MODE=$(2) REPORT_NAME=$(1).$(2) $$(call lay_out,flow/top/stage_report.tcl,$(TOP)/reports/$(1).$(2).log)
	@$$(call check_constraints_log,$(TOP)/reports/$(1).$(2).log)
endef
$(foreach stage,place cts grt route,$(foreach mode,$(TOP_MODES),$(eval $(call top_stage_report,$(stage),$(mode)))))

$(TOP)/reports/%.summary.txt: $(foreach mode,$(TOP_MODES),$(TOP)/reports/%.$(mode).txt) flow/common/stage_table.py
	@python3 flow/common/stage_table.py --reports $(TOP)/reports --stage $* --modes $(TOP_MODES) > $@
	@if [ -f $(TOP)/reports/$*.func.slices.txt ]; then echo; cat $(TOP)/reports/$*.func.slices.txt; fi >> $@
	@cat $@

# views of the top
# each corner's timing model comes from a session of its own, with the slice's timing view of that corner. The
# supply pins are the M9 straps, and the obstructions are cut back to the outline as the slice's are.
TOP_VIEWS = build/views/pfp_top
TOP_VIEW_CORNERS = ss tt ff
TOP_VIEW_LIBS_ss = $(SLOW_LIBS)
TOP_VIEW_LIBS_tt = $(TYPICAL_LIBS)
TOP_VIEW_LIBS_ff = $(FAST_LIBS)

.PHONY: views-top
views-top: $(TOP_VIEWS)/pfp_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/pfp_top_$(corner).lib)

$(TOP_VIEWS)/pfp_top.lef: $(TOP)/final/pfp_top.odb flow/common/abstract.tcl flow/common/clip_abstract.py $(TOP_OPEN)
	@echo "$@"
	@mkdir -p $(@D) $(TOP)/views
	@$(TOP_ENV) INPUT_DB=$< CLOCK_TREE_BUILT=1 VIEW_LEF=$(TOP)/views/pfp_top.unclipped.lef SUPPLY_PIN_LAYER=M9 \
	  $(call lay_out,flow/common/abstract.tcl,$(TOP)/views/pfp_top.lef.log)
	@python3 flow/common/clip_abstract.py $(TOP)/views/pfp_top.unclipped.lef $@

$(TOP)/views/pfp_top.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

define top_timing_view
$(TOP_VIEWS)/pfp_top_$(1).lib $(TOP_VIEWS)/pfp_top_$(1).spef &: $(TOP)/final/pfp_top.odb $(TOP)/final/pfp_top.spef \
  $(TOP)/views/pfp_top.sdc \
  $(SLICE_VIEWS_FINAL)_$(1).lib flow/common/timing_view.tcl $(TOP_OPEN)
	@echo "$(TOP_VIEWS)/pfp_top_$(1).lib"
	@mkdir -p $(TOP_VIEWS)
	@$$(TOP_ENV) LIB_FILES="$$(TOP_VIEW_LIBS_$(1)) $(SLICE_VIEWS_FINAL)_$(1).lib" MACRO_LIB_FILES= INPUT_DB=$$< \
	  SDC=$(TOP)/views/pfp_top.sdc CLOCK_TREE_BUILT=1 FINAL_SPEF=$(TOP)/final/pfp_top.spef \
	  VIEW_SPEF=$(TOP_VIEWS)/pfp_top_$(1).spef \
	  VIEW_LIB=$(TOP_VIEWS)/pfp_top_$(1).lib VIEW_LIBRARY=pfp_top_$(1) \
	  $$(call lay_out,flow/common/timing_view.tcl,$(TOP)/views/pfp_top_$(1).log)
	@$$(call check_constraints_log,$(TOP)/views/pfp_top_$(1).log)
endef
$(foreach corner,$(TOP_VIEW_CORNERS),$(eval $(call top_timing_view,$(corner))))

# flat timing across the levels
-include checks/flat_timing/flat_timing.mk
