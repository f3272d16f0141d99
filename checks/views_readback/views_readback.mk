# each hand-off view read back once, in fresh sessions that see only the written files and the kit
READBACK = build/views_readback
READBACK_TIMER = sta -no_init -no_splash -exit -threads $(THREADS)
READBACK_TOLERANCE = 5
READBACK_RESULTS = $(foreach level,$(VIEW_LEVELS),\
  $(foreach corner,$(VIEW_CORNERS),$(READBACK)/$(level)/lef_liberty.$(corner).txt) \
  $(foreach mode,$(VIEW_MODES),$(READBACK)/$(level)/sdc.$(mode).txt))

.PHONY: views-readback views-readback-selftest

views-readback: $(READBACK_RESULTS)
	@cat $(READBACK_RESULTS) | tee $(READBACK)/summary.txt

# abstract and timing model
# a wrapper instantiates the level with a port for each of its pins and takes the project's functional
# constraints, with the kit's buffers for their driving cell. The top's shift clock is free in that mode.
READBACK_FREE_pfp_slice =
READBACK_FREE_pfp_top = scan_clk
READBACK_MACRO_LIBS_pfp_slice = $(MACRO_LIBS)
READBACK_MACRO_LIBS_pfp_top =
KIT_CORNER_ss = SS
KIT_CORNER_tt = TT
KIT_CORNER_ff = FF
readback_driver_lib = $(foreach lib,$(call corner_libs,$(1)),$(if $(findstring _INVBUF_RVT_$(1)_,$(lib)),$(lib)))

# $(call lef_liberty_readback,WORK,LEVEL,CORNER,VIEW_LIB,SDC): one session of a level at a corner
lef_liberty_readback = mkdir -p $(1) && DESIGN=$(VIEW_CELL_$(2)) LABEL=$(2) CORNER=$(3) TECH_LEF=$(TECH_LEF) \
  VIEW_LEF=$(call view_prefix,$(2)).lef \
  VIEW_LIB=$(4) LIB_FILES="$(call readback_driver_lib,$(KIT_CORNER_$(3))) $(READBACK_MACRO_LIBS_$(2))" SDC=$(5) \
  WORK=$(1) FREE_PORTS="$(READBACK_FREE_$(2))" RESULT=$(1)/lef_liberty.$(3).txt \
  $(VIEW_TIMER) checks/views_readback/lef_liberty.tcl > $(1)/lef_liberty.$(3).log 2>&1 || \
  { tail -3 $(1)/lef_liberty.$(3).log; exit 1; }

define lef_liberty_rule
$(READBACK)/$(1)/lef_liberty.$(2).txt: $(call view_prefix,$(1)).lef $(call view_prefix,$(1))_$(2).lib \
  $(VIEW_SDC_DIR_$(1))/$(VIEW_CELL_$(1)).func.sdc checks/views_readback/lef_liberty.tcl
	@$$(call lef_liberty_readback,$(READBACK)/$(1),$(1),$(2),$(call view_prefix,$(1))_$(2).lib,$(VIEW_SDC_DIR_$(1))/$(VIEW_CELL_$(1)).func.sdc)
endef
$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call lef_liberty_rule,$(level),$(corner)))))

# constraints
# each mode's written constraints with the written netlist and parasitics, at the corners of the flow's reports,
# whose worst slacks they must give again within the tolerance. The top's worst shift path starts at a lockup latch
# on the falling edge and ends at a flop on the rising one, and on that pair of edges the router's timer credits
# 49 ps of reconvergence pessimism at SS where OpenSTA credits 71 ps, so that mode is held to 25 ps.
READBACK_TOLERANCE_pfp_top_shift = 25

# the flow's report that each level's written constraints must give again: the routed stage's
readback_flow_report = build/$(1)/reports/route.$(2).txt

# $(call sdc_readback,WORK,LEVEL,MODE,SDC): one session of a level in a mode
sdc_readback = mkdir -p $(1) && $(call view_timing_env,$(2)) LABEL=$(2) MODE=$(3) SDC=$(4) \
  FLOW_REPORT=$(call readback_flow_report,$(2),$(3)) RESULT=$(1)/sdc.$(3).txt \
  TOLERANCE=$(or $(READBACK_TOLERANCE_$(2)_$(3)),$(READBACK_TOLERANCE)) \
  $(READBACK_TIMER) checks/views_readback/sdc.tcl > $(1)/sdc.$(3).log 2>&1 || { tail -3 $(1)/sdc.$(3).log; exit 1; }

define sdc_rule
$(READBACK)/$(1)/sdc.$(2).txt: $(call view_prefix,$(1)).$(2).sdc $(call view_prefix,$(1)).v \
  $(foreach corner,$(VIEW_REPORT_CORNERS),$(VIEW_LIBS_$(1)_$(corner)) $(call view_prefix,$(1))_$(call lower,$(corner)).spef) \
  $(call readback_flow_report,$(1),$(2)) checks/views_readback/sdc.tcl
	@$$(call sdc_readback,$(READBACK)/$(1),$(1),$(2),$(call view_prefix,$(1)).$(2).sdc)
