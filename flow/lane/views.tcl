# Views of the placed lane at one corner: LEF and Liberty, from the trial tree of views_tree.tcl

source [file join [file dirname [info script]] corner.tcl]
set corner $::env(LANE_CORNER)
set views $::env(LANE_VIEWS)
lane_read_corner $corner
read_db $views/trial_tree.odb

# The model counts a port's driving cell into every arc, so the views read the constraints without it.
set source [open $::env(LANE_SDC)]
set copy [open $views/lane_func_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $views/lane_func_views.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set name tpmi_lane_place_[string tolower $corner]
write_timing_model -library_name $name -cell_name tpmi_lane $views/$name.lib
report_clock_latency > $views/${name}_latency.rpt

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/tpmi_lane.lef
}
