# Grid and reservation of the slice, ended at the die's edges

source [file join [file dirname [info script]] m7_reserve.tcl]

# pdngen runs the M9 pins and the straps to the core's edge and lets them
# reach past it by half a width or an enclosure. The slice abuts its
# neighbours, so every such shape is cut at the die's edge, and a via that
# would still stand outside stops the flow.
set block [ord::get_db_block]
set die [$block getDieArea]

proc grid_clipped {box die} {
  list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
    [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]
}

proc grid_outside {box die} {
  expr {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]}
}

set clipped_count 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![grid_outside $sbox $die]} continue
      if {[$sbox isVia]} {
        error "grid via outside the die on [$net getName] at [$sbox xMin] [$sbox yMin]"
      }
      set layer [$sbox getTechLayer]
      set shape [$sbox getWireShapeType]
      set direction [$sbox getDirection]
      set box [grid_clipped $sbox $die]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $layer {*}$box $shape $direction
      incr clipped_count
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {![llength [lmap box $boxes {if {[grid_outside $box $die]} {set box} else continue}]]} continue
    set shapes [lmap box $boxes {list [$box getTechLayer] {*}[grid_clipped $box $die]}]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
    incr clipped_count
  }
}
puts "grid shapes cut at the die's edge: $clipped_count"
