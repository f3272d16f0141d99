# level and stage under check
CHECK_LEVEL ?= slice
CHECK_STAGE ?= place
CHECK_DESIGN = pfp_$(CHECK_LEVEL)
CHECK_LAYOUT = build/$(CHECK_DESIGN)/$(CHECK_STAGE)/$(CHECK_DESIGN)
CHECK_WORK = build/own_checks/$(CHECK_LEVEL)
CHECK_BROKEN = build/own_checks/selftest/$(CHECK_LEVEL)
CHECK_SECONDS = 1800
CHECK_TIMER = openroad -no_splash -exit -threads $(THREADS)
CHECK_LEFS_slice = $(CELL_LEFS) $(MACRO_LEFS)
CHECK_LEFS_top = $(CELL_LEFS) $(SLICE_LEF)
CHECK_LEFS = $(TECH_LEF) $(CHECK_LEFS_$(CHECK_LEVEL))
OWN_CHECKS = scan-shift vt-share collar-delay outline spare-cells
CHECK_MAKE = $(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST))

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS) $(addsuffix -selftest,$(OWN_CHECKS))

own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(CHECK_MAKE) $$check || status=1; done; exit $$status

own-checks-selftest:
	@status=0; for check in $(OWN_CHECKS); do $(CHECK_MAKE) $$check-selftest || status=1; done; exit $$status

