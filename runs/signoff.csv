name,figure,value
lta_lane,bench_idle_from_ns,2531
lta_lane,bench_idle_to_ns,4031
lta_lane,bench_lane_words_per_cycle,1
lta_lane,bench_trace_records_per_cycle,1
lta_lane,cell_area_um2,3682.06
lta_lane,core_area_um2,6154.17
lta_lane,die_area_um2,6518.32
lta_lane,excepted_endpoints,8526
lta_lane,exceptions,16
lta_lane,hold_slack_ns,0.006582
lta_lane,max_delays_ns,0.8888
lta_lane,period_ns,0.8888
lta_lane,power_mw,7.27159
lta_lane,setup_slack_ns,0
lta_lane,synth_cells,21480
lta_lane,timed_endpoints,8042
lta_lane,wire_length_um,147318
lta_top,bench_idle_from_ns,2531
lta_top,bench_idle_to_ns,4031
lta_top,bench_lane_words_per_cycle,1
lta_top,bench_trace_records_per_cycle,1
lta_top,cell_area_um2,5022.9
lta_top,core_area_um2,112788
lta_top,die_area_um2,114380
lta_top,excepted_endpoints,13228
lta_top,exceptions,21
lta_top,hold_slack_ns,0.00683
lta_top,max_delays_ns,0.8888
lta_top,period_ns,0.8888
lta_top,power_mw,145.928
lta_top,setup_slack_ns,0
lta_top,synth_cells,31740
lta_top,timed_endpoints,15544
lta_top,wire_length_um,406345
