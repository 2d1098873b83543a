# tpmi_slice, scan shift mode (ps, fF)

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ing -period 10000 [get_ports clk_ing]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_ing]
set_clock_uncertainty -hold 8 [get_clocks clk_ing]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift is selected and every clock gate is open. scan_mode also bypasses
# the reset synchronizers, so the tester holds both resets directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ports
# The tester drives and samples every port at 100 MHz with 2 ns on either
# side. Chains 38 and 39 hold the ingress domain's flops, and the ingress
# stream belongs to that clock too; every other port is timed on clk_core.
set core_edge [at_mean_arrival clk_core]
set ingress_edge [at_mean_arrival clk_ing]
set core_chains {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_chains $chain
}
set core_inputs [get_ports [concat res_ready sym_strobe [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]]
set core_outputs [get_ports [concat res_valid {res_data[*]} {stat_flags[*]} {stat_lane_busy[*]} \
  [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]]
set ingress_inputs [get_ports {ing_valid ing_data[*] ing_tag[*] scan_in[38] scan_in[39]}]
set ingress_outputs [get_ports {scan_out[38] scan_out[39]}]
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$ingress_edge -max 2000 $ingress_inputs
set_input_delay {*}$ingress_edge -min 0 $ingress_inputs
set_output_delay {*}$ingress_edge -max 2000 $ingress_outputs
set_output_delay {*}$ingress_edge -min 0 $ingress_outputs

# clock crossings
# Shift chains never cross a domain. What remains between the clocks is the
# elastic buffer and the reset crossings, bounded as in functional mode.
# ingress to core: buffer entries, write pointer, flag and ingress reset
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ing] -to [get_clocks clk_core]
# ingress to core: no hold check, each path ends at a synchronizer or a settled entry
set_false_path -hold -from [get_clocks clk_ing] -to [get_clocks clk_core]
# core to ingress: read pointer and the buffer's read-side reset
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ing]
# core to ingress: no hold check, each path ends at a synchronizer
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ing]

# asynchronous resets
# With scan_mode at 1 the reset pins reach the reset logic directly, but the
# tester holds them still while it shifts. A bounded delay is all they need.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ing_n}]
# reset pins: no hold check into the first synchronizer stage
set_false_path -hold -from [get_ports {rst_core_n rst_ing_n}]
