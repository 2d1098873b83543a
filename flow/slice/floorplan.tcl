# Slice floorplan: rows in the strip, then the pins

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster tpmi_lane]
set outline [slice_outline [expr {[$lane_master getWidth] / double($units)}] \
  [expr {[$lane_master getHeight] / double($units)}]]

# rows only above the lanes
# The lane band below the strip is all macro, margin and channel. Rows
# there would be cut into pieces too short for a tap.
set strip_bottom [expr {[dict get $outline lane_y] + [dict get $outline lane_height] \
  + $::env(MACRO_ROWS_HALO_Y)}]
foreach row [$block getRows] {
  set row_bottom [expr {[[$row getBBox] yMin] / double($units)}]
  if {$row_bottom < $strip_bottom} {
    odb::dbRow_destroy $row
  }
}

source [file join [file dirname [info script]] pins.tcl]
