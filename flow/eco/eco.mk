HASH = build/pfp_top_hash
HASH_COPY = build/eco/hash
HASH_RTL = $(patsubst rtl/%,$(HASH_COPY)/rtl/%,$(TOP_RTL))

# the signed-off top that the change starts from, read as it stands: only the content of its files enters the
# stamps, so that a call here never rebuilds the base
ECO_BASE ?= $(TOP)

# synthesis of the changed RTL
# the top's own settings, with the copy's RTL and outputs of its own. Its netlist is the reference of the change's
# equivalence check.
HASH_SYNTH_ENV = $(TOP_SYNTH_ENV) RTL_FILES="$(HASH_RTL)" SYNTH_NETLIST=$(HASH)/synth/pfp_top.v \
  SYNTH_STAGES=$(HASH)/synth/stages SYNTH_REPORTS=$(HASH)/synth/reports

# patch
# each gate whose function changes keeps its place and master, with one input on a spare gate and the other on a
# register output. A spare master is taken in the order given.
ECO_SPARE_FUNCTIONS ?= XNOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
ECO_DERIVE = python3 flow/eco/derive_patch.py --base $(ECO_BASE)/synth/pfp_top.v --changed $(HASH)/synth/pfp_top.v \
  --liberty $(SLOW_LIBS) --block-lef $(SLICE_LEF)

.PHONY: synth-top-hash eco-derive-selftest
synth-top-hash: $(HASH)/synth/pfp_top.v

$(HASH)/synth/inputs.sha: FORCE
	$(call content_stamp,$(HASH_RTL) $(SLICE_LIB) $(SLICE_LEF) tools/synth.tcl $(TOP_SDC),$(HASH_SYNTH_ENV) $(TOOL_VERSIONS))

$(HASH)/synth/pfp_top.v: $(HASH)/synth/inputs.sha
	rm -rf $(HASH)/synth/stages $(HASH)/synth/reports
	@echo "$@"
	@$(HASH_SYNTH_ENV) $(call synthesize,$(HASH)/synth/synth.log)
	$(call check_synthesis_log,$(HASH)/synth/synth.log)
	python3 flow/common/netlist_summary.py $@ > $(HASH)/synth/reports/summary.txt
	cat $(HASH)/synth/reports/summary.txt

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
