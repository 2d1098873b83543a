# Lanes in one row along the south part, u_lane0 at the west, all R0

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster tpmi_lane]
set outline [slice_outline [expr {[$lane_master getWidth] / double($units)}] \
  [expr {[$lane_master getHeight] / double($units)}]]

set lane_y [expr {round([dict get $outline lane_y] * $units)}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} continue
  if {![regexp {^u_lane([0-7])$} [$inst getName] -> lane]} {
    error "lane instance [$inst getName] is not one of u_lane0 to u_lane7"
  }
  set lane_x [expr {round([lindex [dict get $outline lane_x] $lane] * $units)}]
  $inst setOrient R0
  $inst setLocation $lane_x $lane_y
  $inst setPlacementStatus FIRM
  puts "lane [$inst getName] at [expr {$lane_x / double($units)}] [expr {$lane_y / double($units)}] R0"
}
