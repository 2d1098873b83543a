name,figure,value
lane,bench_occasion_cycles,3850
lane,cell_area_um2,4555.38
lane,core_area_um2,14375.3
lane,die_area_um2,15117.1
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.011633
lane,period_ns,1
lane,power_mw,38.7821
lane,setup_slack_ns,0.039892
lane,synth_cells,29526
lane,timed_endpoints,20622
lane,wire_length_um,180379
slice,bench_rows_per_us,1474.6
slice,bench_traffic_end_ns,23729
slice,bench_traffic_start_ns,814
slice,cell_area_um2,11989.4
slice,core_area_um2,68024.4
slice,die_area_um2,207852
slice,excepted_endpoints,11206
slice,exceptions,18
slice,hold_slack_ns,0.01215
slice,max_delays_ns,1
slice,period_ns,1
slice,power_mw,334.097
slice,setup_slack_ns,0.040489
slice,synth_cells,53798
slice,timed_endpoints,80097
slice,wire_length_um,1.00075e+06
slice_ceded,aspect,3.09677
slice_ceded,bench_rows_per_us,1474.6
slice_ceded,bench_traffic_end_ns,23729
slice_ceded,bench_traffic_start_ns,814
slice_ceded,cell_area_um2,11995.7
slice_ceded,core_area_um2,55427.3
slice_ceded,die_area_um2,195255
slice_ceded,excepted_endpoints,11206
slice_ceded,exceptions,18
slice_ceded,hold_slack_ns,0.012004
slice_ceded,max_delays_ns,1
slice_ceded,period_ns,1
slice_ceded,power_mw,334.167
slice_ceded,setup_slack_ns,0.041748
slice_ceded,synth_cells,53798
slice_ceded,timed_endpoints,80097
slice_ceded,wire_length_um,1.01387e+06
