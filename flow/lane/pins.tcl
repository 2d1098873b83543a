# Lane pins, all on the north edge on M5, west to east in this order

set pin_order {}
foreach bit {0 1 2 3} { lappend pin_order "scan_in\[$bit\]" }
lappend pin_order scan_en row_valid row_ready
for {set bit 0} {$bit < 118} {incr bit} { lappend pin_order "row_data\[$bit\]" }
lappend pin_order clk_core rst_core_n sym_strobe abort
foreach bus {cfg_phase_gain cfg_slope_gain cfg_rate_gain cfg_weight} {
  for {set bit 0} {$bit < 8} {incr bit} { lappend pin_order "$bus\[$bit\]" }
}
for {set bit 0} {$bit < 16} {incr bit} { lappend pin_order "cfg_hysteresis\[$bit\]" }
for {set bit 0} {$bit < 7} {incr bit} { lappend pin_order "cfg_clear\[$bit\]" }
lappend pin_order result_valid result_taken result_drop result_lost
for {set bit 0} {$bit < 64} {incr bit} { lappend pin_order "result_data\[$bit\]" }
lappend pin_order stat_busy
foreach bit {0 1 2 3} { lappend pin_order "scan_out\[$bit\]" }
# result_keep, the last pin added, goes one pitch east of the others, so that
# each of them keeps its place.
set placed_count [llength $pin_order]
lappend pin_order result_keep

# Every port must be in the list exactly once.
set block [ord::get_db_block]
set ports [lsort [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  $bterm getName
}]]
if {$ports ne [lsort $pin_order]} {
  utl::error FLW 901 "Lane pin order and netlist ports differ"
}

# Six M5 tracks (0.288 um) between pins, centred on the edge.
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($micron)}]
set die_top [expr {[$die yMax] / double($micron)}]
set pin_pitch 0.288
set track_offset 0.012
set track_pitch 0.048
set first [expr {($die_width - ($placed_count - 1) * $pin_pitch) / 2.0}]
set first [expr {$track_offset + round(($first - $track_offset) / $track_pitch) * $track_pitch}]

set index 0
foreach name $pin_order {
  set x [expr {$first + $index * $pin_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x $die_top] -pin_size {0.024 0.6} -force_to_die_boundary
  incr index
}
