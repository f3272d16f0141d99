# scan clock, which the test multiplexers put on both domains
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode selects the scan clock, bypasses the reset synchronizers, holds the macro inputs at zero and every
# scan flop on its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports, timed against the scan clock while shifting
set functional_inputs [get_ports {rp*_desc_valid rp*_desc_data* ack*_valid ack*_tag* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -max 4000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {rp*_desc_ready rp*_tag* rp*_cpl* apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# the resets stay asynchronous while shifting, and the tester holds them still, so each is bounded by one scan
# period and has no hold check
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n preset_n}]
set_false_path -hold -from [get_ports {rst_n preset_n}]
