name,figure,value
lta_lane,bench_idle_from_ns,2531
lta_lane,bench_idle_to_ns,4031
lta_lane,bench_lane_words_per_cycle,1
lta_lane,bench_trace_records_per_cycle,1
lta_lane,cell_area_um2,3676.46
lta_lane,core_area_um2,6154.17
lta_lane,die_area_um2,6518.32
lta_lane,excepted_endpoints,8538
lta_lane,exceptions,16
lta_lane,hold_slack_ns,0.009087
lta_lane,max_delays_ns,0.8888
lta_lane,period_ns,0.8888
lta_lane,power_mw,7.25322
lta_lane,setup_slack_ns,0
lta_lane,synth_cells,21479
lta_lane,timed_endpoints,8050
lta_lane,wire_length_um,148090
lta_top,bench_idle_from_ns,2531
lta_top,bench_idle_to_ns,4031
lta_top,bench_lane_words_per_cycle,1
lta_top,bench_trace_records_per_cycle,1
lta_top,cell_area_um2,4961.43
lta_top,core_area_um2,112788
lta_top,die_area_um2,114380
lta_top,excepted_endpoints,13228
lta_top,exceptions,21
lta_top,hold_slack_ns,0.003016
lta_top,max_delays_ns,0.8888
lta_top,period_ns,0.8888
lta_top,power_mw,144.068
lta_top,setup_slack_ns,0
lta_top,synth_cells,31740
lta_top,timed_endpoints,15544
lta_top,wire_length_um,404903
