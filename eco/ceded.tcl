# Ceded strip: the base revision's routed slice with its north edge moved down

source $::env(PROJECT_ROOT)/eco/load.tcl
source $::env(PROJECT_ROOT)/flow/slice/outline.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster tpmi_lane]
set outline [slice_outline [expr {[$lane_master getWidth] / double($units)}] \
  [expr {[$lane_master getHeight] / double($units)}]]
set die [$block getDieArea]
set old_top [$die yMax]
set cede [expr {round([dict get $outline cede_height] * $units)}]
set new_top [expr {$old_top - $cede}]
puts "cede [expr {$cede / double($units)}] um, north edge from [expr {$old_top / double($units)}] to [expr {$new_top / double($units)}] um"
if {$new_top != round([revision_height $outline ceded] * $units)} {
  error "ceded height differs from the outline's"
}

# The top row under the new edge stays empty and has no row, because the
# rails and the cells' supply pins reach half a rail past a row's edge.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_top [expr {$new_top - $row_height}]

# band cells, before anything moves
# Every top cell that reaches above the last row is placed again below it.
set moved {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [[$inst getBBox] yMax] <= $rows_top} continue
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
  if {[string match TAPCELL* [$master getName]]} {
    lappend taps $inst
  } else {
    lappend moved $inst
  }
}
puts "band: [llength $moved] cells to place again, [llength $taps] taps in the ceded rows"

# north pins
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    if {[lsearch -exact [lmap box [$bpin getBoxes] {$box yMax}] $old_top] >= 0} {
      lappend north $bpin
    }
  }
}
puts "north pins: [llength $north]"

# nets to route again
# Every net with a wire within 40 um of the new edge or above it, since the
# pins, the grid's ends, the removed rails and the cells placed again lie
# there, every net of a moved pin and every net of a moved cell. Release
# 1.6 took only the nets within 1 um; with release 1.7's 8,100 band cells
# the router could not close the route through the wires left in place.
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {$box ne "NULL" && [$box yMax] > $new_top - round(40.0 * $units)} {
    dict set reroute $net 1
  }
}
foreach bpin $north {
  set net [[$bpin getBTerm] getNet]
  if {$net ne "NULL"} { dict set reroute $net 1 }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set reroute $net 1 }
  }
}
puts "nets to route again: [dict size $reroute]"

# outline
# The reservation's blockages and the grid are made again on the new die,
# by the floorplan's own scripts.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
  }
}
remove_fillers
foreach inst $taps {
  odb::dbInst_destroy $inst
}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $rows_top} {
    odb::dbRow_destroy $row
  }
}
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] $new_top]
set core [$block getCoreArea]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr {min([$core yMax], $rows_top)}]]

# north pins, down with the edge
# Each pin's shapes move down by the cede and nothing else, so order,
# spacing and layers hold.
foreach bpin $north {
  set bterm [$bpin getBTerm]
  set shapes [lmap box [$bpin getBoxes] {
    list [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $cede}] [$box xMax] [expr {[$box yMax] - $cede}]
  }]
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus $status
}

# power grid and reservation
pdngen -ripup
source $::env(PROJECT_ROOT)/flow/slice/pdn.tcl
pdngen
source $::env(PROJECT_ROOT)/flow/slice/grid_edges.tcl
write_db $::env(ECO_BUILD)/1_outline.odb

# cells of the band
# They start below the edge, above their old place and three times as far
# below the top row as they stood above it, so that the band's cells spread
# over three times its height. Spare cells start only as far below it as they
# stood above it, so that each spare module stays whole near its old place:
# spread with the rest, a module of the north row was legalized 50 um below
# the edge, and the cells above it lost their spare module's reach. The legalizer takes each to the nearest free
# sites, and may also shift the cells of the 20 um below the edge, whose
# nets are then routed again too; every other cell is locked. Started all
# in the top row with every other cell locked, release 1.7's 8,100 band
# cells piled up below the edge and left the router more than 10,000
# violations.
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(PROJECT_ROOT)/flow/slice/route_capacity.tcl
global_route -start_incremental

set old_place [dict create]
foreach inst $moved {
  set location [$inst getLocation]
  dict set old_place $inst $location
  set above [expr {max(0, [lindex $location 1] - $rows_top)}]
  set spread [expr {[string match spare_* [$inst getName]] ? 1 : 3}]
  $inst setLocation [lindex $location 0] [expr {$rows_top - $row_height - ($above / $row_height) * $spread * $row_height}]
}
set moving [dict create]
foreach inst $moved {
  dict set moving $inst 1
}
set locked {}
set free_bottom [expr {$rows_top - round(20.0 * $units)}]
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moving $inst]} continue
  if {[[$inst getBBox] yMax] > $free_bottom} {
    dict set before $inst [$inst getLocation]
  } else {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set shifted 0
foreach inst [dict keys $before] {
  if {[$inst getLocation] ne [dict get $before $inst]} {
    incr shifted
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set reroute $net 1 }
    }
  }
}
puts "cells below the edge shifted: $shifted"
check_placement -verbose

set distance 0
foreach inst $moved {
  lassign [dict get $old_place $inst] old_x old_y
  lassign [$inst getLocation] x y
  set distance [expr {max($distance, abs($x - $old_x) + abs($y - $old_y))}]
}
puts "band cells placed again, each at most [expr {$distance / double($units)}] um from its old place"

foreach net [dict keys $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
write_db $::env(ECO_BUILD)/2_global_route.odb

# detailed route of the ripped nets
detailed_route -output_drc $::env(ECO_BUILD)/route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
write_db $::env(ECO_BUILD)/3_route.odb
