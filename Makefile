THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
SHELL = /bin/bash

.PHONY: all help clean-slice
all: place-slice

help:
	@echo "place-slice      the slice from synthesis through placement, with its timing report, picture and checks"
	@echo "synth-slice, floorplan-slice, pdn-slice, scan-slice   the slice up to that stage"
	@echo "equivalence-slice    the placed slice's netlist against the RTL"
	@echo "floorplan-targets-selftest   the floorplan check on a layout that breaks it"
	@echo "place-top        the top from synthesis through placement, with the slice's views, its report, picture and checks"
	@echo "slice-views, synth-top, floorplan-top, pdn-top, scan-top   the top up to that stage"
	@echo "own-checks       scan shift, SLVT share, collar delay and outline (CHECK_LEVEL=slice or top)"
	@echo "own-checks-selftest   each own check seen to fail on a broken input"
	@echo "bench            the testbench's runs on the RTL"
	@echo "model            the protocol models"
	@echo "views            hand-off views of both levels under build/views, each read back once"
	@echo "views-readback-selftest   each read-back of the views seen to fail on a broken input"
	@echo "signoff          both levels rebuilt to GDS, the sign-off command on each, and the own checks on the final layouts"
	@echo "ci               what CI runs at every landing"
	@echo "integration-tables   the pin, supply, budget, collar and chain tables of doc/integration.rst"
	@echo "stream-hash      the stream hash checked over every requester ID, with stream-hash-selftest"
	@echo "THREADS=$(THREADS) sets the threads of each run"

include tools/tools.mk
include flow/common/kit.mk
include flow/slice/slice.mk
-include tb/bench.mk
-include model/model.mk
-include flow/top/top.mk
-include checks/checks.mk
include doc/generate/integration.mk
include flow/views.mk
include checks/views_readback/views_readback.mk
include checks/stream_hash/stream_hash.mk

clean-slice:
	rm -rf build/pfp_slice/synth build/pfp_slice/floorplan build/pfp_slice/pdn build/pfp_slice/scan \
	  build/pfp_slice/place build/pfp_slice/reports build/pfp_slice/pictures build/pfp_slice/equivalence

# what CI runs at every landing: the sign-off tool's function checks on both levels with coverage and the mutant
# draws, the stream hash check with its self-test, the slice through placement with its equivalence proof, the early
# constraint checks of both levels and the floorplan check's self-test; the top's early check reads the slice's
# routed views, so the slice is routed too. The top's mutant draw is the longest step, so it runs on 7 threads
# beside the slice's function checks followed by the flow on the other 7.
CI_THREADS = 7
SIGNOFF_RUN = signoff run -j $(CI_THREADS)

.PHONY: ci ci-top-function ci-slice ci-slice-function ci-flow
ci:
	signoff lock
	$(MAKE) --no-print-directory stream-hash stream-hash-selftest
	$(MAKE) --no-print-directory -j 2 ci-top-function ci-slice

ci-top-function:
	$(SIGNOFF_RUN) signoff/pfp_top.toml --only lock,design,bench,coverage,mutants --out build/ci/pfp_top.function

ci-slice:
	$(MAKE) --no-print-directory ci-slice-function
	$(MAKE) --no-print-directory ci-flow

ci-slice-function:
	$(SIGNOFF_RUN) signoff/pfp_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/pfp_slice.function

ci-flow:
	$(MAKE) place-slice equivalence-slice floorplan-targets-selftest THREADS=$(CI_THREADS)
	$(SIGNOFF_RUN) signoff/pfp_slice.toml --early build/pfp_slice/place/pfp_slice.def --out build/ci/pfp_slice.early
	$(MAKE) route-slice views-slice synth-top THREADS=$(CI_THREADS)
	$(SIGNOFF_RUN) signoff/pfp_top.toml --early build/pfp_top/synth/pfp_top.v --out build/ci/pfp_top.early

