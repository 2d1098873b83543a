# Slice pins: ingress west, results east, clocks south, scan and status north

proc bus_bits {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Places the ports in the order given, 0.288 um apart (six M4 or M5
# tracks), centred on a point of one edge: west and east from the top
# down, south and north from west to east.
proc place_group {edge centre ports} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die_width [expr {[[$block getDieArea] xMax] / double($units)}]
  set die_height [expr {[[$block getDieArea] yMax] / double($units)}]
  set pin_pitch 0.288
  set first [expr {$centre + ($edge in {west east} ? 1 : -1) * $pin_pitch * ([llength $ports] - 1) / 2.0}]
  set index 0
  foreach port $ports {
    set along [expr {$first + ($edge in {west east} ? -1 : 1) * $index * $pin_pitch}]
    switch $edge {
      west  { place_pin -pin_name $port -layer M4 -location [list 0 $along] -force_to_die_boundary }
      east  { place_pin -pin_name $port -layer M4 -location [list $die_width $along] -force_to_die_boundary }
      south { place_pin -pin_name $port -layer M5 -location [list $along 0] -force_to_die_boundary }
      north { place_pin -pin_name $port -layer M5 -location [list $along $die_height] -force_to_die_boundary }
    }
    incr index
  }
}

# West and east pins stay in the strip below its top 20 um, where the
# ceded strip is taken from, so that they keep their place in both
# revisions. The band is reckoned from the base outline.
set strip_bottom [expr {[dict get $outline lane_y] + [dict get $outline lane_height]}]
set band_top [expr {[dict get $outline die_height] - 20.0}]
set band_centre [expr {($strip_bottom + $band_top) / 2.0}]

# ingress stream
place_group west $band_centre [list ing_valid {*}[bus_bits ing_tag 23 0] {*}[bus_bits ing_data 191 0]]

# results and scheduler ready
place_group east $band_centre [list res_ready res_valid {*}[bus_bits res_data 63 0]]

# clocks, resets and strobe
# The ingress clock and reset come up the west margin; the core clock,
# reset and strobe come up the channel between u_lane3 and u_lane4.
set lane_x [dict get $outline lane_x]
set lane_width [dict get $outline lane_width]
place_group south [expr {[lindex $lane_x 0] / 2.0}] {clk_ing rst_ing_n}
set middle_channel [expr {([lindex $lane_x 3] + $lane_width + [lindex $lane_x 4]) / 2.0}]
place_group south $middle_channel {rst_core_n clk_core sym_strobe}

# scan chains and status
# Each lane's chains and busy flag sit above that lane, the top's core
# chains above the channels, its ingress chains above the west margin.
place_group north [expr {[lindex $lane_x 0] / 2.0}] {scan_in[38] scan_out[38] scan_in[39] scan_out[39]}
for {set lane 0} {$lane < 8} {incr lane} {
  set ports [concat [bus_bits scan_in [expr {4 * $lane + 3}] [expr {4 * $lane}]] \
    [bus_bits scan_out [expr {4 * $lane + 3}] [expr {4 * $lane}]] [list "stat_lane_busy\[$lane\]"]]
  place_group north [expr {[lindex $lane_x $lane] + $lane_width / 2.0}] $ports
}
for {set channel 0} {$channel < 7} {incr channel} {
  set centre [expr {([lindex $lane_x $channel] + $lane_width + [lindex $lane_x [expr {$channel + 1}]]) / 2.0}]
  switch $channel {
    3 { set ports [list "scan_in\[35\]" "scan_out\[35\]" scan_en scan_mode] }
    6 { set ports [bus_bits stat_flags 7 0] }
    default {
      set chain [expr {32 + $channel}]
      set ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    }
  }
  place_group north $centre $ports
}
