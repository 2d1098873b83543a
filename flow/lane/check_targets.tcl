# Placed lane against its floorplan and scan targets: LANE_DB in, one PASS or FAIL line per target

read_db $::env(LANE_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {ok name detail} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  upvar #0 micron micron
  return [expr {$value / $micron}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline about 1:2
set ratio [expr {$die_height / $die_width}]
verdict [expr {$ratio >= 1.8 && $ratio <= 2.2}] outline [format "%.2f x %.2f um, height %.2f times width" $die_width $die_height $ratio]

# die area within the goal of the lane's sign-off limits
set limits [open [file join [file dirname [info script]] ../../signoff/lane.limits.toml]]
set limit_text [read $limits]
close $limits
if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} $limit_text -> area_goal]} {
  set area_goal 0
}
set die_area [expr {$die_width * $die_height}]
verdict [expr {$area_goal > 0 && $die_area <= $area_goal}] die_area [format "%.1f um2, goal at most %s um2" $die_area $area_goal]

# Utilization as sign-off counts it: standard cells, taps and SRAMs over the core, no filler or decap.
# On the routed lane (LANE_STAGE routed) it is measured and held to 53 to 55%. At placement the clock tree,
# hold buffers and repair are still to come, so the cell area is taken 5% larger, as the first routed lane
# grew from global placement, and the estimate is held to 52 to 56%.
set stage [expr {[info exists ::env(LANE_STAGE)] ? $::env(LANE_STAGE) : "placed"}]
if {$stage ni {placed routed}} {
  utl::error FLW 951 "LANE_STAGE must be placed or routed, not $stage"
}
set cell_area 0
set fixed_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch [$master getType] {
    BLOCK {
      lappend macros $inst
      set fixed_area [expr {$fixed_area + $area}]
    }
    CORE_WELLTAP { set fixed_area [expr {$fixed_area + $area}] }
    CORE_SPACER {}
    default { set cell_area [expr {$cell_area + $area}] }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]
if {$stage eq "routed"} {
  set routed_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr routed_nets }
  }
  verdict [expr {$routed_nets > 0 && $utilization >= 53.0 && $utilization <= 55.0}] utilization \
    [format "%.2f%% routed, %.1f um2 of cells, taps and SRAMs in %.1f um2 of core, %d routed nets" \
      $utilization [expr {$cell_area + $fixed_area}] $core_area $routed_nets]
} else {
  set expected [expr {100.0 * ($cell_area * 1.05 + $fixed_area) / $core_area}]
  verdict [expr {$expected >= 52.0 && $expected <= 56.0}] utilization \
    [format "%.1f%% placed, %.1f%% expected once routed, of %.0f um2" $utilization $expected $core_area]
}

# macros: four channel stores and one state store, fixed, inside the core, on the 2.16 um grid
set channel {}
set state {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend channel $inst }
    fakeram7_128x64 { lappend state $inst }
  }
}
verdict [expr {[llength $channel] == 4 && [llength $state] == 1 && [llength $macros] == 5}] macro_count \
  "[llength $channel] channel stores, [llength $state] state store, [llength $macros] macros"

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set row_grid [expr {abs(fmod([um [$box yMin]], 2.16)) < 1e-3 || abs(fmod([um [$box yMin]], 2.16) - 2.16) < 1e-3}]
  verdict [expr {$inside && $fixed && $row_grid}] macro_legal "$name at [um [$box xMin]] [um [$box yMin]], [$inst getPlacementStatus]"
}

set overlaps 0
foreach a $macros {
  foreach b $macros {
    if {$a eq $b} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} { incr overlaps }
  }
}
verdict [expr {$overlaps == 0}] macro_overlap "[expr {$overlaps / 2}] overlapping pairs"

