PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIBS = $(PLATFORM_DIR)/lib/NLDM
KIT_VTS = LVT SLVT RVT

# $(call corner_libs,CORNER): the cells of one corner (SS, TT or FF), every threshold
corner_libs = $(strip $(foreach vt,$(KIT_VTS),\
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
MACRO_LIBS = $(KIT_LIBS)/fakeregfile_128x64.lib $(KIT_LIBS)/fakeregfile_64x64.lib

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# extraction rules, one set for every corner, and the cells' layouts
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# each cut layer's resistance in ohms, the kit's via values for the estimate (setRC.tcl, in kilohms), which the
# technology LEF leaves out. V9 has none there and takes V8's.
CUT_RESISTANCE = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

# $(call extract,DEF,LEFS,SPEF,LOG): the wires' parasitics of a layout, by the open extractor with every via's
# resistance
EXTRACTOR = openroad -no_splash -exit -threads $(THREADS)
extract = TECH_LEF=$(TECH_LEF) LEF_FILES="$(2)" DEF=$(1) SPEF=$(3) RCX_RULES=$(RCX_RULES) \
  CUT_RESISTANCE="$(CUT_RESISTANCE)" $(EXTRACTOR) flow/common/extract.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
KIT_GDS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

KIT_ENV = TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(MACRO_LEFS)" LIB_FILES="$(SLOW_LIBS)" \
  MACRO_LIB_FILES="$(MACRO_LIBS)" RC_TCL=$(PLATFORM_DIR)/setRC.tcl TRACKS_TCL=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
  PLACE_SITE=asap7sc7p5t

# $(call content_stamp,FILES,WORDS): the stamp holds a hash of the files' content and the words, and is rewritten
# only when that hash changes, so a stage that depends on it runs again on new content, not on new dates
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

.PHONY: FORCE
FORCE:
