HASH = build/pfp_top_hash
HASH_COPY = $(ECO_HASH)
HASH_RTL = $(patsubst rtl/%,$(HASH_COPY)/rtl/%,$(TOP_RTL))

# the signed-off top that the change starts from, read as it stands: no base file is a prerequisite and only the
# content of the files enters the stamps, so that a call here never rebuilds the base or the slice
ECO_BASE ?= $(TOP)
ECO_BASE_FILES = $(ECO_BASE)/synth/pfp_top.v $(ECO_BASE)/final/pfp_top.odb $(ECO_BASE)/final/pfp_top.def \
  $(ECO_BASE)/final/pfp_top.spef $(ECO_BASE)/final/pfp_top.gds $(ECO_BASE)/place/spares.csv \
  $(SLICE)/final/pfp_slice.gds $(SLICE_LEF) $(SLICE_LIB) $(SLICE_FAST_LIB)

# synthesis of the changed RTL
# the top's own settings, with the copy's RTL and outputs of its own. Its netlist is the reference of the change's
# equivalence check.
HASH_SYNTH_ENV = $(TOP_SYNTH_ENV) RTL_FILES="$(HASH_RTL)" SYNTH_NETLIST=$(HASH)/synth/pfp_top.v \
  SYNTH_STAGES=$(HASH)/synth/stages SYNTH_REPORTS=$(HASH)/synth/reports

# patch
# each gate whose function changes keeps its place and master, with one input on a spare gate and the other on a
# register output. The spare is of the first two-input master of the spare plan that gives the new function.
ECO_SPARE_FUNCTIONS ?= $(shell awk -F, 'NR > 1 && $$2 ~ /^(X?N?OR2|NAND2)x/ { print $$2 }' \
  $(ECO_BASE)/place/spares.csv 2> /dev/null | sort -u)
ECO_DERIVE = python3 flow/eco/derive_patch.py --base $(ECO_BASE)/synth/pfp_top.v --changed $(HASH)/synth/pfp_top.v \
  --liberty $(SLOW_LIBS) --block-lef $(SLICE_LEF)

# routing of the changed nets
# every changed net loses its wires and is routed anew, the other nets held as they are. Two changed nets run on
# M7 in the base, so the masks up to M7 change whatever layers the new wires take. M5 and M7 closed as top layer
# and M3, M4 and M6 did not, and M7 leaves the router the most room (design plan, section Metal-only changes). With
# ECO_CUT = branches a net that only lost pins keeps its wires above ECO_TOP_LAYER; that closed with M4 as top
# layer and changed the same masks. A tapped net with wires above ECO_TAP_LAYER counts ECO_TAP_PENALTY um farther.
ECO_BOTTOM_LAYER = M2
ECO_TOP_LAYER = M7
ECO_CUT = all
ECO_TAP_LAYER = M3
ECO_TAP_PENALTY = 20
ECO_LEFS = $(CELL_LEFS) $(abspath $(SLICE_LEF))
ECO_LAYOUT_ENV = TECH_LEF=$(TECH_LEF) LEF_FILES="$(ECO_LEFS)"

HASH_GDS_ARGS = -rd def_file=$(HASH)/final/pfp_top.def -rd gds_out=$(HASH)/final/pfp_top.gds \
  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(abspath $(SLICE_LEF))" \
  -rd cell_gds_files="$(KIT_GDS)" -rd block_gds_files=$(SLICE)/final/pfp_slice.gds -rd empty_cells="fakeregfile_*"

.PHONY: synth-top-hash eco-top-hash eco-derive-selftest eco-wiring-selftest
eco-top-hash: $(HASH)/final/pfp_top.gds $(HASH)/final/wiring_check.txt $(HASH)/reports/timing.txt
synth-top-hash: $(HASH)/synth/pfp_top.v

$(HASH)/synth/inputs.sha: eco-copy FORCE
	$(call content_stamp,$(HASH_RTL) $(SLICE_LIB) $(SLICE_LEF) tools/synth.tcl $(TOP_SDC),$(HASH_SYNTH_ENV) $(TOOL_VERSIONS))

$(HASH)/synth/pfp_top.v: $(HASH)/synth/inputs.sha
	rm -rf $(HASH)/synth/stages $(HASH)/synth/reports
	@echo "$@"
	@$(HASH_SYNTH_ENV) $(call synthesize,$(HASH)/synth/synth.log)
	$(call check_synthesis_log,$(HASH)/synth/synth.log)
	python3 flow/common/netlist_summary.py $@ > $(HASH)/synth/reports/summary.txt
	cat $(HASH)/synth/reports/summary.txt

$(HASH)/base.sha: FORCE
	@ls $(ECO_BASE_FILES) > /dev/null
	$(call content_stamp,$(ECO_BASE_FILES),$(ECO_BASE))

$(HASH)/eco/patch.sha: FORCE
	$(call content_stamp,$(ECO_BASE)/synth/pfp_top.v $(SLICE_LEF) flow/eco/derive_patch.py checks/common/netlist.py \
	  checks/common/liberty.py,$(ECO_DERIVE) $(ECO_SPARE_FUNCTIONS))

$(HASH)/eco/patch.txt: $(HASH)/synth/pfp_top.v $(HASH)/eco/patch.sha
	@echo "$@"
	@$(ECO_DERIVE) --spare-functions $(ECO_SPARE_FUNCTIONS) --patch $@.next > $(HASH)/eco/patch.log; \
	  status=$$?; cat $(HASH)/eco/patch.log; test $$status -eq 0
	@mv $@.next $@

# the derivation must refuse a change that the spares cannot take and two netlists of the same function
eco-derive-selftest: $(HASH)/synth/pfp_top.v
	@mkdir -p $(HASH)/selftest
	@if $(ECO_DERIVE) --spare-functions NAND2x1_ASAP7_75t_R --patch $(HASH)/selftest/nand.txt \
	  > $(HASH)/selftest/nand.log; then echo "the derivation mapped the hash onto NAND2 spares"; exit 1; fi
	@grep '^derive_patch: FAIL, no spare of NAND2x1_ASAP7_75t_R with' $(HASH)/selftest/nand.log
	@if python3 flow/eco/derive_patch.py --base $(ECO_BASE)/synth/pfp_top.v --changed $(ECO_BASE)/synth/pfp_top.v \
	  --liberty $(SLOW_LIBS) --block-lef $(SLICE_LEF) --spare-functions $(ECO_SPARE_FUNCTIONS) \
	  --patch $(HASH)/selftest/same.txt > $(HASH)/selftest/same.log; then \
	  echo "the derivation found a change between a netlist and itself"; exit 1; fi
	@grep '^derive_patch: FAIL, the two netlists have the same function' $(HASH)/selftest/same.log
	@echo "the derivation refused the NAND2 spares and the unchanged netlist, as it should"

# remapped gates and spares, with the changed nets still on the base's wires
$(HASH)/eco/patched.def: $(HASH)/eco/patch.txt $(HASH)/base.sha $(HASH)/eco/route.sha flow/eco/remap.tcl
	@echo "$@"
	@INPUT_DB=$(ECO_BASE)/final/pfp_top.odb PATCH=$< SPARE_PLAN=$(ECO_BASE)/place/spares.csv \
	  ECO_TAP_LAYER=$(ECO_TAP_LAYER) ECO_TAP_PENALTY=$(ECO_TAP_PENALTY) \
	  ECO_REPORT=$(HASH)/eco/spares.txt CHANGED_NETS=$(HASH)/eco/changed_nets.txt USED_SPARES=$(HASH)/eco/used_spares.txt \
	  DONT_TOUCH_LIST=$(HASH)/eco/dont_touch.txt PATCHED_DEF=$@ $(call lay_out,flow/eco/remap.tcl,$(HASH)/eco/remap.log)
	@grep '^remap:' $(HASH)/eco/remap.log
	@cat $(HASH)/eco/spares.txt

# the changed nets' wires cut back, then the nets that gained pins or have none routed in a session of their own,
# and their wiring put into the patched layout
$(HASH)/eco/route.sha: FORCE
	$(call content_stamp,flow/eco/prune.py flow/eco/def_nets.py flow/eco/route.tcl flow/eco/splice.py,\
	  $(ECO_BOTTOM_LAYER) $(ECO_TOP_LAYER) $(ECO_CUT) $(ECO_TAP_LAYER) $(ECO_TAP_PENALTY) $(ECO_LAYOUT_ENV) $(TOOL_VERSIONS))

$(HASH)/eco/pruned.def: $(HASH)/eco/patched.def $(HASH)/eco/route.sha
	@python3 flow/eco/prune.py --base $(ECO_BASE)/final/pfp_top.def --patched $< \
	  --changed $(HASH)/eco/changed_nets.txt --lef $(TECH_LEF) $(ECO_LEFS) --cut $(ECO_CUT) --top-layer $(ECO_TOP_LAYER) \
	  --output $@.next --route-nets $(HASH)/eco/route_nets.txt > $(HASH)/eco/prune.log; \
	  status=$$?; tail -1 $(HASH)/eco/prune.log; test $$status -eq 0
	@mv $@.next $@

$(HASH)/eco/routed.def: $(HASH)/eco/pruned.def
	@echo "$@"
	@$(ECO_LAYOUT_ENV) PATCHED_DEF=$< ROUTE_NETS=$(HASH)/eco/route_nets.txt ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) \
	  ECO_TOP_LAYER=$(ECO_TOP_LAYER) ROUTE_DRC_REPORT=$(HASH)/eco/route.drc.rpt ROUTED_DEF=$@ \
	  CHANGED_NETS=$(HASH)/eco/changed_nets.txt PATCH=$(HASH)/eco/patch.txt \
	  ROUTE_NETS_OUT=$(HASH)/eco/routed_nets.txt SWAPPED_GATES=$(HASH)/eco/swapped_gates.txt \
	  $(call lay_out,flow/eco/route.tcl,$(HASH)/eco/route.log)
	@grep '^route:' $(HASH)/eco/route.log
	@if grep -q '^violation type' $(HASH)/eco/route.drc.rpt; then \
	  echo "$$(grep -c '^violation type' $(HASH)/eco/route.drc.rpt) router DRC violations"; mv $@ $@.failed; exit 1; fi

$(HASH)/eco/spliced.def: $(HASH)/eco/routed.def
	@python3 flow/eco/splice.py --patched $(HASH)/eco/pruned.def --routed $< \
	  --route-nets $(HASH)/eco/routed_nets.txt --swapped $(HASH)/eco/swapped_gates.txt --output $@

# final layout, netlist, parasitics and GDS of the changed top
$(HASH)/final/pfp_top.odb: $(HASH)/eco/spliced.def flow/eco/final.tcl
	@echo "$@"
	@mkdir -p $(@D)
	@$(ECO_LAYOUT_ENV) SPLICED_DEF=$< DONT_TOUCH_LIST=$(HASH)/eco/dont_touch.txt CHANGED_NETS=$(HASH)/eco/changed_nets.txt \
	  OUTPUT=$(HASH)/final/pfp_top TAP_CELL=TAPCELL_ASAP7_75t_R FILL_CELLS="$(TOP_FILL_CELLS)" \
	  ROUTE_DRC_REPORT=$(HASH)/final/drc.rpt \
	  $(call lay_out,flow/eco/final.tcl,$(HASH)/final/final.log)
	@grep '^final:' $(HASH)/final/final.log
	@cp $(HASH)/eco/used_spares.txt $(HASH)/final/used_spares.txt

$(HASH)/final/pfp_top.spef: $(HASH)/final/pfp_top.odb flow/common/extract.tcl
	@echo "$@"
	@$(call extract,$(HASH)/final/pfp_top.def,$(CELL_LEFS) $(SLICE_LEF),$@,$(HASH)/final/extract.log)

$(HASH)/final/pfp_top.gds: $(HASH)/final/pfp_top.odb $(HASH)/base.sha flow/common/gds_merge.py
	@echo "$@"
	@$(call merge_gds,flow/common/gds_merge.py,$(HASH_GDS_ARGS),$(HASH)/final/gds.log)
	@cat $(HASH)/final/gds.log

# every net outside the change keeps the base's wiring, and every cell its place
ECO_WIRING_CHECK = python3 flow/eco/wiring_check.py --base $(ECO_BASE)/final/pfp_top.def \
  --changed-nets $(HASH)/eco/changed_nets.txt

