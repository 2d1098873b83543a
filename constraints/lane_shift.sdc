# Lane, scan shift mode (ps, fF)

# clk_core from the tester
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so their own delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Shift mode: scan_en holds every flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# port electrical
set lane_inputs [all_inputs -no_clocks]
set lane_outputs [all_outputs]
set_load 4 $lane_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# The port budgets keep their functional values, so the top's scan wiring sees the same lane.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 550 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 550 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
