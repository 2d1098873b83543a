# Slice outline and bump array from the lane's outline, for both revisions (um)
#
# Sourced by the floorplan hooks, the bump and drop scripts and the target
# check. Run by tclsh, it prints the die or the core of the revision named:
#   tclsh outline.tcl LANE.lef base|ceded die|core [SPARE_ROWS]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_nearest {value grid} {
  expr {round($value / $grid) * $grid}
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
# tracks continue the top's. The height puts both revisions about equally
# far from 3:1, at 3 x sqrt(1 - cede) and 3 / sqrt(1 - cede). It is rounded
# to the nearest row, because rounding up can push the die over its area
# goal. The cede is rounded up to whole rows, so the ceded die is at most
# 94% of the base's height.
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
  set rows [expr {round($die_width / (3.0 * sqrt(1.0 - $cede_share)) / $row_height)}]
  set die_height [expr {$rows * $row_height}]
  set cede_height [expr {int(ceil($cede_share * $rows - 1e-9)) * $row_height}]
  set lane_y [snap_up $margin $row_height]

  # Bump array: 20 um pads 40 um apart, VDD and VSS in a checkerboard,
  # centred on the base die. The ceded revision keeps the same sites, so
  # its grid below the cut is the base's, and loses the rows whose pads
  # would cross its north edge.
  set bump_pitch 40.0
  set pad_size 20.0
  set bump_columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
  set bump_rows [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
  set bump_x [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
  set bump_y [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]

  dict create die_width $die_width die_height $die_height cede_height $cede_height \
    lane_x $lane_x lane_y $lane_y lane_width $lane_width lane_height $lane_height \
    lane_pitch $lane_pitch margin $margin row_height $row_height \
    bump_pitch $bump_pitch pad_size $pad_size bump_x $bump_x bump_y $bump_y \
    bump_columns $bump_columns bump_rows $bump_rows
}

proc revision_height {outline revision} {
  set height [dict get $outline die_height]
  if {$revision eq "ceded"} {
    set height [expr {$height - [dict get $outline cede_height]}]
  }
  return $height
}

# Bumps of one revision as {net x y}, west to east along each row from the
# south. The first site is VDD.
proc bump_sites {outline revision} {
  set height [revision_height $outline $revision]
  set half_pad [expr {[dict get $outline pad_size] / 2.0}]
  set sites {}
  for {set row 0} {$row < [dict get $outline bump_rows]} {incr row} {
    set y [expr {[dict get $outline bump_y] + $row * [dict get $outline bump_pitch]}]
    if {$y + $half_pad > $height + 1e-6} continue
    for {set column 0} {$column < [dict get $outline bump_columns]} {incr column} {
      set x [expr {[dict get $outline bump_x] + $column * [dict get $outline bump_pitch]}]
      lappend sites [list [expr {($row + $column) % 2 ? "VSS" : "VDD"}] $x $y]
    }
  }
  return $sites
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv lef revision area spare_rows
  set outline [slice_outline {*}[lane_size_from_lef $lef]]
  set height [revision_height $outline $revision]

  # The core leaves the top row empty, because the rails and the cells'
  # supply pins reach half a rail past a row's edge. A layout with the core
  # a row lower leaves two.
  if {$spare_rows eq ""} {
    set spare_rows 1
  }
  switch $area {
    die {}
    core {set height [expr {$height - $spare_rows * [dict get $outline row_height]}]}
    default {error "outline.tcl: name die or core, not '$area'"}
  }
  puts [format "0 0 %.3f %.3f" [dict get $outline die_width] $height]
}
