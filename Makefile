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
