# core clock
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# the APB bridge crosses by a four-phase handshake that holds request, address and data still for several cycles,
# so each way is bounded by one core period and has no hold check
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode holds the test clock multiplexers, the macro test gating and scan shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# root ports
set_input_delay {*}$outside -max 445 [get_ports {rp*_desc_valid rp*_desc_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rp*_desc_valid rp*_desc_data*}]
set_output_delay {*}$outside -max 445 [get_ports {rp*_desc_ready rp*_tag* rp*_cpl*}]
set_output_delay {*}$outside -min 0 [get_ports {rp*_desc_ready rp*_tag* rp*_cpl*}]

# durability acks
set_input_delay {*}$outside -max 555 [get_ports {ack*_valid ack*_tag*}]
set_input_delay {*}$outside -min 0 [get_ports {ack*_valid ack*_tag*}]

# scan chains
# scan_en holds every chain still in the functional modes, so no register reads a scan input (the equivalence check
# proves it with scan_en at 0) and the tester samples no scan output. They have no setup check here and are timed in
# the shift mode; the hold check at the pins stays, against an outside register at the pin.
set_input_delay {*}$outside 0 [get_ports scan_in*]
set_output_delay {*}$outside 0 [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# APB
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# the resets are asynchronous at their pins and synchronised in both domains, so each is bounded by one period of
# its own domain and has no hold check; preset_n's release reaches the core domain's synchronizer late by up to
# nine core periods, which only delays the core side's first access after an APB reset
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports preset_n]
set_false_path -hold -from [get_ports preset_n]
