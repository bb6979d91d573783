name,figure,value
lta_lane,bench_idle_from_ns,2531
lta_lane,bench_idle_to_ns,4031
lta_lane,bench_lane_words_per_cycle,1
lta_lane,bench_trace_records_per_cycle,1
lta_lane,cell_area_um2,3568.16
lta_lane,core_area_um2,5949.22
lta_lane,die_area_um2,6307.31
lta_lane,excepted_endpoints,8235
lta_lane,exceptions,16
lta_lane,hold_slack_ns,0.008257
lta_lane,max_delays_ns,0.8888
lta_lane,period_ns,0.8888
lta_lane,power_mw,6.89955
lta_lane,setup_slack_ns,0
lta_lane,synth_cells,20663
lta_lane,timed_endpoints,7792
lta_lane,wire_length_um,141566
lta_top,bench_idle_from_ns,2531
lta_top,bench_idle_to_ns,4031
lta_top,bench_lane_words_per_cycle,1
lta_top,bench_trace_records_per_cycle,1
lta_top,cell_area_um2,5043.27
lta_top,core_area_um2,109534
lta_top,die_area_um2,111104
lta_top,excepted_endpoints,13189
lta_top,exceptions,21
lta_top,hold_slack_ns,0.005265
lta_top,max_delays_ns,0.8888
lta_top,period_ns,0.8888
lta_top,power_mw,142.747
lta_top,setup_slack_ns,0
lta_top,synth_cells,31660
lta_top,timed_endpoints,15504
lta_top,wire_length_um,400787