# columns: west ones mirrored against the core's west edge, east ones in R0 against its east edge
set west {}
set east {}
foreach inst [concat $channel $state] {
  if {[[$inst getBBox] xMin] - [$core xMin] < [$core xMax] - [[$inst getBBox] xMax]} {
    lappend west $inst
  } else {
    lappend east $inst
  }
}
set site [um [[lindex [$block getRows] 0] getSpacing]]
foreach inst $west {
  set gap [um [expr {[[$inst getBBox] xMin] - [$core xMin]}]]
  verdict [expr {[$inst getOrient] eq "MY" && $gap < $site}] macro_orientation "[$inst getName] [$inst getOrient] west, [format %.3f $gap] um from the core edge"
}
foreach inst $east {
  set gap [um [expr {[$core xMax] - [[$inst getBBox] xMax]}]]
  verdict [expr {[$inst getOrient] eq "R0" && $gap < $site}] macro_orientation "[$inst getName] [$inst getOrient] east, [format %.3f $gap] um from the core edge"
}
set state_west [expr {[lsearch -exact $west [lindex $state 0]] >= 0}]
verdict [expr {[llength $west] == 3 && [llength $east] == 2 && $state_west}] macro_columns "[llength $west] west, [llength $east] east, state store west"
if {[llength $west] && [llength $east]} {
  set spacing [um [expr {[tcl::mathfunc::min {*}[lmap inst $east { [$inst getBBox] xMin }]] - [tcl::mathfunc::max {*}[lmap inst $west { [$inst getBBox] xMax }]]}]]
  verdict [expr {$spacing >= 40 && $spacing <= 55}] column_spacing [format "%.1f um between the columns" $spacing]
}

# keep-outs: no row within 2 um of a macro, half-density bands in front of each pin edge
set halo [expr {round(2.0 * $micron)}]
set crowded_rows 0
foreach row [$block getRows] {
  set r [$row getBBox]
  foreach inst $macros {
    set m [$inst getBBox]
    if {[$r xMin] < [$m xMax] + $halo - 1 && [$m xMin] - $halo + 1 < [$r xMax] && [$r yMin] < [$m yMax] + $halo - 1 && [$m yMin] - $halo + 1 < [$r yMax]} {
      incr crowded_rows
    }
  }
}
verdict [expr {$crowded_rows == 0}] macro_halo "$crowded_rows rows inside a 2 um halo"

set bands 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { incr bands }
}
verdict [expr {$bands >= [llength $macros]}] pin_edge_bands "$bands partial blockages for [llength $macros] macros"

# taps: every row has one, and no row beside a macro is too short to hold one
set untapped 0
set short 0
set tap_places {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend tap_places [$inst getLocation]
  }
}
foreach row [$block getRows] {
  set r [$row getBBox]
  if {[um [$r dx]] < 14.0} { incr short }
  set found 0
  foreach place $tap_places {
    lassign $place x y
    if {$y == [$r yMin] && $x >= [$r xMin] && $x < [$r xMax]} { set found 1; break }
  }
  if {!$found} { incr untapped }
}
verdict [expr {$untapped == 0 && $short == 0}] taps "[llength [$block getRows]] rows, $untapped without a tap, $short under 14 um"

# pins: signals and clock on the north edge on M5, supplies on the M6 straps, nothing above M6
set misplaced {}
set supply_pins 0
set high {}
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[[$box getTechLayer] getRoutingLevel] > 6} { lappend high [$bterm getName] }
      if {$type in {POWER GROUND}} {
        if {$layer eq "M6"} { incr supply_pins }
      } elseif {$layer ne "M5" || [$box yMax] != [$die yMax]} {
        lappend misplaced [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] pin_side "[llength $misplaced] signal pins off the north edge or off M5 [lrange [lsort -unique $misplaced] 0 4]"
verdict [expr {$supply_pins > 0}] supply_pins "$supply_pins supply pin shapes on M6"

# routing layers: the flow routes up to M6 and no wire lies above it
set config [open [file join [file dirname [info script]] config.mk]]
set settings [read $config]
close $config
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $settings -> top_layer
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} { lappend high [$net getName] }
    }
  }
}
verdict [expr {$top_layer eq "M6" && [llength $high] == 0}] routing_layers "top layer $top_layer, [llength [lsort -unique $high]] nets or pins above M6"

# supplies: every supply pin of every instance is on VDD or VSS
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { incr floating }
  }
}
verdict [expr {$floating == 0}] supply_connection "$floating instance supply pins off VDD and VSS"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning -error_file $::env(LANE_REPORTS)/grid_$net.rpt} message]}]
  verdict $ok grid_$net [expr {$ok ? "every shape joined" : $message}]
}

