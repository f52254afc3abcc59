name,figure,value
trf_part,bench_cycles,48414
trf_part,bench_cycles_per_bin,16
trf_part,bench_road_latency_cycles,49
trf_part,bench_road_latency_spread_cycles,0
trf_part,bench_roads_tested_per_bin,512
trf_part,bench_traffic_end_ns,335794
trf_part,bench_traffic_start_ns,332738
trf_part,cell_area_um2,547951
trf_part,core_area_um2,1.21047e+06
trf_part,die_area_um2,1.24427e+06
trf_part,excepted_endpoints,0
trf_part,exceptions,2
trf_part,hold_slack_ns,0.08796
trf_part,period_ns,7.14
trf_part,power_mw,5.16626
trf_part,setup_slack_ns,0.190178
trf_part,synth_cells,17711
trf_part,timed_endpoints,28326
trf_part,wire_length_um,1.67151e+06
trf_top,bench_cycles,48414
trf_top,bench_cycles_per_bin,16
trf_top,bench_road_latency_cycles,49
trf_top,bench_road_latency_spread_cycles,0
trf_top,bench_roads_tested_per_bin,512
trf_top,bench_traffic_end_ns,335794
trf_top,bench_traffic_start_ns,332738
trf_top,cell_area_um2,518171
trf_top,core_area_um2,6.37455e+06
trf_top,die_area_um2,6.43555e+06
trf_top,excepted_endpoints,1990
trf_top,exceptions,10
trf_top,hold_slack_ns,0.067662
trf_top,max_delays_ns,27.14
trf_top,period_ns,7.14
trf_top,power_mw,32.5087
trf_top,setup_slack_ns,-0.083042
trf_top,synth_cells,9370
trf_top,timed_endpoints,23346
trf_top,wire_length_um,2.81436e+06
