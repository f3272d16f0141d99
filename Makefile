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
	@echo "ci               what CI runs at every landing"
	@echo "THREADS=$(THREADS) sets the threads of each run"

include tools/tools.mk
include flow/common/kit.mk
include flow/slice/slice.mk
-include tb/bench.mk
-include model/model.mk
-include flow/top/top.mk
-include checks/checks.mk

clean-slice:
	rm -rf build/pfp_slice/synth build/pfp_slice/floorplan build/pfp_slice/pdn build/pfp_slice/scan \
	  build/pfp_slice/place build/pfp_slice/reports build/pfp_slice/pictures build/pfp_slice/equivalence
