name,figure,value
lane,bench_occasion_cycles,3850
lane,cell_area_um2,4496.25
lane,core_area_um2,14375.3
lane,die_area_um2,15117.1
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.009514
lane,period_ns,1
lane,power_mw,38.652
lane,setup_slack_ns,0.05166
lane,synth_cells,29060
lane,timed_endpoints,20618
lane,wire_length_um,172591
slice,bench_rows_per_us,1474.6
slice,bench_traffic_end_ns,23729
slice,bench_traffic_start_ns,814
slice,cell_area_um2,12048.1
slice,core_area_um2,68024.4
slice,die_area_um2,207852
slice,excepted_endpoints,11300
slice,exceptions,18
slice,hold_slack_ns,0.012211
slice,max_delays_ns,1
slice,period_ns,1
slice,power_mw,333.57
slice,setup_slack_ns,0.047882
slice,synth_cells,53562
slice,timed_endpoints,80269
slice,wire_length_um,1.00466e+06
slice_ceded,aspect,3.09677
slice_ceded,bench_rows_per_us,1474.6
slice_ceded,bench_traffic_end_ns,23729
slice_ceded,bench_traffic_start_ns,814
slice_ceded,cell_area_um2,12053.1
slice_ceded,core_area_um2,55427.3
slice_ceded,die_area_um2,195255
slice_ceded,excepted_endpoints,11300
slice_ceded,exceptions,18
slice_ceded,hold_slack_ns,0.012026
slice_ceded,max_delays_ns,1
slice_ceded,period_ns,1
slice_ceded,power_mw,333.669
slice_ceded,setup_slack_ns,0.041353
slice_ceded,synth_cells,53562
slice_ceded,timed_endpoints,80269
slice_ceded,wire_length_um,1.0148e+06
