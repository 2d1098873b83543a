# Trial clock tree on the placed lane, kept only to estimate the insertion delay of its views

source [file join [file dirname [info script]] corner.tcl]
lane_read_corner SS
read_db $::env(LANE_DB)
read_sdc $::env(LANE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency > $::env(LANE_VIEWS)/trial_tree_latency.rpt
write_db $::env(LANE_VIEWS)/trial_tree.odb
