name,figure,value
llc_bank,bench_hit_latency_cycles,7
llc_bank,bench_mbist_cycles,22779
llc_bank,bench_read_bandwidth_gbps,34.13
llc_bank,bench_read_window_end_ns,12621
llc_bank,bench_read_window_start_ns,1557
llc_bank,bench_write_bandwidth_gbps,34.12
llc_bank,cell_area_um2,12362.1
llc_bank,core_area_um2,75919.5
llc_bank,die_area_um2,78253.3
llc_bank,excepted_endpoints,29291
llc_bank,exceptions,17
llc_bank,hold_slack_ns,0.001205
llc_bank,max_delays_ns,0.937
llc_bank,period_ns,0.937
llc_bank,power_mw,52.4571
llc_bank,setup_slack_ns,0.006699
llc_bank,synth_cells,73638
llc_bank,timed_endpoints,137546
llc_bank,wire_length_um,709108
