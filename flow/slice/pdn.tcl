# Slice power grid: rails and M5/M6 in the strip, M7 strap pairs down to the lanes, wide M8/M9

source [file join [file dirname [info script]] outline.tcl]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M9 straps are the slice's supply pins, where the bumps land.
define_pdn_grid -name slice -voltage_domains CORE -pins M9

# rails and straps of the strip
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 strap pairs
# An offset names the centre of the first VSS strap; VDD follows one
# track on. VSS takes the first track of each group of three, VDD the
# second, and the third stays free for chip routes. The pairs stand every
# sixth group across the slice, and every second group over the SRAM
# columns at the west and east edges of each lane.
set m7_pitch 0.064
set first_track 0.016
set group [expr {3 * $m7_pitch}]
# The pairs run to the die's edges: trimmed at the top M8 strap, each
# strap's last V7 cut kept only 9 nm of M7 above it, where the rules want
# 11 nm on two opposite sides (V7.M7.EN.1, 288 markers at y = 273.48).
# The first pair stands one group in from the west edge, since a pair on
# the edge's first track put its V6 and V7 enclosures 11 nm outside the die.
add_pdn_stripe -grid slice -layer M7 -width 0.032 -spacing 0.032 -pitch [expr {6 * $group}] \
  -offset [expr {$first_track + $group}] -extend_to_boundary

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set sram_column 20.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tpmi_lane"} continue
  set lane_left [expr {[[$inst getBBox] xMin] / double($units)}]
  set lane_right [expr {[[$inst getBBox] xMax] / double($units)}]
  foreach column_left [list $lane_left [expr {$lane_right - $sram_column}]] {
    set groups [expr {ceil(($column_left - $first_track) / $group - 1e-6)}]
    set offset [expr {$first_track + $groups * $group}]
    add_pdn_stripe -grid slice -layer M7 -width 0.032 -spacing 0.032 -pitch [expr {2 * $group}] \
      -offset [format %.3f $offset] -number_of_straps [expr {int($sram_column / (2 * $group))}] -extend_to_boundary
  }
}

# M8 and M9
# A strap of each net every 10 um, placed from the bump array of
# outline.tcl: the straps of both nets stand 2.5 and 7.5 um off every bump
# column and row, so each 20 um pad covers two straps of its own net.
set lane_master [[ord::get_db] findMaster tpmi_lane]
set outline [slice_outline [expr {[$lane_master getWidth] / double($units)}] \
  [expr {[$lane_master getHeight] / double($units)}]]
set strap_pitch 10.0
set m9_offset [format %.3f [expr {fmod([dict get $outline bump_x] + 2.5, $strap_pitch)}]]
set m8_offset [format %.3f [expr {fmod([dict get $outline bump_y] + 2.5, $strap_pitch)}]]
add_pdn_stripe -grid slice -layer M8 -width 2.0 -spacing 3.0 -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid slice -layer M9 -width 2.0 -spacing 3.0 -pitch $strap_pitch -offset $m9_offset

# Vias above M6 need a cut pitch, or pdngen's arrays break the spacing
# rules of V6 and V8.
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slice -layers {M7 M8}
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch {0.114 0.114}

# lanes: their M6 straps meet the M7 pairs
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells tpmi_lane -halo {1.0 1.0 1.0 0.54}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
