name,figure,value
lubin_nlec,bench_apb_core_wait_cycles,4
lubin_nlec,bench_cycles_per_sample,5
lubin_nlec,bench_latency_cycles,460
lubin_nlec,cell_area_um2,12632.7
lubin_nlec,core_area_um2,27191.1
lubin_nlec,die_area_um2,28665.4
lubin_nlec,excepted_endpoints,254
lubin_nlec,exceptions,16
lubin_nlec,hold_slack_ns,0.007182
lubin_nlec,latency_spread_cycles,0
lubin_nlec,max_delays_ns,0.941
lubin_nlec,period_ns,0.941
lubin_nlec,power_mw,72.2155
lubin_nlec,setup_slack_ns,0.071179
lubin_nlec,synth_cells,65067
lubin_nlec,timed_endpoints,67119
lubin_nlec,wire_length_um,466144
lubin_nlec-clip,bench_apb_core_wait_cycles,4
lubin_nlec-clip,bench_cycles_per_sample,5
lubin_nlec-clip,bench_latency_cycles,460
lubin_nlec-clip,cell_area_um2,12658.5
lubin_nlec-clip,core_area_um2,27191.1
lubin_nlec-clip,die_area_um2,28665.4
lubin_nlec-clip,excepted_endpoints,258
lubin_nlec-clip,exceptions,16
lubin_nlec-clip,hold_slack_ns,0.00846
lubin_nlec-clip,latency_spread_cycles,0
lubin_nlec-clip,max_delays_ns,0.941
lubin_nlec-clip,period_ns,0.941
lubin_nlec-clip,power_mw,71.4527
lubin_nlec-clip,setup_slack_ns,0.021104
lubin_nlec-clip,synth_cells,65384
lubin_nlec-clip,timed_endpoints,67199
lubin_nlec-clip,wire_length_um,470310
lubin_nlec-leakage,bench_apb_core_wait_cycles,4
lubin_nlec-leakage,bench_cycles_per_sample,5
lubin_nlec-leakage,bench_latency_cycles,460
lubin_nlec-leakage,cell_area_um2,12632.7
lubin_nlec-leakage,core_area_um2,27191.1
lubin_nlec-leakage,die_area_um2,28665.4
lubin_nlec-leakage,excepted_endpoints,254
lubin_nlec-leakage,exceptions,16
lubin_nlec-leakage,hold_slack_ns,0.00846
lubin_nlec-leakage,latency_spread_cycles,0
lubin_nlec-leakage,max_delays_ns,0.941
lubin_nlec-leakage,period_ns,0.941
lubin_nlec-leakage,power_mw,71.4461
lubin_nlec-leakage,setup_slack_ns,0.020544
lubin_nlec-leakage,synth_cells,65067
lubin_nlec-leakage,timed_endpoints,67119
lubin_nlec-leakage,wire_length_um,466144