# scan shift through every chain
SCAN_SHIFT_NETLISTS_slice = $(CHECK_LAYOUT).v
SCAN_SHIFT_NETLISTS_top = $(CHECK_LAYOUT).v $(SLICE)/$(CHECK_STAGE)/pfp_slice.v
SCAN_SHIFT_NETLISTS = $(SCAN_SHIFT_NETLISTS_$(CHECK_LEVEL))
SCAN_SHIFT_CLOCK_slice = clk
SCAN_SHIFT_CLOCK_top = scan_clk
SCAN_SHIFT_HOLD_slice = test_mode=1 scan_en=1 rst_n=1
SCAN_SHIFT_HOLD_top = test_mode=1 scan_en=1 rst_n=1 preset_n=1
SCAN_SHIFT_CHAINS_slice = 4
SCAN_SHIFT_CHAINS_top = 36
SCAN_SHIFT_WORK = $(CHECK_WORK)/scan_shift
SCAN_SHIFT_MODELS = tb/pfp_fault_pkg.sv $(sort $(wildcard rtl/models/*.v))

scan-shift: $(SCAN_SHIFT_NETLISTS)
	@mkdir -p $(SCAN_SHIFT_WORK)
	@rm -f $(SCAN_SHIFT_WORK)/simulation.status $(SCAN_SHIFT_WORK)/simulation.log
	@python3 checks/scan_shift/scan_shift.py prepare --top $(CHECK_DESIGN) --netlist $(SCAN_SHIFT_NETLISTS) \
	  --liberty $(SLOW_LIBS) --model $(SCAN_SHIFT_MODELS) --work $(SCAN_SHIFT_WORK) --clock $(SCAN_SHIFT_CLOCK_$(CHECK_LEVEL)) \
	  --hold $(SCAN_SHIFT_HOLD_$(CHECK_LEVEL)) --chains $(SCAN_SHIFT_CHAINS_$(CHECK_LEVEL)) \
	  > $(SCAN_SHIFT_WORK)/chains.txt || { cat $(SCAN_SHIFT_WORK)/chains.txt; exit 1; }
	@cat $(SCAN_SHIFT_WORK)/chains.txt
	@timeout $(CHECK_SECONDS) $(call simulate,$(SCAN_SHIFT_WORK)/files.f,scan_shift_bench,$(SCAN_SHIFT_WORK)/simulation.log); \
	  echo $$? > $(SCAN_SHIFT_WORK)/simulation.status
	@python3 checks/scan_shift/scan_shift.py judge --work $(SCAN_SHIFT_WORK) --name "scan_shift $(CHECK_LEVEL)"

# one flop of the level's own netlist loses its scan enable, so that its chain takes functional data
scan-shift-selftest: $(SCAN_SHIFT_NETLISTS)
	@mkdir -p $(CHECK_BROKEN)
	@netlist=$(firstword $(SCAN_SHIFT_NETLISTS)); \
	  flop=$$(grep -n '^ *SDF' $$netlist | sed -n 1000p | cut -d: -f1); \
	  enable=$$(awk -v start=$$flop 'NR > start && /\.SE\(/ { print NR; exit }' $$netlist); \
	  test -n "$$flop" && test -n "$$enable" && sed "$${enable}s/\.SE([^)]*)/.SE(1'b0)/" $$netlist > $(CHECK_BROKEN)/scan_shift.v && \
	  echo "scan enable tied low at$$(sed -n "$${flop}p" $$netlist | cut -d'(' -f1)"
	@if $(CHECK_MAKE) scan-shift SCAN_SHIFT_WORK=$(CHECK_BROKEN)/scan_shift \
	  SCAN_SHIFT_NETLISTS="$(CHECK_BROKEN)/scan_shift.v $(wordlist 2,9,$(SCAN_SHIFT_NETLISTS))" > $(CHECK_BROKEN)/scan_shift.out 2>&1; then \
	  cat $(CHECK_BROKEN)/scan_shift.out; echo "the scan shift passed a flop out of shift"; exit 1; fi
	@grep -E '^(miss|scan_shift)' $(CHECK_BROKEN)/scan_shift.out
	@test $$(grep -c '^miss: chain' $(CHECK_BROKEN)/scan_shift.out) -eq 1
	@echo "the scan shift failed the one chain with a flop out of shift, as it should"

# share of SLVT cells
VT_SHARE_DEF = $(CHECK_LAYOUT).def

vt-share: $(VT_SHARE_DEF)
	@mkdir -p $(CHECK_WORK)
	@python3 checks/vt_share/vt_share.py --def $(VT_SHARE_DEF) --lef $(CHECK_LEFS) --limit 32 --name "vt_share $(CHECK_LEVEL)" \
	  > $(CHECK_WORK)/vt_share.txt; status=$$?; cat $(CHECK_WORK)/vt_share.txt; exit $$status

# every RVT cell of the layout becomes its SLVT twin
vt-share-selftest: $(VT_SHARE_DEF)
	@mkdir -p $(CHECK_BROKEN)
	@sed -E 's/^( *- [^ ]+ [A-Za-z0-9]+)_ASAP7_75t_R /\1_ASAP7_75t_SL /' $(VT_SHARE_DEF) > $(CHECK_BROKEN)/vt_share.def
	@if $(CHECK_MAKE) vt-share VT_SHARE_DEF=$(CHECK_BROKEN)/vt_share.def \
	  CHECK_WORK=$(CHECK_BROKEN) > $(CHECK_BROKEN)/vt_share.out 2>&1; then \
	  cat $(CHECK_BROKEN)/vt_share.out; echo "the SLVT share passed a layout of SLVT cells"; exit 1; fi
	@grep -E '^vt_share .*: FAIL, SLVT' $(CHECK_BROKEN)/vt_share.out
	@echo "the SLVT share failed the layout of SLVT cells, as it should"

# delay that the collars add to the macro inputs, always in the slice, on the extracted parasitics once routed
COLLAR_DEF = $(SLICE)/$(CHECK_STAGE)/pfp_slice.def
COLLAR_SPEF = $(if $(filter final,$(CHECK_STAGE)),$(SLICE)/final/pfp_slice.spef)
COLLAR_WORK = build/own_checks/slice/collar_delay

collar-delay: $(COLLAR_DEF) $(COLLAR_SPEF)
	@mkdir -p $(COLLAR_WORK)
	@rm -f $(COLLAR_WORK)/pins.txt $(COLLAR_WORK)/worst_path.txt
	@TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(MACRO_LEFS)" LIB_FILES="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  DEF=$(COLLAR_DEF) SPEF="$(COLLAR_SPEF)" SDC=constraints/pfp_slice.func.sdc RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	  TIE_CELLS='TIE*' COLLAR_LEG_INPUT=A1 TABLE=$(COLLAR_WORK)/pins.txt WORST_REPORT=$(COLLAR_WORK)/worst_path.txt \
	  timeout $(CHECK_SECONDS) $(CHECK_TIMER) checks/collar_delay/collar_delay.tcl > $(COLLAR_WORK)/timing.log 2>&1 \
	  || tail -5 $(COLLAR_WORK)/timing.log
	@python3 checks/collar_delay/collar_delay.py --table $(COLLAR_WORK)/pins.txt --limit 35 \
	  --name "collar_delay slice $(CHECK_STAGE)" > $(COLLAR_WORK)/result.txt; status=$$?; cat $(COLLAR_WORK)/result.txt; exit $$status

# the last gate of one data bit moves to the far corner of the slice, away from its macro pin
COLLAR_MOVED = u_collar_2\.u_write_data_mux\.g_bit\\\[0\\\]\.u_pin

collar-delay-selftest: $(COLLAR_DEF)
	@mkdir -p $(CHECK_BROKEN)
	@sed -E '/^ *- $(COLLAR_MOVED) / s/\( [0-9]+ [0-9]+ \)/( 0 0 )/' $(COLLAR_DEF) > $(CHECK_BROKEN)/collar_delay.def
	@grep -q -E '^ *- $(COLLAR_MOVED) .*\( 0 0 \)' $(CHECK_BROKEN)/collar_delay.def
	@if $(CHECK_MAKE) collar-delay COLLAR_DEF=$(CHECK_BROKEN)/collar_delay.def COLLAR_SPEF= \
	  COLLAR_WORK=$(CHECK_BROKEN)/collar_delay > $(CHECK_BROKEN)/collar_delay.out 2>&1; then \
	  cat $(CHECK_BROKEN)/collar_delay.out; echo "the collar delay passed a collar gate far from its pin"; exit 1; fi
	@grep -E '^collar_delay .*: FAIL, worst [0-9.]+ ps at u_collar_2\.u_ram\.u_macro/wdata_in\[0\],' $(CHECK_BROKEN)/collar_delay.out
	@echo "the collar delay failed the moved gate as the worst, as it should"

# outline of the slice's starting floorplan, and of the top at the stage under check
OUTLINE_DEF_slice = $(SLICE)/floorplan/pfp_slice.def
OUTLINE_DEF_top = $(CHECK_LAYOUT).def
OUTLINE_DEF = $(OUTLINE_DEF_$(CHECK_LEVEL))

outline: $(OUTLINE_DEF)
	@mkdir -p $(CHECK_WORK)
	@python3 checks/outline/outline.py --level $(CHECK_LEVEL) --def $(OUTLINE_DEF) --lef $(CHECK_LEFS) \
	  --utilization 54 --utilization-tolerance 1 --channel 12 --aspect 5 --aspect-tolerance 0.5 \
	  --name "outline $(CHECK_LEVEL)" > $(CHECK_WORK)/outline.txt; status=$$?; cat $(CHECK_WORK)/outline.txt; exit $$status

# the slice's rows grow far beyond the die, and the top's fourth slice moves 5 um east
OUTLINE_BREAK_slice = sed -E '/^ROW / s/ DO [0-9]+ / DO 2000 /'
OUTLINE_BREAK_top = awk '$$1 == "-" && $$2 == "u_slice_3" { $$7 += 5000 } { print }'

outline-selftest: $(OUTLINE_DEF)
	@mkdir -p $(CHECK_BROKEN)
	@$(OUTLINE_BREAK_$(CHECK_LEVEL)) $(OUTLINE_DEF) > $(CHECK_BROKEN)/outline.def
	@! cmp -s $(OUTLINE_DEF) $(CHECK_BROKEN)/outline.def
	@if $(CHECK_MAKE) outline OUTLINE_DEF=$(CHECK_BROKEN)/outline.def \
	  CHECK_WORK=$(CHECK_BROKEN) > $(CHECK_BROKEN)/outline.out 2>&1; then \
	  cat $(CHECK_BROKEN)/outline.out; echo "the outline check passed a broken floorplan"; exit 1; fi
	@grep -E '^(miss|outline)' $(CHECK_BROKEN)/outline.out
	@echo "the outline check failed the broken floorplan, as it should"

# spare cells against their plan: present, fixed where planned, inputs tied, outputs open, no scan flop, and each
# spare flop clocked from a leaf of the core clock tree. SPARE_USED names the spares that a metal-only change took
SPARE_DEF = $(CHECK_LAYOUT).def
SPARE_NETLIST = $(CHECK_LAYOUT).v
SPARE_PLAN_FILE = build/$(CHECK_DESIGN)/place/spares.csv
SPARE_CLOCK_ROOT_slice = clk
SPARE_CLOCK_ROOT_top = u_core_clock_mux.u_mux/Y
SPARE_USED =

spare-cells: $(SPARE_DEF) $(SPARE_NETLIST) $(SPARE_PLAN_FILE)
	@mkdir -p $(CHECK_WORK)
	@python3 checks/spare_cells/spare_cells.py --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) --plan $(SPARE_PLAN_FILE) \
	  --lef $(CHECK_LEFS) --liberty $(SLOW_LIBS) --clock-root $(SPARE_CLOCK_ROOT_$(CHECK_LEVEL)) \
	  $(if $(SPARE_USED),--used $(SPARE_USED)) --name "spare_cells $(CHECK_LEVEL) $(CHECK_STAGE)" \
	  > $(CHECK_WORK)/spare_cells.txt; status=$$?; cat $(CHECK_WORK)/spare_cells.txt; exit $$status

# the tenth planned spare moves one row up in the layout, and the eleventh's first input leaves its tie net in the
# netlist for the net of another group's tie cell
spare-cells-selftest: $(SPARE_DEF) $(SPARE_NETLIST) $(SPARE_PLAN_FILE)
	@mkdir -p $(CHECK_BROKEN)
	@moved=$$(sed -n 11p $(SPARE_PLAN_FILE) | cut -d, -f1); \
	  awk -v name="$$moved" '$$1 == "-" && $$2 == name { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 2) += 270; break } } { print }' \
	  $(SPARE_DEF) > $(CHECK_BROKEN)/spare_cells.def; \
	  ! cmp -s $(SPARE_DEF) $(CHECK_BROKEN)/spare_cells.def && echo "moved $$moved"
	@untied=$$(sed -n 12p $(SPARE_PLAN_FILE) | cut -d, -f1); \
	  python3 -c 'import re, sys; text = open(sys.argv[1]).read(); name = sys.argv[2]; \
	    start = text.index(" " + name + " ("); end = text.index(";", start); \
	    cell = re.sub(r"\.(A|A1|A2|B)\((\S+?)\)", r".\1(spare_0_tie_net_other)", text[start:end], count=1); \
	    sys.stdout.write(text[:start] + cell + text[end:])' $(SPARE_NETLIST) "$$untied" > $(CHECK_BROKEN)/spare_cells.v; \
	  ! cmp -s $(SPARE_NETLIST) $(CHECK_BROKEN)/spare_cells.v && echo "untied $$untied"
	@if $(CHECK_MAKE) spare-cells SPARE_DEF=$(CHECK_BROKEN)/spare_cells.def SPARE_NETLIST=$(CHECK_BROKEN)/spare_cells.v \
	  CHECK_WORK=$(CHECK_BROKEN) > $(CHECK_BROKEN)/spare_cells.out 2>&1; then \
	  cat $(CHECK_BROKEN)/spare_cells.out; echo "the spare cell check passed a moved and an untied spare"; exit 1; fi
	@grep -E '^(miss|spare_cells)' $(CHECK_BROKEN)/spare_cells.out
	@grep -q 'stands at' $(CHECK_BROKEN)/spare_cells.out
	@grep -q 'not on a spare tie cell' $(CHECK_BROKEN)/spare_cells.out
	@echo "the spare cell check failed the moved and the untied spare, as it should"
