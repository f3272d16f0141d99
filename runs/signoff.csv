name,figure,value
pfp_slice,bench_flush_latency_max,11
pfp_slice,bench_grant_latency_max,9
pfp_slice,bench_mbist_cycles,1451
pfp_slice,bench_single_stream_rate,0.5
pfp_slice,bench_write_rate,2.0001
pfp_slice,cell_area_um2,2963.33
pfp_slice,core_area_um2,6869.28
pfp_slice,die_area_um2,6869.28
pfp_slice,excepted_endpoints,0
pfp_slice,exceptions,4
pfp_slice,hold_slack_ns,0.010948
pfp_slice,period_ns,1.111
pfp_slice,power_mw,38.8644
pfp_slice,setup_slack_ns,0.027658
pfp_slice,synth_cells,18836
pfp_slice,timed_endpoints,23379
pfp_slice,wire_length_um,144852
pfp_top,bench_flush_latency_max,11
pfp_top,bench_grant_latency_max,9
pfp_top,bench_mbist_cycles,1451
pfp_top,bench_single_stream_rate,0.5
pfp_top,bench_write_rate,2.0001
pfp_top,cell_area_um2,5200.95
pfp_top,core_area_um2,83196.9
pfp_top,die_area_um2,83196.9
pfp_top,excepted_endpoints,782
pfp_top,exceptions,14
pfp_top,hold_slack_ns,0.003701
pfp_top,max_delays_ns,11.111
pfp_top,period_ns,1.111
pfp_top,power_mw,326.516
pfp_top,setup_slack_ns,0.030939
pfp_top,synth_cells,19237
pfp_top,timed_endpoints,36538
pfp_top,wire_length_um,681269
