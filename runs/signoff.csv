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
