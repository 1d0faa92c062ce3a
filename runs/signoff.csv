name,figure,value
llc_bank,bench_hit_latency_cycles,7
llc_bank,bench_mbist_cycles,22779
llc_bank,bench_read_bandwidth_gbps,34.12
llc_bank,cell_area_um2,11424.4
llc_bank,core_area_um2,75919.5
llc_bank,die_area_um2,78253.3
llc_bank,excepted_endpoints,27956
llc_bank,exceptions,16
llc_bank,hold_slack_ns,0.002968
llc_bank,max_delays_ns,0.937
llc_bank,period_ns,0.937
llc_bank,power_mw,48.9216
llc_bank,setup_slack_ns,0.000482
llc_bank,synth_cells,70011
llc_bank,timed_endpoints,113037
llc_bank,wire_length_um,688155
