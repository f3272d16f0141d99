name,figure,value
pfp_slice,bench_ari_functions_rate,1.9992
pfp_slice,bench_endpoint_functions_rate,2.0004
pfp_slice,bench_flush_latency_max,11
pfp_slice,bench_grant_latency_max,9
pfp_slice,bench_mbist_cycles,1451
pfp_slice,bench_power_end_ns,11188.7
pfp_slice,bench_root_port_endpoints_bound,1.6842
pfp_slice,bench_root_port_endpoints_rate,1.618
pfp_slice,bench_single_stream_rate,0.5
pfp_slice,bench_switch_endpoints_rate,1.9992
pfp_slice,bench_write_rate,2.0001
pfp_slice,cell_area_um2,2989.03
pfp_slice,core_area_um2,6886.86
pfp_slice,die_area_um2,6886.86
pfp_slice,excepted_endpoints,0
pfp_slice,exceptions,4
pfp_slice,hold_slack_ns,0.011299
pfp_slice,period_ns,1.111
pfp_slice,power_mw,38.8932
pfp_slice,setup_slack_ns,0.043705
pfp_slice,synth_cells,18836
pfp_slice,timed_endpoints,23379
pfp_slice,wire_length_um,142381
pfp_top,bench_ari_functions_rate,1.9992
pfp_top,bench_endpoint_functions_rate,2.0004
pfp_top,bench_flush_latency_max,11
pfp_top,bench_grant_latency_max,9
pfp_top,bench_mbist_cycles,1451
pfp_top,bench_power_end_ns,11188.7
pfp_top,bench_root_port_endpoints_bound,1.6842
pfp_top,bench_root_port_endpoints_rate,1.618
pfp_top,bench_single_stream_rate,0.5
pfp_top,bench_switch_endpoints_rate,1.9992
pfp_top,bench_write_rate,2.0001
pfp_top,cell_area_um2,5520.72
pfp_top,core_area_um2,83218.8
pfp_top,die_area_um2,83218.8
pfp_top,excepted_endpoints,1230
pfp_top,exceptions,16
pfp_top,hold_slack_ns,0.004857
pfp_top,max_delays_ns,11.111
pfp_top,period_ns,1.111
pfp_top,power_mw,327.481
pfp_top,setup_slack_ns,0.046106
pfp_top,synth_cells,19400
pfp_top,timed_endpoints,36416
pfp_top,wire_length_um,746868
pfp_top_hash,bench_ari_functions_rate,1.9992
pfp_top_hash,bench_endpoint_functions_rate,2.0004
pfp_top_hash,bench_flush_latency_max,11
pfp_top_hash,bench_grant_latency_max,9
pfp_top_hash,bench_mbist_cycles,1451
pfp_top_hash,bench_power_end_ns,11188.7
pfp_top_hash,bench_root_port_endpoints_bound,1.6842
pfp_top_hash,bench_root_port_endpoints_rate,1.618
pfp_top_hash,bench_single_stream_rate,0.5
pfp_top_hash,bench_switch_endpoints_rate,1.9992
pfp_top_hash,bench_write_rate,2.0001
pfp_top_hash,cell_area_um2,5200.95
pfp_top_hash,core_area_um2,83196.9
pfp_top_hash,die_area_um2,83196.9
pfp_top_hash,excepted_endpoints,782
pfp_top_hash,exceptions,14
pfp_top_hash,hold_slack_ns,0.003647
pfp_top_hash,max_delays_ns,11.111
pfp_top_hash,period_ns,1.111
pfp_top_hash,power_mw,326.512
pfp_top_hash,setup_slack_ns,0.030974
pfp_top_hash,synth_cells,19343
pfp_top_hash,timed_endpoints,36538
pfp_top_hash,wire_length_um,682012
