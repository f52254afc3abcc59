name,figure,value
trf_part,bench_cycles,48418
trf_part,bench_cycles_per_bin,16
trf_part,bench_road_latency_cycles,53
trf_part,bench_road_latency_spread_cycles,0
trf_part,bench_roads_tested_per_bin,512
trf_part,bench_traffic_end_ns,335823
trf_part,bench_traffic_start_ns,332738
trf_part,cell_area_um2,555183
trf_part,core_area_um2,1.21079e+06
trf_part,die_area_um2,1.2446e+06
trf_part,excepted_endpoints,0
trf_part,exceptions,2
trf_part,hold_slack_ns,0.090155
trf_part,period_ns,7.14
trf_part,power_mw,5.60361
trf_part,setup_slack_ns,1.07699
trf_part,synth_cells,17677
trf_part,timed_endpoints,28330
trf_part,wire_length_um,1.66667e+06
trf_part_eco,bench_cycles,48418
trf_part_eco,bench_cycles_per_bin,16
trf_part_eco,bench_road_latency_cycles,53
trf_part_eco,bench_road_latency_spread_cycles,0
trf_part_eco,bench_roads_tested_per_bin,512
trf_part_eco,bench_traffic_end_ns,335823
trf_part_eco,bench_traffic_start_ns,332738
trf_part_eco,cell_area_um2,555183
trf_part_eco,core_area_um2,1.21079e+06
trf_part_eco,die_area_um2,1.2446e+06
trf_part_eco,excepted_endpoints,0
trf_part_eco,exceptions,2
trf_part_eco,hold_slack_ns,0.090155
trf_part_eco,period_ns,7.14
trf_part_eco,power_mw,5.60231
trf_part_eco,setup_slack_ns,1.07699
trf_part_eco,synth_cells,17709
trf_part_eco,timed_endpoints,28338
trf_part_eco,wire_length_um,1.66786e+06
trf_top,bench_cycles,48418
trf_top,bench_cycles_per_bin,16
trf_top,bench_road_latency_cycles,53
trf_top,bench_road_latency_spread_cycles,0
trf_top,bench_roads_tested_per_bin,512
trf_top,bench_traffic_end_ns,335823
trf_top,bench_traffic_start_ns,332738
trf_top,cell_area_um2,525461
trf_top,core_area_um2,6.37455e+06
trf_top,die_area_um2,6.43555e+06
trf_top,excepted_endpoints,2344
trf_top,exceptions,12
trf_top,hold_slack_ns,0.053261
trf_top,max_delays_ns,27.14
trf_top,multicycles,3
trf_top,period_ns,7.14
trf_top,power_mw,35.6994
trf_top,setup_slack_ns,0.15869
trf_top,synth_cells,9488
trf_top,timed_endpoints,23507
trf_top,wire_length_um,2.97355e+06
trf_top_eco,bench_cycles,48418
trf_top_eco,bench_cycles_per_bin,16
trf_top_eco,bench_road_latency_cycles,53
trf_top_eco,bench_road_latency_spread_cycles,0
trf_top_eco,bench_roads_tested_per_bin,512
trf_top_eco,bench_traffic_end_ns,335823
trf_top_eco,bench_traffic_start_ns,332738
trf_top_eco,cell_area_um2,525461
trf_top_eco,core_area_um2,6.37455e+06
trf_top_eco,die_area_um2,6.43555e+06
trf_top_eco,excepted_endpoints,2344
trf_top_eco,exceptions,12
trf_top_eco,hold_slack_ns,0.053261
trf_top_eco,max_delays_ns,27.14
trf_top_eco,multicycles,3
trf_top_eco,period_ns,7.14
trf_top_eco,power_mw,35.6962
trf_top_eco,setup_slack_ns,0.15869
trf_top_eco,synth_cells,9488
trf_top_eco,timed_endpoints,23507
trf_top_eco,wire_length_um,2.97355e+06
trf_top_ring,bench_cycles,48418
trf_top_ring,bench_cycles_per_bin,16
trf_top_ring,bench_road_latency_cycles,53
trf_top_ring,bench_road_latency_spread_cycles,0
trf_top_ring,bench_roads_tested_per_bin,512
trf_top_ring,bench_traffic_end_ns,335823
trf_top_ring,bench_traffic_start_ns,332738
trf_top_ring,cell_area_um2,525461
trf_top_ring,core_area_um2,6.37455e+06
trf_top_ring,die_area_um2,6.43555e+06
trf_top_ring,excepted_endpoints,2346
trf_top_ring,exceptions,12
trf_top_ring,hold_slack_ns,0.053263
trf_top_ring,max_delays_ns,27.14
trf_top_ring,multicycles,3
trf_top_ring,period_ns,7.14
trf_top_ring,power_mw,35.6966
trf_top_ring,setup_slack_ns,0.15869
trf_top_ring,synth_cells,9495
trf_top_ring,timed_endpoints,23513
trf_top_ring,wire_length_um,2.97496e+06
