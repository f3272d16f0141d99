`verilator_config
lint_off -rule DECLFILENAME -file "*sim/kit_cells.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/common/pfp_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/pfp_slice.sv" -match "*scan_*"
