# tpmi_slice, functional mode (ps, fF)

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ing -period 1356.3 [get_ports clk_ing]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_ing]
set_clock_uncertainty -hold 8 [get_clocks clk_ing]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test inputs are held at 0 in this mode. The implementation flow sets
# SLICE_SCAN_FREE to leave them free, so that it also repairs hold on the
# scan paths, which only the shift mode times otherwise.
if {![info exists ::env(SLICE_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ingress stream
set ingress_edge [at_mean_arrival clk_ing]
set ingress_ports [get_ports {ing_valid ing_data[*] ing_tag[*]}]
set_input_delay {*}$ingress_edge -max 650 $ingress_ports
set_input_delay {*}$ingress_edge -min 0 $ingress_ports

# results and scheduler ready
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 500 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 450 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {res_valid res_data[*]}]

# symbol strobe
set_input_delay {*}$core_edge -max 400 [get_ports sym_strobe]
set_input_delay {*}$core_edge -min 0 [get_ports sym_strobe]

# Status flags are read by a register of the chip's status block one cycle
# later. A port flop and 100 um of wire take under 200 ps at the slow corner,
# so half of the period is left to the receiving side.
set_output_delay {*}$core_edge -max 500 [get_ports {stat_flags[*] stat_lane_busy[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {stat_flags[*] stat_lane_busy[*]}]

# scan pins, at their shift budgets
set core_chains {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set ingress_scan_in [get_ports {scan_in[38] scan_in[39]}]
set ingress_scan_out [get_ports {scan_out[38] scan_out[39]}]
set_input_delay {*}$core_edge -max 2000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 2000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ingress_edge -max 2000 $ingress_scan_in
set_input_delay {*}$ingress_edge -min 0 $ingress_scan_in
set_output_delay {*}$ingress_edge -max 2000 $ingress_scan_out
set_output_delay {*}$ingress_edge -min 0 $ingress_scan_out

# Scan pins carry data only in shift mode, where the shift constraints time
# them at 100 MHz. Functional timing leaves them out. The implementation
# flow keeps their hold check, the same as in shift, so that it repairs it.
if {[info exists ::env(SLICE_SCAN_FREE)]} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
} else {
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}

# clock crossings
# The only paths between the clocks are the elastic buffer (entries and
# Gray pointers, read behind three-flop synchronizers) and the resets carried
# into the other domain through synchronizers. Each needs only a bounded
# delay, so setup is bounded to one core period and hold is not checked.
# ingress to core: buffer entries, write pointer, flag and ingress reset
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ing] -to [get_clocks clk_core]
# ingress to core: no hold check, each path ends at a synchronizer or a settled entry
set_false_path -hold -from [get_clocks clk_ing] -to [get_clocks clk_core]
# core to ingress: read pointer and the buffer's read-side reset
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ing]
# core to ingress: no hold check, each path ends at a synchronizer
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ing]

# asynchronous resets
# Both reset pins are asynchronous and enter their first synchronizer stage
# (or, with scan_mode free, the bypass mux). A bounded delay is all they need.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ing_n}]
# reset pins: no hold check into the first synchronizer stage
set_false_path -hold -from [get_ports {rst_core_n rst_ing_n}]
