# One M7 track in three stays free for chip routes across the slice

# The reserved tracks are the third of each group of three, counted from
# the first M7 track at the west edge. Each gets a routing blockage over
# the full height of the die, so the router, the power grid and the
# abstract all leave it alone. Power straps use the other two.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set track_grid [$block findTrackGrid $layer]
set die [$block getDieArea]
set half_width [expr {[$layer getWidth] / 2}]

set track_index 0
foreach track_x [$track_grid getGridX] {
  if {$track_index % 3 == 2} {
    odb::dbObstruction_create $block $layer [expr {$track_x - $half_width}] [$die yMin] \
      [expr {$track_x + $half_width}] [$die yMax]
  }
  incr track_index
}
