# Timing of a slice stage in one mode at one corner, clocks propagated

set corner $::env(SLICE_CORNER)
foreach threshold {RVT LVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${threshold}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(SLICE_LANE_LIB_CORNER)
read_db $::env(SLICE_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# wires of the stage
proc stage_parasitics {} {
  switch $::env(SLICE_PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default { read_spef $::env(SLICE_PARASITICS) }
  }
}
if {$::env(SLICE_PARASITICS) eq "global_routing"} {
  global_route -allow_congestion
}
stage_parasitics

# The constraints follow the tree, as at sign-off: scan held off, port
# delays from the mean arrival. The wires come first, because the register
# that the port budgets count from is chosen when the constraints are read.
# Estimates are made again after set_load.
set ::clock_tree_built 1
set mode [expr {[info exists ::env(SLICE_MODE)] ? $::env(SLICE_MODE) : "func"}]
read_sdc $::env(PROJECT_ROOT)/constraints/slice_$mode.sdc
set_propagated_clock [all_clocks]
if {$::env(SLICE_PARASITICS) in {placement global_routing}} {
  stage_parasitics
}

set report [open $::env(SLICE_REPORT) w]
puts $report "corner $corner, mode $mode, [expr {[file exists $::env(SLICE_PARASITICS)] ? "sign-off's" : $::env(SLICE_PARASITICS)}] parasitics"
foreach {check side} {setup max hold min} {
  puts $report [format "%s wns %.1f tns %.1f" $check [expr {1e12 * [sta::worst_slack_cmd $side]}] \
    [expr {1e12 * [sta::total_negative_slack_cmd $side]}]]
}

# lane clock pins against the top's registers
# A lane's pin must be reached earlier than the top's registers by the
# lane's own insertion delay, which its Liberty states as a clock tree path.
proc pin_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 2 $pin}
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return NaN
}
puts $report [format "clk_core mean arrival at top registers %.1f" [mean_clock_arrival clk_core]]
puts $report [format "clk_ing mean arrival at top registers %.1f" [mean_clock_arrival clk_ing]]
foreach lane [lsort [lmap cell [get_cells u_lane*] {get_full_name $cell}]] {
  puts $report [format "%s/clk_core arrival %.1f" $lane [pin_arrival [get_pins $lane/clk_core]]]
}
close $report

set details $::env(SLICE_REPORT).paths
report_clock_latency -include_internal_latency > $details
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $details
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $details
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $details
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $details
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $details
