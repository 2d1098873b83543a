# Views of the routed lane at one corner: Liberty on sign-off's parasitics and the real tree, and the LEF at SS

source [file join [file dirname [info script]] corner.tcl]
set corner $::env(LANE_CORNER)
set views $::env(LANE_VIEWS)
lane_read_corner $corner
read_db $::env(LANE_DB)

# The model counts a port's driving cell into every arc, so the views read the constraints without it.
set source [open $::env(LANE_SDC)]
set copy [open $views/lane_func_final_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $source
close $copy

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(LANE_SPEF)
set ::clock_tree_built 1
read_sdc $views/lane_func_final_views.sdc
set_propagated_clock [all_clocks]
set tag [string tolower $corner]

write_timing_model -library_name tpmi_lane_$tag -cell_name tpmi_lane $views/tpmi_lane_$tag.lib
report_clock_latency > $views/tpmi_lane_${tag}_latency.rpt

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/tpmi_lane.lef
}
