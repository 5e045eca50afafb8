name,figure,value
lubin_nlec,bench_apb_core_wait_cycles,4
lubin_nlec,bench_cycles_per_sample,5
lubin_nlec,bench_latency_cycles,460
lubin_nlec,cell_area_um2,12505.2
lubin_nlec,core_area_um2,27191.1
lubin_nlec,die_area_um2,28665.4
lubin_nlec,excepted_endpoints,252
lubin_nlec,exceptions,16
lubin_nlec,hold_slack_ns,0.007039
lubin_nlec,latency_spread_cycles,0
lubin_nlec,max_delays_ns,0.941
lubin_nlec,period_ns,0.941
lubin_nlec,power_mw,71.9191
lubin_nlec,setup_slack_ns,0.067626
lubin_nlec,synth_cells,64838
lubin_nlec,timed_endpoints,67110
lubin_nlec,wire_length_um,465056
lubin_nlec-clip,bench_apb_core_wait_cycles,4
lubin_nlec-clip,bench_cycles_per_sample,5
lubin_nlec-clip,bench_latency_cycles,460
lubin_nlec-clip,cell_area_um2,12532
lubin_nlec-clip,core_area_um2,27191.1
lubin_nlec-clip,die_area_um2,28665.4
lubin_nlec-clip,excepted_endpoints,256
lubin_nlec-clip,exceptions,16
lubin_nlec-clip,hold_slack_ns,0.00795
lubin_nlec-clip,latency_spread_cycles,0
lubin_nlec-clip,max_delays_ns,0.941
lubin_nlec-clip,period_ns,0.941
lubin_nlec-clip,power_mw,71.0898
lubin_nlec-clip,setup_slack_ns,0.020902
lubin_nlec-clip,synth_cells,65162
lubin_nlec-clip,timed_endpoints,67190
lubin_nlec-clip,wire_length_um,469952
lubin_nlec-leakage,bench_apb_core_wait_cycles,4
lubin_nlec-leakage,bench_cycles_per_sample,5
lubin_nlec-leakage,bench_latency_cycles,460
lubin_nlec-leakage,cell_area_um2,12505.2
lubin_nlec-leakage,core_area_um2,27191.1
lubin_nlec-leakage,die_area_um2,28665.4
lubin_nlec-leakage,excepted_endpoints,252
lubin_nlec-leakage,exceptions,16
lubin_nlec-leakage,hold_slack_ns,0.00795
lubin_nlec-leakage,latency_spread_cycles,0
lubin_nlec-leakage,max_delays_ns,0.941
lubin_nlec-leakage,period_ns,0.941
lubin_nlec-leakage,power_mw,71.0823
lubin_nlec-leakage,setup_slack_ns,0.021234
lubin_nlec-leakage,synth_cells,64838
lubin_nlec-leakage,timed_endpoints,67110
lubin_nlec-leakage,wire_length_um,465056
