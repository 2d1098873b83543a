# Timing of the placed lane at the slow corner: LANE_DB in, LANE_REPORTS out

source [file join [file dirname [info script]] corner.tcl]
lane_read_corner SS
read_db $::env(LANE_DB)
read_sdc $::env(LANE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set reports $::env(LANE_REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/setup_ends.rpt

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set out [open $reports/summary.txt w]
puts $out [format "setup_wns_ps %.1f" [sta::time_sta_ui $wns]]
puts $out [format "setup_tns_ps %.1f" [sta::time_sta_ui $tns]]
puts $out [format "hold_wns_ps %.1f" [sta::time_sta_ui $hold]]
close $out
report_design_area
