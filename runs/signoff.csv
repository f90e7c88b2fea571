name,figure,value
pme_lane,bench_backpressure_candidates_received,904
pme_lane,bench_backpressure_cycles,7977
pme_lane,bench_backpressure_register_requests_back_to_back,30
pme_lane,bench_directed_candidates_received,573
pme_lane,bench_directed_cycles,83614
pme_lane,bench_directed_register_requests_back_to_back,457
pme_lane,bench_init_cycles,278
pme_lane,bench_latency_candidates_received,24
pme_lane,bench_latency_checked_beats,19
pme_lane,bench_latency_cycles,4256
pme_lane,bench_latency_max_cycles,18
pme_lane,bench_latency_register_requests_back_to_back,14
pme_lane,bench_measure_end_ns,19405.5
pme_lane,bench_measure_start_ns,18113.4
pme_lane,bench_reset_both_candidates_received,1911
pme_lane,bench_reset_both_cycles,216929
pme_lane,bench_reset_both_register_requests_back_to_back,1237
pme_lane,bench_reset_core_candidates_received,13644
pme_lane,bench_reset_core_cycles,954868
pme_lane,bench_reset_core_register_requests_back_to_back,4715
pme_lane,bench_reset_reg_candidates_received,7473
pme_lane,bench_reset_reg_cycles,48146
pme_lane,bench_reset_reg_register_requests_back_to_back,213
pme_lane,bench_scan_candidates_received,32
pme_lane,bench_scan_cycles,38008
pme_lane,bench_scan_register_requests_back_to_back,222
pme_lane,bench_tables_candidates_received,48
pme_lane,bench_tables_cycles,43592
pme_lane,bench_tables_register_requests_back_to_back,295
pme_lane,bench_throughput_gbps,144.14
pme_lane,bench_workload_candidates_received,1065
pme_lane,bench_workload_cycles,23603
pme_lane,bench_workload_register_requests_back_to_back,151
pme_lane,cell_area_um2,3715.57
pme_lane,core_area_um2,18202.1
pme_lane,die_area_um2,18449.3
pme_lane,excepted_endpoints,0
pme_lane,exceptions,4
pme_lane,hold_slack_ns,0.008484
pme_lane,period_ns,0.888
pme_lane,power_mw,50.8619
pme_lane,setup_slack_ns,0.008023
pme_lane,synth_cells,19404
pme_lane,timed_endpoints,20028
pme_lane,wire_length_um,234117
pme_top,bench_backpressure_candidates_received,904
pme_top,bench_backpressure_cycles,7977
pme_top,bench_backpressure_register_requests_back_to_back,30
pme_top,bench_directed_candidates_received,573
pme_top,bench_directed_cycles,83614
pme_top,bench_directed_register_requests_back_to_back,457
pme_top,bench_init_cycles,278
pme_top,bench_latency_candidates_received,24
pme_top,bench_latency_checked_beats,19
pme_top,bench_latency_cycles,4256
pme_top,bench_latency_max_cycles,18
pme_top,bench_latency_register_requests_back_to_back,14
pme_top,bench_measure_end_ns,19405.5
pme_top,bench_measure_start_ns,18113.4
pme_top,bench_reset_both_candidates_received,1911
pme_top,bench_reset_both_cycles,216929
pme_top,bench_reset_both_register_requests_back_to_back,1237
pme_top,bench_reset_core_candidates_received,13644
pme_top,bench_reset_core_cycles,954868
pme_top,bench_reset_core_register_requests_back_to_back,4715
pme_top,bench_reset_reg_candidates_received,7473
pme_top,bench_reset_reg_cycles,48146
pme_top,bench_reset_reg_register_requests_back_to_back,213
pme_top,bench_scan_candidates_received,32
pme_top,bench_scan_cycles,38008
pme_top,bench_scan_register_requests_back_to_back,222
pme_top,bench_tables_candidates_received,48
pme_top,bench_tables_cycles,43592
pme_top,bench_tables_register_requests_back_to_back,295
pme_top,bench_throughput_gbps,144.14
pme_top,bench_workload_candidates_received,1065
pme_top,bench_workload_cycles,23603
pme_top,bench_workload_register_requests_back_to_back,151
pme_top,cell_area_um2,2856.73
pme_top,core_area_um2,83498.3
pme_top,die_area_um2,86069.5
pme_top,excepted_endpoints,1002
pme_top,exceptions,12
pme_top,hold_slack_ns,0.005068
pme_top,max_delays_ns,0.888
pme_top,period_ns,0.888
pme_top,power_mw,226.919
pme_top,setup_slack_ns,0.034785
pme_top,synth_cells,9877
pme_top,timed_endpoints,18782
pme_top,wire_length_um,377878
