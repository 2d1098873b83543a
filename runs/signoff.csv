name,figure,value
lane,bench_occasion_cycles,3850
lane,cell_area_um2,4532.43
lane,core_area_um2,15305.5
lane,die_area_um2,16070.7
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.010917
lane,period_ns,1
lane,power_mw,39.0624
lane,setup_slack_ns,0.039424
lane,synth_cells,27027
lane,timed_endpoints,19684
lane,wire_length_um,177736
slice,bench_rows_per_us,1474.6
slice,bench_traffic_end_ns,23729
slice,bench_traffic_start_ns,814
slice,cell_area_um2,9316.05
slice,core_area_um2,71817.2
slice,die_area_um2,219549
slice,excepted_endpoints,4934
slice,exceptions,18
slice,hold_slack_ns,0.004819
slice,max_delays_ns,1
slice,period_ns,1
slice,power_mw,327.059
slice,setup_slack_ns,0.043389
slice,synth_cells,32255
slice,timed_endpoints,60435
slice,wire_length_um,819137
