HASH = build/pfp_top_hash
HASH_COPY = build/eco/hash
HASH_RTL = $(patsubst rtl/%,$(HASH_COPY)/rtl/%,$(TOP_RTL))

# synthesis of the changed RTL
# the top's own settings, with the copy's RTL and outputs of its own. Its netlist is the reference of the change's
# equivalence check.
HASH_SYNTH_ENV = $(TOP_SYNTH_ENV) RTL_FILES="$(HASH_RTL)" SYNTH_NETLIST=$(HASH)/synth/pfp_top.v \
  SYNTH_STAGES=$(HASH)/synth/stages SYNTH_REPORTS=$(HASH)/synth/reports

.PHONY: synth-top-hash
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
