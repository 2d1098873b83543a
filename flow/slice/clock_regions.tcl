# Clock regions of the top: one above each lane, the channels split in half

proc clock_region_edges {block} {
  set lanes [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tpmi_lane"} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }]]
  if {[llength $lanes] != 8} {
    error "clock regions: [llength $lanes] lanes found, eight expected"
  }
  set edges {}
  for {set index 1} {$index < 8} {incr index} {
    lappend edges [expr {([lindex $lanes [expr {$index - 1}] 1] + [lindex $lanes $index 0]) / 2}]
  }
  return $edges
}

proc clock_region {edges x} {
  set region 0
  foreach edge $edges {
    if {$x < $edge} break
    incr region
  }
  return $region
}
