# flat timing of the routed top with every slice instance in place of its timing view
# the top under check: the base by default, or a metal-only change of it
FLAT_LEVEL = $(TOP)
FLAT = $(FLAT_LEVEL)/flat_timing
FLAT_MODES = func memtest shift
FLAT_CORNERS = SS FF
FLAT_SLICES = $(foreach slice,0 1 2 3 4 5 6 7,u_slice_$(slice))
FLAT_LIBS_SS = $(SLOW_LIBS) $(MACRO_LIBS)
FLAT_LIBS_FF = $(FAST_LIBS) $(MACRO_LIBS)
FLAT_TOP_SPEF = $(FLAT_LEVEL)/final/pfp_top.spef
FLAT_SLICE_SPEF = $(SLICE)/final/pfp_slice.spef
FLAT_INPUTS = $(FLAT_LEVEL)/final/pfp_top.v $(SLICE)/final/pfp_slice.v $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF) \
  $(FLAT)/macro_derates.sdc checks/flat_timing/flat_timing.tcl
FLAT_RESULTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/slice/$(mode).$(corner).txt))

.PHONY: flat-timing flat-timing-selftest

# the macro derates, which the slice's constraints set alike in every mode
$(FLAT)/macro_derates.sdc: constraints/pfp_slice.func.sdc
	@mkdir -p $(@D)
	@grep typical_only $< > $@
	@test $$(grep -c set_timing_derate $@) -eq 4

# $(call flat_time,WORK,MODE,CORNER,ENVIRONMENT): one session of one mode at one corner, with its result in WORK
flat_time = mkdir -p $(1) && LIB_FILES="$(FLAT_LIBS_$(3))" MODE=$(2) CORNER=$(3) WORK=$(1) RESULT=$(1)/$(2).$(3).txt \
  $(4) $(LAYOUT) checks/flat_timing/flat_timing.tcl > $(1)/$(2).$(3).log 2>&1 || { tail -5 $(1)/$(2).$(3).log; exit 1; }

# $(call flat_top,SDC,TOP_SPEF,SLICES): the top with the slices in place
flat_top = LEVEL=flat DESIGN=pfp_top NETLISTS="$(SLICE)/final/pfp_slice.v $(FLAT_LEVEL)/final/pfp_top.v" SPEF=$(2) \
  SLICE_SPEF=$(FLAT_SLICE_SPEF) SLICES="$(3)" INSIDE="$(3)" SDC=$(1) MACRO_DERATES=$(FLAT)/macro_derates.sdc COMPARE=

# $(call flat_alone,MODE,COMPARE): the slice alone, with the paths that the flat run found worst
flat_alone = LEVEL=slice DESIGN=pfp_slice NETLISTS=$(SLICE)/final/pfp_slice.v SPEF=$(FLAT_SLICE_SPEF) SLICE_SPEF= \
  SLICES= INSIDE= SDC=constraints/pfp_slice.$(1).sdc MACRO_DERATES= COMPARE=$(2)

# the slice alone comes last, so that its result stands for both sessions
define flat_rule
$(FLAT)/slice/$(1).$(2).txt: $(FLAT_INPUTS) $(TOP_SDC_DIR)/pfp_top.$(1).sdc constraints/pfp_slice.$(1).sdc
	@$$(call flat_time,$(FLAT),$(1),$(2),$$(call flat_top,$(TOP_SDC_DIR)/pfp_top.$(1).sdc,$(FLAT_TOP_SPEF),$(FLAT_SLICES)))
	@$$(call flat_time,$(FLAT)/slice,$(1),$(2),$$(call flat_alone,$(1),$(FLAT)/$(1).$(2).txt))
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

# the sessions run one after another at the run's threads, each in under half a minute
flat-timing: $(FLAT_RESULTS) checks/flat_timing/summary.py
	@python3 checks/flat_timing/summary.py --flat $(FLAT) --alone $(FLAT)/slice --modes $(FLAT_MODES) \
	  --corners $(FLAT_CORNERS) | tee $(FLAT)/summary.txt; exit $${PIPESTATUS[0]}

# the check must fail on a core clock cut to 700 ps, on a slice instance without parasitics and on a missing file
FLAT_BROKEN = $(FLAT)/selftest
FLAT_CUT_SDC = $(FLAT_BROKEN)/clock/pfp_top.func.sdc

flat-timing-selftest: $(FLAT_INPUTS) $(TOP_SDC_DIR)/pfp_top.func.sdc constraints/pfp_slice.func.sdc
	@rm -rf $(FLAT_BROKEN)
	@mkdir -p $(FLAT_BROKEN)/clock
	@sed -E 's/^(create_clock -name core_clk -period) 1111 /\1 700 /' $(TOP_SDC_DIR)/pfp_top.func.sdc > $(FLAT_CUT_SDC)
	@grep -q -- '-period 700 ' $(FLAT_CUT_SDC)
	@$(call flat_time,$(FLAT_BROKEN)/clock,func,SS,$(call flat_top,$(FLAT_CUT_SDC),$(FLAT_TOP_SPEF),$(FLAT_SLICES)))
	@$(call flat_time,$(FLAT_BROKEN)/clock/slice,func,SS,$(call flat_alone,func,$(FLAT_BROKEN)/clock/func.SS.txt))
	@if python3 checks/flat_timing/summary.py --flat $(FLAT_BROKEN)/clock --alone $(FLAT_BROKEN)/clock/slice \
	  --modes func --corners SS > $(FLAT_BROKEN)/clock.out; then \
	  cat $(FLAT_BROKEN)/clock.out; echo "the flat timing passed a 700 ps core clock"; exit 1; fi
	@grep -E '^(miss: func SS setup wns|flat_timing)' $(FLAT_BROKEN)/clock.out
	@if ( $(call flat_time,$(FLAT_BROKEN)/annotation,func,SS,\
	  $(call flat_top,$(TOP_SDC_DIR)/pfp_top.func.sdc,$(FLAT_TOP_SPEF),$(wordlist 1,7,$(FLAT_SLICES)))) ) \
	  > $(FLAT_BROKEN)/annotation.out 2>&1; then \
	  echo "the flat timing passed u_slice_7 without parasitics"; exit 1; fi
	@grep '^error: .*loaded drivers without parasitics' $(FLAT_BROKEN)/annotation.out
	@if ( $(call flat_time,$(FLAT_BROKEN)/missing,func,SS,\
	  $(call flat_top,$(TOP_SDC_DIR)/pfp_top.func.sdc,$(FLAT_BROKEN)/missing/pfp_top.spef,$(FLAT_SLICES))) ) \
	  > $(FLAT_BROKEN)/missing.out 2>&1; then \
	  echo "the flat timing passed without the top's parasitics"; exit 1; fi
	@grep '^error: missing .*pfp_top.spef' $(FLAT_BROKEN)/missing.out
	@echo "the flat timing failed the cut clock, the instance without parasitics and the missing file, as it should"
