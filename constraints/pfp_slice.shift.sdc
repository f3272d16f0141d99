# scan clock, which the top's test multiplexers put on the core clock pin
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they get twice the derate of the cells, and their setup and hold
# checks grow by 10% on both edges
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# shift mode holds the macro inputs at zero and every scan flop on its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads of the strip registers above the slice
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports and the reset, timed against the scan clock while shifting
set functional_inputs [get_ports {req*_valid req*_flush req*_error req*_stream* req*_handle* ack* grant_credit* cpl_credit* mbist_enable mbist_clear mbist_write mbist_read mbist_address* mbist_data mbist_expect rst_n}]
set_input_delay {*}$outside -max 5000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {req*_credit grant_valid grant_port* grant_tag* grant_handle* cpl_valid cpl_port* cpl_handle* cpl_status* mbist_fail* status_*}]
set_output_delay {*}$outside -max 5000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
