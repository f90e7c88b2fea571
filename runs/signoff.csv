name,figure,value
pme_lane,bench_candidates_received,1065
pme_lane,bench_cycles,23603
pme_lane,bench_init_cycles,278
pme_lane,bench_latency_checked_beats,0
pme_lane,bench_latency_max_cycles,18
pme_lane,bench_measure_end_ns,19405.5
pme_lane,bench_measure_start_ns,18113.4
pme_lane,bench_register_requests_back_to_back,151
pme_lane,bench_throughput_gbps,144.14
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
pme_top,bench_candidates_received,1065
pme_top,bench_cycles,23603
pme_top,bench_init_cycles,278
pme_top,bench_latency_checked_beats,0
pme_top,bench_latency_max_cycles,18
pme_top,bench_measure_end_ns,19405.5
pme_top,bench_measure_start_ns,18113.4
pme_top,bench_register_requests_back_to_back,151
pme_top,bench_throughput_gbps,144.14
pme_top,cell_area_um2,2868.59
pme_top,core_area_um2,83498.3
pme_top,die_area_um2,86069.5
pme_top,excepted_endpoints,1002
pme_top,exceptions,12
pme_top,hold_slack_ns,0.004314
pme_top,max_delays_ns,0.888
pme_top,period_ns,0.888
pme_top,power_mw,227.045
pme_top,setup_slack_ns,0.009684
pme_top,synth_cells,9877
pme_top,timed_endpoints,18782
pme_top,wire_length_um,380954
