# Top cells out of the strip's top 20 um
# The ceded revision gives up the north 16.2 um, and every cell there must
# be placed again below the new edge on the routed layout. With release
# 1.7's larger top about 8,100 cells stood there, and the ceded router was
# left with more than 10,000 violations. So after global placement the top
# 50 um of the strip is pressed into the 30 um below its top 20 um, which
# keeps each cell's order and neighbours. Cells that the flow fixes (taps)
# stay where they are.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]
set clear_top [expr {$die_top - round(20.0 * $units)}]
set squeeze_bottom [expr {$clear_top - round(30.0 * $units)}]
set scale [expr {double($clear_top - $squeeze_bottom) / ($die_top - $squeeze_bottom)}]

set pressed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  if {$y + $height <= $squeeze_bottom} continue
  set new_y [expr {$squeeze_bottom + round(($y - $squeeze_bottom) * $scale)}]
  set new_y [expr {min($new_y, $clear_top - $height)}]
  $inst setLocation $x $new_y
  incr pressed
}
puts "north clear: $pressed cells pressed below [expr {$clear_top / double($units)}] um"
