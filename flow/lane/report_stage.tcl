# Timing of a lane stage at one corner: LANE_DB, LANE_SDC, LANE_CORNER, LANE_TAG and LANE_WIRES in, LANE_REPORTS out

source [file join [file dirname [info script]] corner.tcl]
set corner $::env(LANE_CORNER)
lane_read_corner $corner
read_db $::env(LANE_DB)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

switch $::env(LANE_WIRES) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    read_spef $::env(LANE_WIRES)
  }
}

# The register that the port budgets count from is chosen when the
# constraints are read, so the wires come first.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
if {$::env(LANE_WIRES) in {placement global_routing}} {
  estimate_parasitics -$::env(LANE_WIRES)
}

set reports $::env(LANE_REPORTS)
set tag [expr {[info exists ::env(LANE_TAG)] ? $::env(LANE_TAG) : $corner}]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup_$tag.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/hold_$tag.rpt
report_clock_skew -digits 1 > $reports/skew_$tag.rpt
report_clock_latency -digits 1 > $reports/latency_$tag.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_$tag.rpt

set out [open $reports/summary_$tag.txt w]
puts $out [format "%s setup_wns_ps %.1f" $tag [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "%s setup_tns_ps %.1f" $tag [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "%s hold_wns_ps %.1f" $tag [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "%s hold_tns_ps %.1f" $tag [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $out
report_design_area
