SLICE = build/pfp_slice
SLICE_RTL ?= rtl/common/pfp_pkg.sv $(filter-out rtl/common/pfp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/slice/*.sv))

SLICE_ENV = DESIGN=pfp_slice SDC=constraints/pfp_slice.func.sdc DONT_USE="$(SLICE_DONT_USE)" REPORTS=$(SLICE)/reports \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(SLICE_TOP_LAYER) $(KIT_ENV)
SLICE_TOP_LAYER = M5

# flops come in one threshold, RVT, that of the clock buffers; DFFHQx4 and DFFLQx4 have no scan twin
SLICE_DONT_USE = *DFFHQx4_* *DFFLQx4_* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL DHL* DLL*

# synthesis, which leaves scan flops to the layout
SLICE_SYNTH_ENV = $(SLICE_ENV) DONT_USE="$(SLICE_DONT_USE) SDF*" RTL_FILES="$(SLICE_RTL)" BLACKBOXES= SDC_DIR=/opt/signoff \
  SYNTH_NETLIST=$(SLICE)/synth/pfp_slice.v SYNTH_STAGES=$(SLICE)/synth/stages SYNTH_REPORTS=$(SLICE)/synth/reports

# floorplan
# the die is the outline fixed at RTL freeze, 1,175 sites by 402 rows
SLICE_DIE_AREA = 0 0 63.450 108.540
SLICE_MACRO_HALO = 2
SLICE_FLOORPLAN_ENV = NETLIST=$(SLICE)/synth/pfp_slice.v OUTPUT=$(SLICE)/floorplan/pfp_slice \
  LEVEL_FLOORPLAN_TCL=flow/slice/floorplan.tcl DIE_AREA="$(SLICE_DIE_AREA)" \
  MACRO_HALO=$(SLICE_MACRO_HALO) MACRO_ROWS_HALO=2 MACRO_Y_PITCH=0.048 PIN_LAYER_VERTICAL=M5 PIN_CORNER_MARGIN=2 ACK_PIN_SPAN=10 \
  TAP_CELL=TAPCELL_ASAP7_75t_R TAP_DISTANCE=25 DONT_TOUCH_CELLS="u_collar_*.u_leg AOI22* u_collar_*.u_pin INV*"

# power grid
# the M5 straps are 0.312 um wide: fed at the supply crossings, 0.12 um straps read 1.33% of drop at the tag table's
# macro against the slice's 1.0%, 0.312 um read 0.82% and 0.408 um 0.74%, which cost the slice's global route
# 79 gcell edges over capacity against 32 (runs/top_ir.rst, section Supply grid across the levels). The rails' via
# stacks to the straps stay two cuts wide (PDN_RAIL_VIA_COLUMNS)
SLICE_PDN_ENV = INPUT_DB=$(SLICE)/floorplan/pfp_slice.odb OUTPUT=$(SLICE)/pdn/pfp_slice LEVEL_GRID_TCL=flow/slice/grid.tcl \
  PDN_PIN_LAYER=M5 PDN_STRAP_WIDTH=0.312 PDN_STRAP_SPACING=0.072 PDN_STRAP_PITCH=5.4 PDN_STRAP_OFFSET=0.3 MACRO_HALO=$(SLICE_MACRO_HALO) \
  LEVEL_GRID_AFTER_TCL="flow/slice/strap_ends.tcl flow/slice/macro_pin_vias.tcl" PDN_STRAP_END_MARGIN=0.156 \
  PDN_RAIL_VIA_COLUMNS=2

# scan flop swap
SLICE_SCAN_ENV = INPUT_DB=$(SLICE)/pdn/pfp_slice.odb OUTPUT=$(SLICE)/scan/pfp_slice SCAN_ENABLE_PORT=scan_en SCAN_EXCLUDE=

# global placement and scan stitching
SLICE_PLACE_ENV = INPUT_DB=$(SLICE)/scan/pfp_slice.odb OUTPUT=$(SLICE)/place/pfp_slice PLACE_DENSITY=0.62 \
  SCAN_IN_PORTS="scan_in[0] scan_in[1] scan_in[2] scan_in[3]" SCAN_OUT_PORTS="scan_out[0] scan_out[1] scan_out[2] scan_out[3]" \
  SCAN_BAND_HEIGHT=5.4 SCAN_AVOID_LAST= SCAN_OUT_BUFFER=BUFx2_ASAP7_75t_R TIE_CELLS=TIE* TAP_CELL=TAPCELL_ASAP7_75t_R \
  PLACE_LEVEL_TCL=flow/slice/collar_feed.tcl COLLAR_LEG_PATTERN=u_collar_*.u_*_mux.g_bit*.u_leg COLLAR_LEG_INPUT=A1 \
  COLLAR_FEED_DISTANCE=0 COLLAR_FEED_CELL=BUFx3_ASAP7_75t_SL COLLAR_REPEATER_DISTANCE=15 COLLAR_REPEATER_CELL=BUFx4_ASAP7_75t_R \
  COLLAR_SELECT_FANOUT=8 COLLAR_SELECT_CELL=BUFx4_ASAP7_75t_R

# spare cells
# a group at every 10 um over the logic area keeps a detour to the nearest spare within about 15 um each way, some
# 20 ps at SS (doc/plan.rst, section Spare cells). The kit has no two-input multiplexer: AO22x1 with a spare
# inverter on its select serves as one
SPARE_CELLS = INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
  NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R \
  AO22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
SPARE_ENV = SPARE_CELLS="$(SPARE_CELLS)" SPARE_TIE_CELL=TIELOx1_ASAP7_75t_R SPARE_CLOCK_PIN=CLK SPARE_FLOP_REACH=10
SLICE_SPARE_ENV = $(SPARE_ENV) SPARE_PITCH=10 SPARE_CLOCK_NET=clk SPARE_MACRO_CLEARANCE=$(SLICE_MACRO_HALO) \
  SPARE_PLAN=$(SLICE)/place/spares.csv

# timing report at the slow corner
SLICE_REPORT_ENV = INPUT_DB=$(SLICE)/place/pfp_slice.odb REPORT_NAME=placed REPORT_PATHS=20

.PHONY: synth-slice floorplan-slice pdn-slice scan-slice place-slice

synth-slice: $(SLICE)/synth/pfp_slice.v
floorplan-slice: $(SLICE)/floorplan/pfp_slice.odb
pdn-slice: $(SLICE)/pdn/pfp_slice.odb
scan-slice: $(SLICE)/scan/pfp_slice.odb
place-slice: $(SLICE)/reports/placed.summary.txt $(SLICE)/pictures/placed.png $(SLICE)/reports/floorplan_targets.txt

# every layout stage opens the design alike, with the functional constraints
SLICE_OPEN = flow/common/open.tcl flow/common/save.tcl constraints/pfp_slice.func.sdc

$(SLICE)/synth/inputs.sha: FORCE
	$(call content_stamp,$(SLICE_RTL) tools/synth.tcl constraints/pfp_slice.func.sdc,$(SLICE_SYNTH_ENV) $(TOOL_VERSIONS))

$(SLICE)/synth/pfp_slice.v: $(SLICE)/synth/inputs.sha
	@echo "$@"
	@rm -rf $(SLICE)/synth/stages $(SLICE)/synth/reports
	@$(SLICE_SYNTH_ENV) THREADS=$(THREADS) $(call synthesize,$(SLICE)/synth/synth.log)
	@$(call check_synthesis_log,$(SLICE)/synth/synth.log)
	@python3 flow/common/netlist_summary.py $@ > $(SLICE)/synth/reports/summary.txt
	@$(call synthesis_estimate,$(SLICE)/synth/synth.log) >> $(SLICE)/synth/reports/summary.txt
	@cat $(SLICE)/synth/reports/summary.txt

$(SLICE)/floorplan/inputs.sha: $(SLICE)/synth/pfp_slice.v FORCE
	$(call content_stamp,$< $(SLICE_OPEN) flow/common/floorplan.tcl flow/slice/floorplan.tcl,\
	  $(SLICE_ENV) $(SLICE_FLOORPLAN_ENV) $(TOOL_VERSIONS))

$(SLICE)/floorplan/pfp_slice.odb: $(SLICE)/floorplan/inputs.sha
	@echo "$@"
	@$(SLICE_ENV) $(SLICE_FLOORPLAN_ENV) $(call lay_out,flow/common/floorplan.tcl,$(SLICE)/floorplan/floorplan.log)
	@$(call check_constraints_log,$(SLICE)/floorplan/floorplan.log)

$(SLICE)/pdn/inputs.sha: $(SLICE)/floorplan/pfp_slice.odb FORCE
	$(call content_stamp,$< $(SLICE_OPEN) flow/common/pdn.tcl flow/common/supply_check.tcl flow/slice/grid.tcl flow/slice/strap_ends.tcl \
	  flow/slice/macro_pin_vias.tcl,\
	  $(SLICE_ENV) $(SLICE_PDN_ENV) $(TOOL_VERSIONS))

$(SLICE)/pdn/pfp_slice.odb: $(SLICE)/pdn/inputs.sha
	@echo "$@"
	@$(SLICE_ENV) $(SLICE_PDN_ENV) $(call lay_out,flow/common/pdn.tcl,$(SLICE)/pdn/pdn.log)

$(SLICE)/scan/inputs.sha: $(SLICE)/pdn/pfp_slice.odb FORCE
	$(call content_stamp,$< $(SLICE_OPEN) flow/common/scan_swap.tcl,$(SLICE_ENV) $(SLICE_SCAN_ENV) $(TOOL_VERSIONS))

$(SLICE)/scan/pfp_slice.odb: $(SLICE)/scan/inputs.sha
	@echo "$@"
	@$(SLICE_ENV) $(SLICE_SCAN_ENV) $(call lay_out,flow/common/scan_swap.tcl,$(SLICE)/scan/scan.log)

$(SLICE)/place/inputs.sha: $(SLICE)/scan/pfp_slice.odb FORCE
	$(call content_stamp,$< $(SLICE_OPEN) flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/supply_check.tcl \
	  flow/common/spare_cells.tcl flow/slice/collar_feed.tcl,$(SLICE_ENV) $(SLICE_PLACE_ENV) $(SLICE_SPARE_ENV) $(TOOL_VERSIONS))

$(SLICE)/place/pfp_slice.odb: $(SLICE)/place/inputs.sha
	@echo "$@"
	@$(SLICE_ENV) $(SLICE_PLACE_ENV) $(SLICE_SPARE_ENV) $(call lay_out,flow/common/place.tcl,$(SLICE)/place/place.log)

$(SLICE)/reports/inputs.sha: $(SLICE)/place/pfp_slice.odb FORCE
	$(call content_stamp,$< $(SLICE_OPEN) flow/common/report.tcl,$(SLICE_ENV) $(SLICE_REPORT_ENV) $(TOOL_VERSIONS))

$(SLICE)/reports/placed.summary.txt: $(SLICE)/reports/inputs.sha
	@echo "$@"
	@$(SLICE_ENV) $(SLICE_REPORT_ENV) $(call lay_out,flow/common/report.tcl,$(SLICE)/reports/placed.log)
	@$(call check_constraints_log,$(SLICE)/reports/placed.log)
	@if grep -q . $(SLICE)/reports/placed.setup_check.txt; then cat $(SLICE)/reports/placed.setup_check.txt; exit 1; fi
	@python3 flow/common/netlist_summary.py $(SLICE)/place/pfp_slice.v > $(SLICE)/reports/placed.cells.txt
	@cat $@ $(SLICE)/reports/placed.cells.txt

$(SLICE)/pictures/placed.png: $(SLICE)/place/pfp_slice.odb flow/common/picture.tcl
	@mkdir -p $(@D)
	@LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF=$(SLICE)/place/pfp_slice.def PICTURE=$@ \
	  $(call draw,flow/common/picture.tcl,$(SLICE)/pictures/placed.log)

SLICE_TARGETS = python3 checks/floorplan_targets/check.py --level slice --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
  --halo $(SLICE_MACRO_HALO) --max-routing-layer $(SLICE_TOP_LAYER) --floorplan $(SLICE)/floorplan/pfp_slice.def

$(SLICE)/reports/floorplan_targets.txt: $(SLICE)/place/pfp_slice.odb checks/floorplan_targets/check.py
	@$(SLICE_TARGETS) --placed $(SLICE)/place/pfp_slice.def > $@ || { cat $@; exit 1; }
	@cat $@

# the check must fail on a layout whose west bank is turned a quarter, and on one whose die is narrower than the
# frozen outline
.PHONY: floorplan-targets-selftest
floorplan-targets-selftest: $(SLICE)/place/pfp_slice.odb
	sed -E '/^ *- u_collar_0\.\S* fakeregfile_/ s/\) F?N /) W /' $(SLICE)/place/pfp_slice.def > $(SLICE)/reports/rotated.def
	grep -q -E '^ *- u_collar_0\.\S* fakeregfile_.*\) W ' $(SLICE)/reports/rotated.def
	if $(SLICE_TARGETS) --placed $(SLICE)/reports/rotated.def > $(SLICE)/reports/rotated.txt; then \
	  echo "the floorplan check passed a rotated macro"; exit 1; fi
	grep "miss: macro u_collar_0" $(SLICE)/reports/rotated.txt
	@echo "the floorplan check failed the rotated macro, as it should"
	awk '/^DIEAREA/ { $$7 = $$7 - 324 } { print }' $(SLICE)/place/pfp_slice.def > $(SLICE)/reports/outline.def
	! cmp -s $(SLICE)/place/pfp_slice.def $(SLICE)/reports/outline.def
	if $(SLICE_TARGETS) --placed $(SLICE)/reports/outline.def > $(SLICE)/reports/outline.txt; then \
	  echo "the floorplan check passed a die off the frozen outline"; exit 1; fi
	grep "miss: die .* is not the frozen" $(SLICE)/reports/outline.txt
	@echo "the floorplan check failed the die off the frozen outline, as it should"

# equivalence of the placed netlist with the RTL, scan shift held off
.PHONY: equivalence-slice
equivalence-slice: $(SLICE)/equivalence/verdict.txt

$(SLICE)/equivalence/verdict.txt: $(SLICE)/place/pfp_slice.odb tools/equivalence.sh tools/drop_outputs.py
	@echo "$@"
	@$(SLICE_ENV) THREADS=$(THREADS) RTL_FILES="$(SLICE_RTL)" NETLIST=$(SLICE)/place/pfp_slice.v \
	  STAGES=$(SLICE)/synth/stages WORK=$(SLICE)/equivalence REMOVED_OUTPUTS=scan_out CLOCKS=clk CONSTANTS="scan_en: 0" \
	  BUDGET_SECONDS=1800 $(call prove,$(SLICE)/equivalence.log) > $(SLICE)/equivalence.verdict
	@mv $(SLICE)/equivalence.verdict $@
	@cat $@

# back end
# from the clock tree on, each stage times the slow and the fast corner together, and estimates clock wires on M5
SLICE_CORNER_ENV = CORNERS="SS FF" LIB_FILES_SS="$(SLOW_LIBS)" LIB_FILES_FF="$(FAST_LIBS)" CLOCK_WIRE_LAYER=M5 \
  RCX_RULES=$(RCX_RULES)
SLICE_FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# clock tree
# the macros' clock pins join the register tree one level above its leaves, each macro through a buffer of its
# own. Hold repair keeps 15 ps in hand behind the tree and 10 ps on the routed wires, since hold inside the slice
# reads a few picoseconds worse in flat timing across the levels than in the slice alone
SLICE_CTS_ENV = INPUT_DB=$(SLICE)/place/pfp_slice.odb OUTPUT=$(SLICE)/cts/pfp_slice $(SLICE_CORNER_ENV) \
  CTS_BUFFERS="BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R" CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_R \
  CTS_CLUSTER_SIZE=24 CTS_MAX_SKEW=20 CTS_TOOL_OPTIONS=tools/cts_options.tcl \
  CTS_MACRO_BUFFER=BUFx16f_ASAP7_75t_R CTS_MACRO_LEVEL=1 MACRO_HALO=$(SLICE_MACRO_HALO) SETUP_MARGIN=0 HOLD_MARGIN=15 \
  COLLAR_LEG_PATTERN=u_collar_*.u_*_mux.g_bit*.u_leg COLLAR_LEG_INPUT=A1

# global route
# clocks keep to M4 and M5, and detailed routing waits for a route without overflow and slack within 20 ps of met
SLICE_GRT_ENV = INPUT_DB=$(SLICE)/cts/pfp_slice.odb OUTPUT=$(SLICE)/grt/pfp_slice $(SLICE_CORNER_ENV) CLOCK_TREE_BUILT=1 \
  ROUTING_ADJUSTMENT=0.25 MIN_CLOCK_LAYER=M4 SETUP_MARGIN=0 HOLD_MARGIN=10 ROUTE_SLACK_FLOOR=-20 \
  CONGESTION_REPORT=$(SLICE)/reports/grt.congestion.rpt

# detailed route, antenna check and fill
SLICE_ROUTE_ENV = INPUT_DB=$(SLICE)/grt/pfp_slice.odb OUTPUT=$(SLICE)/route/pfp_slice $(SLICE_CORNER_ENV) \
  CLOCK_TREE_BUILT=1 FILL_CELLS="$(SLICE_FILL_CELLS)" ROUTE_DRC_REPORT=$(SLICE)/reports/route.drc.rpt \
  ANTENNA_REPORT=$(SLICE)/reports/route.antenna.rpt

# final layout, netlist and parasitics, which sign-off and the views read
SLICE_FINAL_ENV = INPUT_DB=$(SLICE)/route/pfp_slice.odb OUTPUT=$(SLICE)/final/pfp_slice $(SLICE_CORNER_ENV) \
  CLOCK_TREE_BUILT=1 TAP_CELL=TAPCELL_ASAP7_75t_R FILL_CELLS="$(SLICE_FILL_CELLS)" TIE_CELLS=TIE*

# GDS from the final DEF and the kit's cell layouts, in which the fakeregfiles stay empty black boxes
SLICE_GDS_ARGS = -rd def_file=$(SLICE)/final/pfp_slice.def -rd gds_out=$(SLICE)/final/pfp_slice.gds \
  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
  -rd cell_gds_files="$(KIT_GDS)" -rd empty_cells="fakeregfile_*"

.PHONY: cts-slice grt-slice route-slice views-slice
cts-slice: $(SLICE)/cts/pfp_slice.odb
grt-slice: $(SLICE)/grt/pfp_slice.odb
route-slice: $(SLICE)/final/pfp_slice.gds $(SLICE)/pictures/routed.png \
  $(foreach stage,place cts grt route,$(SLICE)/reports/$(stage).summary.txt)

$(SLICE)/cts/inputs.sha: $(SLICE)/place/pfp_slice.odb FORCE
	$(call content_stamp,$< $(SLICE_OPEN) flow/common/cts.tcl tools/cts_options.tcl,$(SLICE_ENV) $(SLICE_CTS_ENV) $(TOOL_VERSIONS))

$(SLICE)/cts/pfp_slice.odb: $(SLICE)/cts/inputs.sha
	@echo "$@"
	@$(SLICE_ENV) $(SLICE_CTS_ENV) $(call lay_out,flow/common/cts.tcl,$(SLICE)/cts/cts.log)
	@$(call check_constraints_log,$(SLICE)/cts/cts.log)

$(SLICE)/grt/inputs.sha: $(SLICE)/cts/pfp_slice.odb FORCE
	$(call content_stamp,$< $(SLICE_OPEN) flow/common/global_route.tcl,$(SLICE_ENV) $(SLICE_GRT_ENV) $(TOOL_VERSIONS))

$(SLICE)/grt/pfp_slice.odb: $(SLICE)/grt/inputs.sha
	@echo "$@"
	@$(SLICE_ENV) $(SLICE_GRT_ENV) $(call lay_out,flow/common/global_route.tcl,$(SLICE)/grt/grt.log)

$(SLICE)/route/inputs.sha: $(SLICE)/grt/pfp_slice.odb FORCE
	$(call content_stamp,$< $(SLICE_OPEN) flow/common/detail_route.tcl flow/common/supply_check.tcl,\
	  $(SLICE_ENV) $(SLICE_ROUTE_ENV) $(TOOL_VERSIONS))

$(SLICE)/route/pfp_slice.odb: $(SLICE)/route/inputs.sha
	@echo "$@"
	@$(SLICE_ENV) $(SLICE_ROUTE_ENV) $(call lay_out,flow/common/detail_route.tcl,$(SLICE)/route/route.log)
	@if grep -q '^violation type' $(SLICE)/reports/route.drc.rpt; then \
	  echo "$$(grep -c '^violation type' $(SLICE)/reports/route.drc.rpt) router DRC violations"; exit 1; fi

$(SLICE)/final/inputs.sha: $(SLICE)/route/pfp_slice.odb FORCE
	$(call content_stamp,$< $(SLICE_OPEN) flow/common/final.tcl,$(SLICE_ENV) $(SLICE_FINAL_ENV) $(TOOL_VERSIONS))

$(SLICE)/final/pfp_slice.odb: $(SLICE)/final/inputs.sha
	@echo "$@"
	@$(SLICE_ENV) $(SLICE_FINAL_ENV) $(call lay_out,flow/common/final.tcl,$(SLICE)/final/final.log)

# parasitics of the final layout, which the stage reports, the views, the collar check and flat timing read
$(SLICE)/final/pfp_slice.spef: $(SLICE)/final/pfp_slice.odb flow/common/extract.tcl
	@echo "$@"
	@$(call extract,$(SLICE)/final/pfp_slice.def,$(CELL_LEFS) $(MACRO_LEFS),$@,$(SLICE)/final/extract.log)

$(SLICE)/final/pfp_slice.gds: $(SLICE)/final/pfp_slice.odb flow/common/gds_merge.py
	@echo "$@"
	@$(call merge_gds,flow/common/gds_merge.py,$(SLICE_GDS_ARGS),$(SLICE)/final/gds.log)

$(SLICE)/pictures/routed.png: $(SLICE)/final/pfp_slice.odb flow/common/picture.tcl
	@mkdir -p $(@D)
	@LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF=$(SLICE)/final/pfp_slice.def PICTURE=$@ \
	  $(call draw,flow/common/picture.tcl,$(SLICE)/pictures/routed.log)

# reports of each stage in each mode, at the slow and the fast corner
SLICE_MODES = func memtest shift
slice_stage_db = $(SLICE)/$(if $(filter route,$(1)),final,$(1))/pfp_slice.odb
SLICE_REPORT_STAGE_ENV_place = PARASITICS=placement
SLICE_REPORT_STAGE_ENV_cts = PARASITICS=placement CLOCK_TREE_BUILT=1
SLICE_REPORT_STAGE_ENV_grt = PARASITICS=global_routing CLOCK_TREE_BUILT=1
SLICE_REPORT_STAGE_SPEF_route = $(SLICE)/final/pfp_slice.spef
SLICE_REPORT_STAGE_ENV_route = PARASITICS=extracted SPEF=$(SLICE_REPORT_STAGE_SPEF_route) CLOCK_TREE_BUILT=1

define slice_stage_report
$(SLICE)/reports/$(1).$(2).txt: $(call slice_stage_db,$(1)) $(SLICE_REPORT_STAGE_SPEF_$(1)) flow/common/stage_report.tcl \
  $(SLICE_OPEN) constraints/pfp_slice.$(2).sdc
	@$$(SLICE_ENV) $$(SLICE_CORNER_ENV) $$(SLICE_REPORT_STAGE_ENV_$(1)) INPUT_DB=$$< SDC=constraints/pfp_slice.$(2).sdc \
	  STAGE=$(1) MODE=$(2) REPORT_NAME=$(1).$(2) $$(call lay_out,flow/common/stage_report.tcl,$(SLICE)/reports/$(1).$(2).log)
	@$$(call check_constraints_log,$(SLICE)/reports/$(1).$(2).log)
endef
$(foreach stage,place cts grt route,$(foreach mode,$(SLICE_MODES),$(eval $(call slice_stage_report,$(stage),$(mode)))))

$(SLICE)/reports/%.summary.txt: $(foreach mode,$(SLICE_MODES),$(SLICE)/reports/%.$(mode).txt) flow/common/stage_table.py
	@python3 flow/common/stage_table.py --reports $(SLICE)/reports --stage $* --modes $(SLICE_MODES) > $@
	@cat $@

# views for the top
# each corner's timing model comes from a session of its own and from the functional constraints without the
# driving cell, which the model would count into every arc
SLICE_VIEWS_FINAL = $(SLICE)/views/pfp_slice_routed
SLICE_VIEW_CORNERS = ss tt ff
SLICE_VIEW_LIBS_ss = $(SLOW_LIBS)
SLICE_VIEW_LIBS_tt = $(TYPICAL_LIBS)
SLICE_VIEW_LIBS_ff = $(FAST_LIBS)

views-slice: $(SLICE_VIEWS_FINAL).lef $(SLICE_VIEWS_FINAL).v \
  $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS_FINAL)_$(corner).lib)

# the abstract closes each layer 23 nm past the outline, over the pins on the edges, which the level above could
# then reach only by vias from above and which its router and checks read as shorts there, so the view's
# obstructions are cut back to the outline. The supply pins are the M5 rectangles at the committed crossings with
# the top's M6 rows, so that the top draws the slice's current at its M5 to M6 vias (doc/plan.rst, section Supply
# crossings); the M5 obstruction over the whole outline covers the rest of each strap.
SLICE_CROSSINGS = signoff/pfp_slice.crossings.toml
$(SLICE_VIEWS_FINAL).lef: $(SLICE)/final/pfp_slice.odb flow/common/abstract.tcl flow/common/clip_abstract.py \
  flow/common/supply_crossings.py $(SLICE_CROSSINGS)
	@echo "$@"
	@mkdir -p $(@D)
	@$(SLICE_ENV) INPUT_DB=$< CLOCK_TREE_BUILT=1 VIEW_LEF=$(SLICE_VIEWS_FINAL).unclipped.lef SUPPLY_PIN_LAYER=M5 \
	  $(call lay_out,flow/common/abstract.tcl,$(SLICE_VIEWS_FINAL).lef.log)
	@python3 flow/common/clip_abstract.py $(SLICE_VIEWS_FINAL).unclipped.lef $@ $(SLICE_CROSSINGS)

$(SLICE_VIEWS_FINAL).v: $(SLICE)/final/pfp_slice.odb
	@mkdir -p $(@D)
	@cp $(SLICE)/final/pfp_slice.v $@

$(SLICE_VIEWS_FINAL).sdc: constraints/pfp_slice.func.sdc
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

define slice_timing_view
$(SLICE_VIEWS_FINAL)_$(1).lib: $(SLICE)/final/pfp_slice.odb $(SLICE)/final/pfp_slice.spef $(SLICE_VIEWS_FINAL).sdc \
  flow/common/timing_view.tcl $(SLICE_OPEN)
	@echo "$$@"
	@$$(SLICE_ENV) LIB_FILES="$$(SLICE_VIEW_LIBS_$(1))" INPUT_DB=$$< SDC=$(SLICE_VIEWS_FINAL).sdc CLOCK_TREE_BUILT=1 \
	  FINAL_SPEF=$(SLICE)/final/pfp_slice.spef VIEW_SPEF=$(SLICE_VIEWS_FINAL)_$(1).spef VIEW_LIB=$$@ VIEW_LIBRARY=pfp_slice_$(1) \
	  $$(call lay_out,flow/common/timing_view.tcl,$(SLICE_VIEWS_FINAL)_$(1).log)
	@$$(call check_constraints_log,$(SLICE_VIEWS_FINAL)_$(1).log)
endef
$(foreach corner,$(SLICE_VIEW_CORNERS),$(eval $(call slice_timing_view,$(corner))))
