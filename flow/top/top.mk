TOP = build/pfp_top
TOP_RTL ?= rtl/common/pfp_pkg.sv $(filter-out rtl/common/pfp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv))
TOP_SDC ?= constraints/pfp_top.func.sdc

# slice views
# the top sees the slice through an abstract of its floorplan with the supply grid, and a timing model of the
# placed slice at the slow corner, written from its constraints without the driving cell, which write_timing_model
# would count into every arc
SLICE_VIEWS = $(SLICE)/views
SLICE_LEF = $(SLICE_VIEWS)/pfp_slice.lef
SLICE_LIB = $(SLICE_VIEWS)/pfp_slice_ss.lib

.PHONY: slice-views
slice-views: $(SLICE_LEF) $(SLICE_LIB)

$(SLICE_VIEWS)/abstract.sha: $(SLICE)/pdn/pfp_slice.odb FORCE
	$(call content_stamp,$< $(SLICE_OPEN) flow/top/slice_abstract.tcl,$(SLICE_ENV) $(TOOL_VERSIONS))

$(SLICE_LEF): $(SLICE_VIEWS)/abstract.sha
	@echo "$@"
	@$(SLICE_ENV) INPUT_DB=$(SLICE)/pdn/pfp_slice.odb SLICE_LEF=$@ \
	  $(call lay_out,flow/top/slice_abstract.tcl,$(SLICE_VIEWS)/abstract.log)

$(SLICE_VIEWS)/timing.sha: $(SLICE)/place/pfp_slice.odb FORCE
	$(call content_stamp,$< $(SLICE_OPEN) flow/top/slice_timing.tcl,\
	  $(SLICE_ENV) $(TOOL_VERSIONS))

$(SLICE_LIB): $(SLICE_VIEWS)/timing.sha
	@echo "$@"
	grep -v '^set_driving_cell' constraints/pfp_slice.func.sdc > $(SLICE_VIEWS)/pfp_slice.model.sdc
	@$(SLICE_ENV) INPUT_DB=$(SLICE)/place/pfp_slice.odb SDC=$(SLICE_VIEWS)/pfp_slice.model.sdc SLICE_LIB=$@ \
	  SLICE_LIB_NAME=pfp_slice_ss $(call lay_out,flow/top/slice_timing.tcl,$(SLICE_VIEWS)/timing.log)
	$(call check_constraints_log,$(SLICE_VIEWS)/timing.log)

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
# the die follows from the slice's size in flow/top/outline.tcl. The north strip is 14 um high, since the port
# units, the bus stages and the repeaters of the buses take about 4,000 um2 there, which a 10 um strip cannot hold
# near the port groups.
TOP_OUTLINE_ENV = SLICE_COUNT=8 WEST_COLUMN=20 CHANNEL=12 EAST_MARGIN=4 SOUTH_STRIP=5 NORTH_STRIP=14
TOP_MACRO_HALO = 1
TOP_PORT_GROUP_SLICES = 2 3 4 5
TOP_FLOORPLAN_ENV = NETLIST=$(TOP)/synth/pfp_top.v OUTPUT=$(TOP)/floorplan/pfp_top LEVEL_FLOORPLAN_TCL=flow/top/floorplan.tcl \
  $(TOP_OUTLINE_ENV) MACRO_HALO=$(TOP_MACRO_HALO) MACRO_ROWS_HALO=$(TOP_MACRO_HALO) \
  PIN_LAYER_VERTICAL=M5 PIN_LAYER_HORIZONTAL=M4 PIN_EDGE_MARGIN=3 PORT_GROUP_SLICES="$(TOP_PORT_GROUP_SLICES)" ACK_PIN_SPAN=20 \
  TAP_CELL=TAPCELL_ASAP7_75t_R TAP_DISTANCE=25 DONT_TOUCH_CELLS="u_*_clock_mux.* *"

# power grid
# each strap is width, spacing, pitch and offset in microns
TOP_PDN_ENV = INPUT_DB=$(TOP)/floorplan/pfp_top.odb OUTPUT=$(TOP)/pdn/pfp_top LEVEL_GRID_TCL=flow/top/grid.tcl \
  PDN_PIN_LAYER=M9 MACRO_HALO=$(TOP_MACRO_HALO) \
  PDN_STRAPS_M5="0.12 0.072 5.4 0.3" PDN_STRAPS_M6="0.288 0.096 5.4 1.5" PDN_STRAPS_M7="0.544 0.128 10.8 2.0" \
  PDN_STRAPS_M8="1.6 1.0 21.6 4.0" PDN_STRAPS_M9="1.6 1.0 21.6 6.0" \
  PDN_CUT_PITCH_M6_M7="0.34 0.08" PDN_CUT_PITCH_M8_M9=0.114