$(HASH)/final/wiring_check.txt: $(HASH)/final/pfp_top.odb flow/eco/wiring_check.py flow/eco/def_nets.py
	@$(ECO_WIRING_CHECK) --layout $(HASH)/final/pfp_top.def > $@.next || { cat $@.next; exit 1; }
	@mv $@.next $@
	@cat $@

# the check must fail on the changed top with one unchanged net's wire moved by a track
eco-wiring-selftest: $(HASH)/final/pfp_top.odb flow/eco/wiring_check.py
	@mkdir -p $(HASH)/selftest
	@python3 flow/eco/wiring_check.py --break $(HASH)/final/pfp_top.def $(HASH)/selftest/moved_wire.def \
	  --changed-nets $(HASH)/eco/changed_nets.txt > $(HASH)/selftest/moved_wire.txt
	@if $(ECO_WIRING_CHECK) --layout $(HASH)/selftest/moved_wire.def > $(HASH)/selftest/wiring.txt; then \
	  cat $(HASH)/selftest/wiring.txt; echo "the wiring check passed a moved wire"; exit 1; fi
	@grep -F "miss: net $$(cat $(HASH)/selftest/moved_wire.txt) differs from the base" $(HASH)/selftest/wiring.txt
	@rm $(HASH)/selftest/moved_wire.def
	@echo "the wiring check failed the moved wire, as it should"

# timing of the base and of the changed top on their extracted wires, in every mode at both corners, with the
# worst slack of the paths through the changed gates and their spares
HASH_TIMING_ENV = $(TOP_ENV) $(TOP_CORNER_ENV) PARASITICS=extracted CLOCK_TREE_BUILT=1 REPORTS=$(HASH)/reports
HASH_TIMING_DB_base = $(ECO_BASE)/final/pfp_top.odb
HASH_TIMING_DB_eco = $(HASH)/final/pfp_top.odb
HASH_TIMING_SPEF_base = $(ECO_BASE)/final/pfp_top.spef
HASH_TIMING_SPEF_eco = $(HASH)/final/pfp_top.spef
HASH_TIMING_INPUTS_base = $(HASH)/base.sha
HASH_TIMING_INPUTS_eco = $(HASH)/final/pfp_top.spef

define hash_timing
$(HASH)/reports/$(1).$(2).txt: $$(HASH_TIMING_INPUTS_$(1)) $(HASH)/eco/patched.def flow/eco/timing.tcl \
  flow/top/stage_report.tcl flow/common/stage_report.tcl $(TOP_OPEN) $(TOP_SDC_DIR)/pfp_top.$(2).sdc
	@mkdir -p $(HASH)/reports
	@$$(HASH_TIMING_ENV) INPUT_DB=$$(HASH_TIMING_DB_$(1)) SPEF=$$(HASH_TIMING_SPEF_$(1)) \
	  SDC=$(TOP_SDC_DIR)/pfp_top.$(2).sdc STAGE=$(1) MODE=$(2) REPORT_NAME=$(1).$(2) \
	  CHANGED_CELLS="$$$$(cut -d' ' -f1 $(HASH)/eco/patch.txt) $$$$(cat $(HASH)/eco/used_spares.txt)" \
	  $$(call lay_out,flow/eco/timing.tcl,$(HASH)/reports/$(1).$(2).log)
	@$$(call check_constraints_log,$(HASH)/reports/$(1).$(2).log)
endef
$(foreach stage,base eco,$(foreach mode,$(TOP_MODES),$(eval $(call hash_timing,$(stage),$(mode)))))

$(HASH)/reports/timing.txt: $(foreach stage,base eco,$(foreach mode,$(TOP_MODES),$(HASH)/reports/$(stage).$(mode).txt)) \
  flow/common/stage_table.py flow/eco/changed_paths.py
	@for stage in base eco; do python3 flow/common/stage_table.py --reports $(HASH)/reports --stage $$stage \
	  --modes $(TOP_MODES) || exit 1; echo; done > $@
	@python3 flow/eco/changed_paths.py --reports $(HASH)/reports --modes $(TOP_MODES) >> $@
	@cat $@