endef
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call sdc_rule,$(level),$(mode)))))

# each read-back must fail on a slice view with a pin taken out of its Liberty, on a Liberty cut short, on
# constraints that leave the reset without a port delay, and on written constraints that name a missing port or
# hold a command that the timer does not know
READBACK_BROKEN = $(READBACK)/selftest
READBACK_LEF = $(VIEWS)/pfp_slice/pfp_slice.lef
READBACK_LIB = $(VIEWS)/pfp_slice/pfp_slice_ss.lib
READBACK_SDC = constraints/pfp_slice.func.sdc

views-readback-selftest: $(READBACK_LEF) $(READBACK_LIB) $(VIEWS)/pfp_slice/pfp_slice.func.sdc $(VIEWS)/pfp_slice/pfp_slice.v \
  $(VIEWS)/pfp_slice/pfp_slice_ss.spef $(VIEWS)/pfp_slice/pfp_slice_ff.spef
	@rm -rf $(READBACK_BROKEN)
	@mkdir -p $(READBACK_BROKEN)
	@awk '/^    pin\("status_idle"\) \{/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	  $(READBACK_LIB) > $(READBACK_BROKEN)/pin.lib
	@grep -q 'pin("status_init_done")' $(READBACK_BROKEN)/pin.lib && ! grep -q 'pin("status_idle")' $(READBACK_BROKEN)/pin.lib
	@if ( $(call lef_liberty_readback,$(READBACK_BROKEN)/pin,pfp_slice,ss,$(READBACK_BROKEN)/pin.lib,$(READBACK_SDC)) ) \
	  > $(READBACK_BROKEN)/pin.out 2>&1; then \
	  echo "the read-back passed a Liberty without status_idle"; exit 1; fi
	@grep '^error: .*status_idle is in the LEF only' $(READBACK_BROKEN)/pin.out
	@head -n $$(( $$(wc -l < $(READBACK_LIB)) / 2 )) $(READBACK_LIB) > $(READBACK_BROKEN)/short.lib
	@if ( $(call lef_liberty_readback,$(READBACK_BROKEN)/short,pfp_slice,ss,$(READBACK_BROKEN)/short.lib,$(READBACK_SDC)) ) \
	  > $(READBACK_BROKEN)/short.out 2>&1; then \
	  echo "the read-back passed a Liberty cut short"; exit 1; fi
	@grep '^error: .*short.lib does not load' $(READBACK_BROKEN)/short.out
	@grep -v 'get_ports rst_n' $(READBACK_SDC) > $(READBACK_BROKEN)/reset.sdc
	@test $$(grep -c 'get_ports rst_n' $(READBACK_SDC)) -eq 2
	@if ( $(call lef_liberty_readback,$(READBACK_BROKEN)/reset,pfp_slice,ss,$(READBACK_LIB),$(READBACK_BROKEN)/reset.sdc) ) \
	  > $(READBACK_BROKEN)/reset.out 2>&1; then \
	  echo "the read-back passed an unconstrained reset"; exit 1; fi
	@grep '^error: 1 ports unconstrained: rst_n' $(READBACK_BROKEN)/reset.out
	@sed '0,/\[get_ports {rst_n}\]/ s//[get_ports {rst_gone}]/' $(VIEWS)/pfp_slice/pfp_slice.func.sdc \
	  > $(READBACK_BROKEN)/missing.sdc
	@grep -q 'rst_gone' $(READBACK_BROKEN)/missing.sdc
	@if ( $(call sdc_readback,$(READBACK_BROKEN)/missing,pfp_slice,func,$(READBACK_BROKEN)/missing.sdc) ) \
	  > $(READBACK_BROKEN)/missing.out 2>&1; then \
	  echo "the read-back passed constraints that name a missing port"; exit 1; fi
	@grep "^error: .*rst_gone' not found" $(READBACK_BROKEN)/missing.out
	@{ cat $(VIEWS)/pfp_slice/pfp_slice.func.sdc; echo 'set_clock_skew_budget 20 [get_clocks {core_clk}]'; } \
	  > $(READBACK_BROKEN)/command.sdc
	@if ( $(call sdc_readback,$(READBACK_BROKEN)/command,pfp_slice,func,$(READBACK_BROKEN)/command.sdc) ) \
	  > $(READBACK_BROKEN)/command.out 2>&1; then \
	  echo "the read-back passed constraints with an unknown command"; exit 1; fi
	@grep '^error: .*set_clock_skew_budget' $(READBACK_BROKEN)/command.out
	@echo "the read-backs failed the missing pin, the short Liberty, the free reset, the missing port and the unknown" \
	  "command, as they should"
