# Placement regions: lane-port logic above its lane, ingress west, results queue east

# The regions are inclusive: their own cells stay inside, while other
# cells and later buffers may still use the room. They keep out of the
# top 20 um of the strip, which the ceded revision gives up.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tap_band [expr {round(20.0 * $units)}]
set region_top [expr {[$die yMax] - round(20.0 * $units)}]

proc guide {name box members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "region $name: [llength $members] cells"
}

# lanes
# Each lane's tap and result stage, and every top cell wired straight to
# one lane's ports, stand in a band just above that lane, so that each path
# across the lane edge is a flop, a short wire and a flop. Clock and scan
# enable nets reach every lane and are left out, as are cells wired to
# more than one lane.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tpmi_lane"} {
    lappend lanes $inst
  }
}
set strip_bottom [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] yMax}]]

set wired [dict create]
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "scan_en"} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $lane && ![[$inst getMaster] isBlock]} {
        dict set wired $inst [$lane getName] 1
      }
    }
  }
}

set members [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_(tap|result_stage)\[([0-7])\]\.} $name -> unit lane]} {
    dict lappend members u_lane$lane $inst
  } elseif {[dict exists $wired $inst] && [dict size [dict get $wired $inst]] == 1} {
    dict lappend members [lindex [dict keys [dict get $wired $inst]] 0] $inst
  }
}
foreach lane $lanes {
  set box [$lane getBBox]
  set lane_name [$lane getName]
  guide ${lane_name}_ports [list [$box xMin] $strip_bottom [$box xMax] [expr {$strip_bottom + $tap_band}]] \
    [expr {[dict exists $members $lane_name] ? [dict get $members $lane_name] : {}}]
}

# ingress and results
# The elastic buffer and the parser sit at the west end, by the ingress
# pins, over the first two lanes. The results queue sits at the east end,
# by the results pins, over the last lane.
set lanes [lsort -integer -index 0 [lmap lane $lanes {list [[$lane getBBox] xMin] [[$lane getBBox] xMax]}]]
set ingress {}
set results {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_(ingress|parser)\.} $name]} {
    lappend ingress $inst
  } elseif {[regexp {^u_results_queue\.} $name]} {
    lappend results $inst
  }
}
guide ingress [list [$die xMin] [expr {$strip_bottom + $tap_band}] [lindex $lanes 1 1] $region_top] $ingress
guide results [list [lindex $lanes 7 0] [expr {$strip_bottom + $tap_band}] [$die xMax] $region_top] $results
