# core clock
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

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

# functional mode holds scan shift and the macro test gating off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads of the strip registers above the slice
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# descriptor ports and their credits
set_input_delay {*}$outside -max 800 [get_ports {req*_valid req*_flush req*_error req*_stream* req*_handle*}]
set_input_delay {*}$outside -min 0 [get_ports {req*_valid req*_flush req*_error req*_stream* req*_handle*}]
set_output_delay {*}$outside -max 800 [get_ports {req*_queue_credit req*_tag_credit req*_flush_credit}]
set_output_delay {*}$outside -min 0 [get_ports {req*_queue_credit req*_tag_credit req*_flush_credit}]

# acks
set_input_delay {*}$outside -max 800 [get_ports {ack*_valid ack*_tag*}]
set_input_delay {*}$outside -min 0 [get_ports {ack*_valid ack*_tag*}]

# grants and completions
set_output_delay {*}$outside -max 800 [get_ports {grant_valid grant_port* grant_tag* grant_handle*}]
set_output_delay {*}$outside -min 0 [get_ports {grant_valid grant_port* grant_tag* grant_handle*}]
set_output_delay {*}$outside -max 800 [get_ports {cpl_valid cpl_port* cpl_handle* cpl_status*}]
set_output_delay {*}$outside -min 0 [get_ports {cpl_valid cpl_port* cpl_handle* cpl_status*}]
set_input_delay {*}$outside -max 800 [get_ports {grant_credit* cpl_credit*}]
set_input_delay {*}$outside -min 0 [get_ports {grant_credit* cpl_credit*}]

# memory test
set_input_delay {*}$outside -max 800 [get_ports {mbist_enable mbist_clear mbist_write mbist_read mbist_address* mbist_data mbist_expect}]
set_input_delay {*}$outside -min 0 [get_ports {mbist_enable mbist_clear mbist_write mbist_read mbist_address* mbist_data mbist_expect}]
set_output_delay {*}$outside -max 800 [get_ports {mbist_fail* mbist_fail_address*}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_fail* mbist_fail_address*}]

# status
set_output_delay {*}$outside -max 800 [get_ports status_*]
set_output_delay {*}$outside -min 0 [get_ports status_*]

# reset, synchronous to the core clock at this level
set_input_delay {*}$outside -max 800 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains, timed like the other edge registers
set_input_delay {*}$outside -max 800 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 800 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
