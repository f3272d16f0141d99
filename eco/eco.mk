ECO_HASH = build/eco/hash
ECO_HASH_PATCH = eco/stream_hash.patch

.PHONY: eco-copy

# rtl/, tb/ and design.json copied to build/eco/hash with the stream hash patch applied; the copy is made again
# only when the digest of the patch and of the sources differs from the one it was made from
eco-copy:
	@digest=$$( { sha256sum $(ECO_HASH_PATCH) eco/copy_design.py design.json; \
	  find rtl tb -type f | LC_ALL=C sort | xargs sha256sum; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_HASH)/digest ] && [ "$$(cat $(ECO_HASH)/digest)" = "$$digest" ]; then \
	  echo "$(ECO_HASH) is up to date"; exit 0; fi; \
	rm -rf $(ECO_HASH); mkdir -p $(ECO_HASH); \
	cp -r rtl tb $(ECO_HASH)/; \
	if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_HASH) \
	  -i $(abspath $(ECO_HASH_PATCH)) > $(ECO_HASH).patch.log 2>&1 \
	  || grep -q -i -E 'offset|fuzz|failed|reject|reversed' $(ECO_HASH).patch.log; then \
	  cat $(ECO_HASH).patch.log; rm -rf $(ECO_HASH); echo "$(ECO_HASH_PATCH) does not apply cleanly"; exit 1; fi; \
	if ! python3 eco/copy_design.py --design design.json --copy $(ECO_HASH) > $(ECO_HASH)/design.json; then \
	  rm -rf $(ECO_HASH); exit 1; fi; \
	echo "$$digest" > $(ECO_HASH)/digest; \
	cat $(ECO_HASH).patch.log; echo "$(ECO_HASH) made from $(ECO_HASH_PATCH)"

# the patched testbench's workload run, with its requester sets, on the patched RTL and, with +hash=base, on the
# base RTL
ECO_BENCH = build/eco/bench
ECO_TB = $(ECO_HASH)/tb
eco_rtl = $(1)/common/pfp_pkg.sv $(filter-out $(1)/common/pfp_pkg.sv,$(sort $(wildcard $(1)/common/*.sv))) \
  $(sort $(wildcard $(1)/slice/*.sv)) $(sort $(wildcard $(1)/top/*.sv)) $(sort $(wildcard $(1)/models/*.v))
eco_bench_sources = $(ECO_TB)/pfp_fault_pkg.sv $(call eco_rtl,$(1)) sim/kit_cells.sv $(ECO_TB)/pfp_bench_pkg.sv \
  $(ECO_TB)/pfp_reference_pkg.sv $(ECO_TB)/pfp_agents_pkg.sv $(ECO_TB)/pfp_tb.sv

# $(call eco_verilate,NAME,RTL_FOLDER)
eco_verilate = mkdir -p $(ECO_BENCH)/$(1) && verilator --binary --timing -j $(THREADS) --top-module pfp_tb -I$(ECO_TB) \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Mdir $(ECO_BENCH)/$(1) $(call eco_bench_sources,$(2)) \
  > $(ECO_BENCH)/$(1).log 2>&1 || { tail -30 $(ECO_BENCH)/$(1).log; exit 1; }

$(ECO_BENCH)/hash/Vpfp_tb: $(call eco_bench_sources,$(ECO_HASH)/rtl) $(ECO_TB)/pfp_runs.svh
	$(call eco_verilate,hash,$(ECO_HASH)/rtl)

$(ECO_BENCH)/base/Vpfp_tb: $(call eco_bench_sources,rtl) $(ECO_TB)/pfp_runs.svh
	$(call eco_verilate,base,rtl)

.PHONY: hash-sets hash-sets-base

hash-sets: eco-copy
	@$(MAKE) --no-print-directory $(ECO_BENCH)/hash/Vpfp_tb
	tb/run_bench.sh $(ECO_BENCH)/hash_logs workload $(ECO_BENCH)/hash/Vpfp_tb

hash-sets-base: eco-copy
	@$(MAKE) --no-print-directory $(ECO_BENCH)/base/Vpfp_tb
	tb/run_bench.sh $(ECO_BENCH)/base_logs workload $(ECO_BENCH)/base/Vpfp_tb +hash=base