# threshold mix, against the specification's limit of 32% SLVT at each level
set cells 0
set super_low 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr super_low
  }
}
set share [expr {$cells ? 100.0 * $super_low / $cells : 0.0}]
verdict [expr {$cells > 0 && $share <= 32.0}] cells/slvt [format "%d of %d cells SLVT, %.1f%%, limit 32%%" $super_low $cells $share]

# scan: every flop a scan flop, exactly four chains from scan_in to scan_out, balanced
# Loads of a net through buffers and inverters, each with the number of inversions on its way
proc through_buffers {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name]} {
      lappend loads {*}[through_buffers [[$inst findITerm Y] getNet] $inverted]
    } elseif {[string match INV* $master_name]} {
      lappend loads {*}[through_buffers [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}
proc driven_ports {net} {
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend ports {*}[driven_ports [[$inst findITerm Y] getNet]]
    }
  }
  return $ports
}

set flops {}
set plain 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} { lappend flops $inst }
  if {[regexp {^(DFF|DLL|DHL|SDFL)} $master_name]} { incr plain }
}
verdict [expr {$plain == 0}] scan_flops "[llength $flops] scan flops, $plain flops or latches outside scan"

set lengths {}
set chained {}
set bad_ends {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {1} {
    set next [lmap load [through_buffers $net] { if {[[[lindex $load 0] getMTerm] getName] eq "SI"} { lindex $load 0 } else continue }]
    if {[llength $next] != 1} break
    set inst [[lindex $next 0] getInst]
    if {[dict exists $chained [$inst getName]]} break
    dict set chained [$inst getName] $chain
    incr length
    set end $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  set ports [expr {$end eq "" ? "" : [driven_ports [[$end findITerm QN] getNet]]}]
  if {"scan_out\[$chain\]" ni $ports} { lappend bad_ends "chain $chain does not reach scan_out\[$chain\]" }
  if {$end ne "" && [string match *stage1* [$end getName]]} { lappend bad_ends "chain $chain ends on [$end getName]" }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {[dict size $chained] == [llength $flops] && [llength $bad_ends] == 0}] scan_chains \
  "4 chains of $lengths flops, [expr {[llength $flops] - [dict size $chained]}] flops outside them [join $bad_ends {, }]"
verdict [expr {$spread <= 2}] scan_balance "lengths differ by $spread"

# scan_en reaches every SE pin, true, through buffers and inverters alone, none loaded beyond 32 pins
set enable_loads [through_buffers [[$block findBTerm scan_en] getNet]]
set enable_pins 0
set inverted_pins 0
set other_loads 0
foreach load $enable_loads {
  lassign $load iterm inverted
  if {[[$iterm getMTerm] getName] ne "SE"} {
    incr other_loads
  } elseif {$inverted} {
    incr inverted_pins
  } else {
    incr enable_pins
  }
}
set expected 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL" && ![string match spare_* [$inst getName]]} { incr expected }
}
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set widest [expr {max($widest, [llength $loads])}]
  foreach iterm $loads {
    if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} { lappend pending [[[$iterm getInst] findITerm Y] getNet] }
  }
}
verdict [expr {$enable_pins == $expected && $inverted_pins == 0 && $other_loads == 0 && $widest <= 32}] scan_enable_tree \
  "$enable_pins of $expected SE pins on the tree, $inverted_pins inverted, $other_loads other loads, widest net $widest"

# spare modules, as the lane floorplan document plans them
source [file join [file dirname [info script]] .. spares spares.tcl]
source [file join [file dirname [info script]] .. spares check_spares.tcl]
# The reach is a target of the routed lane. Global placement leaves cells off their rows, so on a placed
# database it is printed and judged only once the lane is routed.
foreach result [check_spares $block 18 25.0 clk_core] {
  lassign $result name ok detail
  if {$name eq "spare_reach" && $stage eq "placed"} {
    puts "NOTE $name: $detail, judged on the routed lane"
  } else {
    verdict $ok $name $detail
  }
}

if {$failures} {
  puts "FAIL $failures targets missed"
  exit 1
}
puts "PASS every target"
