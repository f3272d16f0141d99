# tables of the integration reference, from the final layouts and netlists of both levels
INTEGRATION_BUILD ?= build
INTEGRATION_TOP_DEF ?= $(INTEGRATION_BUILD)/pfp_top/final/pfp_top.def
INTEGRATION_SLICE_DEF ?= $(INTEGRATION_BUILD)/pfp_slice/final/pfp_slice.def
INTEGRATION_TOP_NETLIST ?= $(INTEGRATION_BUILD)/pfp_top/final/pfp_top.v
INTEGRATION_SLICE_NETLIST ?= $(INTEGRATION_BUILD)/pfp_slice/final/pfp_slice.v
INTEGRATION_TOP_CHAINS ?= $(INTEGRATION_BUILD)/own_checks/top/scan_shift/chains.txt
INTEGRATION_SLICE_CHAINS ?= $(INTEGRATION_BUILD)/own_checks/slice/scan_shift/chains.txt
INTEGRATION_RUNS ?=
INTEGRATION_SIGNOFF ?= $(INTEGRATION_BUILD)/signoff
INTEGRATION_DROP_REPORTS = $(foreach run,pfp_slice pfp_slice.memory_test pfp_top pfp_top.memory_test,\
  $(INTEGRATION_SIGNOFF)/$(run)/report.json)
INTEGRATION_TABLES ?= doc/generated
INTEGRATION_SDC = $(wildcard constraints/pfp_*.sdc)

.PHONY: integration-tables
integration-tables: $(INTEGRATION_TOP_DEF) $(INTEGRATION_SLICE_DEF) $(INTEGRATION_TOP_NETLIST) \
  $(INTEGRATION_SLICE_NETLIST) $(INTEGRATION_TOP_CHAINS) $(INTEGRATION_SLICE_CHAINS) $(INTEGRATION_SDC) \
  $(INTEGRATION_DROP_REPORTS)
	python3 doc/generate/layout_tables.py --top-def $(INTEGRATION_TOP_DEF) --block-def $(INTEGRATION_SLICE_DEF) \
	  --runs "$(INTEGRATION_RUNS)" --pins-top $(INTEGRATION_TABLES)/pins_top.rst \
	  --pins-block $(INTEGRATION_TABLES)/pins_slice.rst --grid $(INTEGRATION_TABLES)/supply.rst
	python3 doc/generate/budget_tables.py --sdc-dir constraints --runs "$(INTEGRATION_RUNS)" \
	  --netlist $(INTEGRATION_TOP_NETLIST) $(INTEGRATION_SLICE_NETLIST) --output $(INTEGRATION_TABLES)/budgets.rst
	python3 doc/generate/netlist_tables.py --top-netlist $(INTEGRATION_TOP_NETLIST) \
	  --block-netlist $(INTEGRATION_SLICE_NETLIST) --liberty $(SLOW_LIBS) --sdc-dir constraints \
	  --scan-report $(INTEGRATION_TOP_CHAINS) --block-scan-report $(INTEGRATION_SLICE_CHAINS) --runs "$(INTEGRATION_RUNS)" \
	  --collars $(INTEGRATION_TABLES)/collars.rst --scan-chains $(INTEGRATION_TABLES)/chains.rst
	python3 doc/generate/drop_tables.py --slice-func $(INTEGRATION_SIGNOFF)/pfp_slice/report.json \
	  --slice-memtest $(INTEGRATION_SIGNOFF)/pfp_slice.memory_test/report.json \
	  --top-func $(INTEGRATION_SIGNOFF)/pfp_top/report.json --top-memtest $(INTEGRATION_SIGNOFF)/pfp_top.memory_test/report.json \
	  --runs "$(INTEGRATION_RUNS)" --output $(INTEGRATION_TABLES)/drop.rst
