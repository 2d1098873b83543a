# Slice outline from the lane's outline, for both revisions (um)
#
# Sourced by the floorplan hooks and the target check. Run by tclsh, it
# prints the die of the revision named:  tclsh outline.tcl LANE.lef base|ceded

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc lane_size_from_lef {lef} {
  set channel_id [open $lef]
  set text [read $channel_id]
  close $channel_id
  if {![regexp {MACRO\s+tpmi_lane\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no SIZE of tpmi_lane in $lef"
  }
  list $width $height
}

# Lane origins, their pitch and the die width sit on a 0.432 um grid (a
# whole number of sites and of M1 to M5 tracks), so that the lane's own
# tracks continue the top's. The height puts both revisions equally far
# from 3:1, at 3 x sqrt(1 - cede) and 3 / sqrt(1 - cede), in whole rows.
proc slice_outline {lane_width lane_height} {
  set lane_count 8
  set margin 5.0
  set channel 10.0
  set row_height 0.27
  set cede_share 0.06
  set lane_grid 0.432

  set first_lane [snap_up $margin $lane_grid]
  set lane_pitch [snap_up [expr {$lane_width + $channel}] $lane_grid]
  set lane_x {}
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend lane_x [expr {$first_lane + $lane * $lane_pitch}]
  }
  set die_width [snap_up [expr {[lindex $lane_x end] + $lane_width + $margin}] $lane_grid]
  set die_height [snap_up [expr {$die_width / (3.0 * sqrt(1.0 - $cede_share))}] $row_height]
  set cede_height [expr {round($cede_share * $die_height / $row_height) * $row_height}]
  set lane_y [snap_up $margin $row_height]
  dict create die_width $die_width die_height $die_height cede_height $cede_height \
    lane_x $lane_x lane_y $lane_y lane_width $lane_width lane_height $lane_height \
    lane_pitch $lane_pitch margin $margin
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv lef revision
  set outline [slice_outline {*}[lane_size_from_lef $lef]]
  set height [dict get $outline die_height]
  if {$revision eq "ceded"} {
    set height [expr {$height - [dict get $outline cede_height]}]
  }
  puts [format "0 0 %.3f %.3f" [dict get $outline die_width] $height]
}
