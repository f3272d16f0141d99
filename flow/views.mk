# hand-off views
# each level's views are written from its final stage outputs into a folder of their own, the slice's by copying
# what its flow writes for the top
VIEWS = build/views
VIEW_LEVELS ?= pfp_slice pfp_top
VIEW_CELL_pfp_slice = pfp_slice
VIEW_CELL_pfp_top = pfp_top
# $(call view_prefix,LEVEL): the folder and file prefix of a level's views
view_prefix = $(VIEWS)/$(1)/$(VIEW_CELL_$(1))
VIEW_CORNERS = ss tt ff
VIEW_MODES = func memtest shift
VIEW_TIMER = openroad -no_splash -exit -threads $(THREADS)

VIEW_FILES = $(foreach level,$(VIEW_LEVELS),$(addprefix $(call view_prefix,$(level)),.gds .lef .v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),.$(mode).sdc)))

.PHONY: views
views: $(VIEW_FILES) views-readback

# slice
$(VIEWS)/pfp_slice/pfp_slice.gds: $(SLICE)/final/pfp_slice.gds
	@mkdir -p $(@D)
	@cp $< $@

$(VIEWS)/pfp_slice/pfp_slice.v: $(SLICE)/final/pfp_slice.odb
	@mkdir -p $(@D)
	@cp $(SLICE)/final/pfp_slice.v $@

$(VIEWS)/pfp_slice/pfp_slice.lef: $(SLICE_VIEWS_FINAL).lef
	@mkdir -p $(@D)
	@cp $< $@

$(VIEWS)/pfp_slice/pfp_slice_%.lib: $(SLICE_VIEWS_FINAL)_%.lib
	@mkdir -p $(@D)
	@cp $< $@

# the parasitics that each corner's timing model was written from
$(VIEWS)/pfp_slice/pfp_slice_%.spef: $(SLICE_VIEWS_FINAL)_%.lib
	@mkdir -p $(@D)
	@cp $(SLICE_VIEWS_FINAL)_$*.spef $@

# top, whose abstract, timing models and parasitics the top's flow writes here
$(VIEWS)/pfp_top/pfp_top.gds: $(TOP)/final/pfp_top.gds
	@mkdir -p $(@D)
	@cp $< $@

$(VIEWS)/pfp_top/pfp_top.v: $(TOP)/final/pfp_top.odb
	@mkdir -p $(@D)
	@cp $(TOP)/final/pfp_top.v $@

# constraints
# each mode's constraints are read on the final netlist with the tree built and written out resolved, so that the
# port budgets name the register nearest the mean clock arrival and the file needs no script to read. They are read
# before the parasitics, as in the flow's stage reports, so that the same register is chosen.
VIEW_REPORT_CORNERS = SS FF
VIEW_LEFS_pfp_slice = $(CELL_LEFS) $(MACRO_LEFS)
VIEW_LEFS_pfp_top = $(CELL_LEFS) $(VIEWS)/pfp_slice/pfp_slice.lef
VIEW_LIBS_pfp_slice_SS = $(SLOW_LIBS) $(MACRO_LIBS)
VIEW_LIBS_pfp_slice_FF = $(FAST_LIBS) $(MACRO_LIBS)
VIEW_LIBS_pfp_top_SS = $(SLOW_LIBS) $(VIEWS)/pfp_slice/pfp_slice_ss.lib
VIEW_LIBS_pfp_top_FF = $(FAST_LIBS) $(VIEWS)/pfp_slice/pfp_slice_ff.lib
VIEW_SDC_DIR_pfp_slice = constraints
VIEW_SDC_DIR_pfp_top = $(TOP_SDC_DIR)

# $(call view_timing_env,LEVEL): the level's netlist, libraries and parasitics at the corners of the flow's reports
view_timing_env = DESIGN=$(VIEW_CELL_$(1)) NETLIST=$(call view_prefix,$(1)).v CORNERS="$(VIEW_REPORT_CORNERS)" \
  $(foreach corner,$(VIEW_REPORT_CORNERS),LIB_FILES_$(corner)="$(VIEW_LIBS_$(1)_$(corner))" \
  SPEF_$(corner)=$(call view_prefix,$(1))_$(call lower,$(corner)).spef)
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

define view_sdc
$(call view_prefix,$(1)).$(2).sdc: $(call view_prefix,$(1)).v $(foreach corner,$(VIEW_REPORT_CORNERS),\
  $(VIEW_LIBS_$(1)_$(corner)) $(call view_prefix,$(1))_$(call lower,$(corner)).spef) $(VIEW_LEFS_$(1)) \
  $(wildcard $(VIEW_SDC_DIR_$(1))/$(VIEW_CELL_$(1)).*.sdc) flow/common/handoff_sdc.tcl
	@echo "$$@"
	@mkdir -p build/$(1)/views
	@$$(call view_timing_env,$(1)) TECH_LEF=$$(TECH_LEF) LEF_FILES="$$(VIEW_LEFS_$(1))" \
	  SDC=$(VIEW_SDC_DIR_$(1))/$(VIEW_CELL_$(1)).$(2).sdc VIEW_SDC=$$@.part \
	  $$(VIEW_TIMER) flow/common/handoff_sdc.tcl > build/$(1)/views/$(VIEW_CELL_$(1)).$(2).sdc.log 2>&1 || \
	  { tail -5 build/$(1)/views/$(VIEW_CELL_$(1)).$(2).sdc.log; exit 1; }
	@if grep -n -E '^source|/opt/|$$(CURDIR)|mean_arrival' $$@.part; then echo "$$@ names a script or a path"; exit 1; fi
	@mv $$@.part $$@
endef
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(level),$(mode)))))
