BENCH_BUILD = build/bench
BENCH_RUNS = workload latency single_stream full_ring tag_row ack_errors malformed core_reset apb_reset \
  memory_test memory_faults limits

BENCH_DESIGN = rtl/common/pfp_pkg.sv $(filter-out rtl/common/pfp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/models/*.v))
BENCH_SOURCES = tb/pfp_fault_pkg.sv $(BENCH_DESIGN) sim/kit_cells.sv \
  tb/pfp_bench_pkg.sv tb/pfp_reference_pkg.sv tb/pfp_agents_pkg.sv tb/pfp_tb.sv

.PHONY: bench bench-four-state four-state-reset four-state-reset-selftest

$(BENCH_BUILD)/verilator/Vpfp_tb: $(BENCH_SOURCES) tb/pfp_runs.svh
	mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing -j $(THREADS) --top-module pfp_tb -Itb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Mdir $(BENCH_BUILD)/verilator $(BENCH_SOURCES) \
	  > $(BENCH_BUILD)/verilator.log 2>&1 || { tail -30 $(BENCH_BUILD)/verilator.log; exit 1; }

bench: $(BENCH_BUILD)/verilator/Vpfp_tb
	tb/run_bench.sh $(BENCH_BUILD)/logs "$(BENCH_RUNS)" $<

# the same runs in four-state simulation, with FOUR_STATE_SIM from the tools include
bench-four-state:
	test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set"; exit 1; }
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(BENCH_SOURCES) > $(BENCH_BUILD)/four_state.f
	tb/run_bench.sh $(BENCH_BUILD)/four_state_logs "$(BENCH_RUNS)" \
	  $(FOUR_STATE_SIM) -f $(BENCH_BUILD)/four_state.f +incdir+tb --top pfp_tb

four-state-reset:
	test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set"; exit 1; }
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" checks/four_state_reset/run.sh . $(BENCH_BUILD)/four_state_reset

four-state-reset-selftest:
	test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set"; exit 1; }
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" checks/four_state_reset/selftest.sh $(BENCH_BUILD)/four_state_selftest