# scan flop swap
# the reset synchronizers' flops have an asynchronous reset and no scan twin, so they stay as they are
TOP_SCAN_ENV = INPUT_DB=$(TOP)/pdn/pfp_top.odb OUTPUT=$(TOP)/scan/pfp_top SCAN_ENABLE_PORT=scan_en SCAN_EXCLUDE=

# fences
# each unit's registers are placed in a fence of their own and fixed there
TOP_FENCES_ENV = INPUT_DB=$(TOP)/scan/pfp_top.odb OUTPUT=$(TOP)/fences/pfp_top MACRO_HALO=$(TOP_MACRO_HALO) PLACE_DENSITY=0.62 \
  NORTH_FENCE_DEPTH=4 SOUTH_FENCE_DEPTH=2.7 ACK_FENCE_WIDTH=40 PORT_GROUP_SLICES="$(TOP_PORT_GROUP_SLICES)" \
  NORTH_STRIP_UNITS="u_request_stage u_return_stage" SOUTH_STRIP_UNITS=u_south_stage \
  PORT_UNITS="u_ingress u_grant_arbiter u_cpl_arbiter" ACK_PIN_UNITS="ack_valid_q ack_tag_q" \
  WEST_COLUMN_UNITS="u_apb_bridge u_registers u_mbist_controller u_core_clock_mux u_apb_clock_mux u_core_reset_sync u_apb_reset_sync core_rst_n"

# global placement and scan stitching
# a chain may not end on a synchronizer's first stage, whose output is not settled
TOP_PLACE_ENV = INPUT_DB=$(TOP)/fences/pfp_top.odb OUTPUT=$(TOP)/place/pfp_top PLACE_DENSITY=0.62 \
  SCAN_IN_PORTS="scan_in[32] scan_in[33] scan_in[34] scan_in[35]" \
  SCAN_OUT_PORTS="scan_out[32] scan_out[33] scan_out[34] scan_out[35]" \
  SCAN_BAND_HEIGHT=5.4 SCAN_AVOID_LAST=*.first_q* SCAN_OUT_BUFFER=BUFx2_ASAP7_75t_R TIE_CELLS=TIE* \
  TAP_CELL=TAPCELL_ASAP7_75t_R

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
	  $(TOP_ENV) $(TOP_FLOORPLAN_ENV) $(TOOL_VERSIONS))

$(TOP)/floorplan/pfp_top.odb: $(TOP)/floorplan/inputs.sha
	@echo "$@"
	@$(TOP_ENV) $(TOP_FLOORPLAN_ENV) DIE_AREA="$$(env $(TOP_OUTLINE_ENV) tclsh flow/top/outline.tcl $(SLICE_LEF))" \
	  $(call lay_out,flow/common/floorplan.tcl,$(TOP)/floorplan/floorplan.log)
	$(call check_constraints_log,$(TOP)/floorplan/floorplan.log)

$(TOP)/pdn/inputs.sha: $(TOP)/floorplan/pfp_top.odb FORCE
	$(call content_stamp,$< $(TOP_OPEN) flow/common/pdn.tcl flow/common/supply_check.tcl flow/top/grid.tcl,\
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
	$(call content_stamp,$< $(TOP_OPEN) flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/supply_check.tcl,\
	  $(TOP_ENV) $(TOP_PLACE_ENV) $(TOOL_VERSIONS))

$(TOP)/place/pfp_top.odb: $(TOP)/place/inputs.sha
	@echo "$@"
	@$(TOP_ENV) $(TOP_PLACE_ENV) $(call lay_out,flow/common/place.tcl,$(TOP)/place/place.log)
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
	rm -rf $(TOP)/synth $(TOP)/floorplan $(TOP)/pdn $(TOP)/scan $(TOP)/fences $(TOP)/place $(TOP)/reports \
	  $(TOP)/pictures $(SLICE_VIEWS)

# floorplan and scan targets of the placed top
TOP_TARGETS = python3 checks/floorplan_targets/check.py --level top --lef $(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF) \
  --halo $(TOP_MACRO_HALO) --max-routing-layer M7 --floorplan $(TOP)/floorplan/pfp_top.def

$(TOP)/reports/floorplan_targets.txt: $(TOP)/place/pfp_top.odb checks/floorplan_targets/check.py
	@$(TOP_TARGETS) --placed $(TOP)/place/pfp_top.def > $@ || { cat $@; exit 1; }
	@cat $@
