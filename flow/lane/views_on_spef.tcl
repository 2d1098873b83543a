# Liberty of the routed lane at one corner on a given SPEF, to compare with
# the lane's own views

source [file join [file dirname [info script]] corner.tcl]
set corner $::env(LANE_CORNER)
set views $::env(LANE_VIEWS)
lane_read_corner $corner
read_db $::env(LANE_DB)

# constraints without the driving cell, as for the lane's own views
set source [open $::env(LANE_SDC)]
set copy [open $views/lane_func_views_on_spef.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $views/lane_func_views_on_spef.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LANE_SPEF)

set tag [string tolower $corner]
write_timing_model -library_name tpmi_lane_$tag -cell_name tpmi_lane $views/tpmi_lane_$tag.lib
