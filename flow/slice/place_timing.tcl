# Functional timing of the placed slice at the slow corner, ideal clocks

foreach threshold {RVT LVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${threshold}_SS_nldm_*.lib*]
  }
}
read_liberty $::env(SLICE_LANE_LIB)
read_db $::env(SLICE_DATABASE)
read_sdc $::env(PROJECT_ROOT)/constraints/slice_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(SLICE_REPORTS)/place_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 30 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