# sign-off: both levels rebuilt to GDS, the sign-off command on each with the functional workload and, for the
# drop, the memory-test workload, then the project's own checks on the final layouts. The slice's sign-off runs
# beside the top's build, on 7 threads against 8. Every step runs, and the target fails if any of them failed.
SIGNOFF_THREADS = 8
SIGNOFF_SIDE_THREADS = 7
SIGNOFF_SLICE_STEPS = "signoff run -j $(SIGNOFF_SIDE_THREADS) signoff/pfp_slice.toml" \
  "signoff run -j $(SIGNOFF_SIDE_THREADS) signoff/pfp_slice.toml -D activity=memory_test --only ir \
    --out build/signoff/pfp_slice.memory_test" \
  "$(MAKE) own-checks CHECK_LEVEL=slice CHECK_STAGE=final THREADS=$(SIGNOFF_SIDE_THREADS)"
SIGNOFF_TOP_STEPS = "signoff run -j $(SIGNOFF_THREADS) signoff/pfp_top.toml" \
  "signoff run -j $(SIGNOFF_THREADS) signoff/pfp_top.toml -D activity=memory_test --only ir \
    --out build/signoff/pfp_top.memory_test" \
  "$(MAKE) own-checks CHECK_LEVEL=top CHECK_STAGE=final THREADS=$(SIGNOFF_THREADS)" \
  "$(MAKE) spare-cells-selftest CHECK_LEVEL=top CHECK_STAGE=final THREADS=$(SIGNOFF_THREADS)" \
  "$(MAKE) floorplan-targets-top-selftest THREADS=$(SIGNOFF_THREADS)" \
  "$(MAKE) four-state-reset THREADS=$(SIGNOFF_THREADS)" \
  "$(MAKE) flat-timing THREADS=$(SIGNOFF_THREADS)"

# $(call run_steps,STEPS): every step runs, and the recipe fails if any failed
run_steps = status=0; for step in $(1); do \
  echo "== $$step"; if ! bash -c "$$step"; then echo "== failed: $$step"; status=1; fi; \
  done; exit $$status

.PHONY: signoff signoff-slice-steps signoff-top-steps
signoff:
	$(MAKE) route-slice views-slice THREADS=$(SIGNOFF_THREADS)
	@mkdir -p build/signoff
	@status=0; \
	$(MAKE) --no-print-directory -j 2 -k signoff-slice-steps route-top THREADS=$(SIGNOFF_THREADS) || status=1; \
	$(MAKE) --no-print-directory signoff-top-steps || status=1; \
	exit $$status

signoff-slice-steps:
	@$(call run_steps,$(SIGNOFF_SLICE_STEPS))

signoff-top-steps:
	@$(call run_steps,$(SIGNOFF_TOP_STEPS))

# the small pictures under runs/, which are committed: the slice routed and the top placed and routed
.PHONY: runs-pictures
runs-pictures:
	@mkdir -p runs/pictures
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF=build/pfp_slice/final/pfp_slice.def \
	  PICTURE=runs/pictures/pfp_slice_routed.png PICTURE_RESOLUTION=0.1 \
	  $(call draw,flow/common/picture.tcl,build/pfp_slice/pictures/runs.log)
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) build/pfp_slice/views/pfp_slice_routed.lef" DEF=build/pfp_top/place/pfp_top.def \
	  PICTURE=runs/pictures/pfp_top_placed.png PICTURE_RESOLUTION=0.5 \
	  $(call draw,flow/common/picture.tcl,build/pfp_top/pictures/runs.log)
	if [ -f build/pfp_top/final/pfp_top.def ]; then \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) build/pfp_slice/views/pfp_slice_routed.lef" DEF=build/pfp_top/final/pfp_top.def \
	    PICTURE=runs/pictures/pfp_top_routed.png PICTURE_RESOLUTION=0.5 \
	    $(call draw,flow/common/picture.tcl,build/pfp_top/pictures/runs_routed.log); fi
