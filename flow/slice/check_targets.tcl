# Holds the slice floorplan, placement and flow settings to their targets

source [file join [file dirname [info script]] outline.tcl]

set revision $::env(SLICE_REVISION)
read_db $::env(SLICE_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set ::passed 0
set ::failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# routing layers
set settings [dict create]
set stream [open $::env(PROJECT_ROOT)/flow/slice/config.mk]
while {[gets $stream line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $stream
set layers "[dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
verdict routing/layers [expr {$layers eq "M2 to M7"}] "signal routing $layers"

set power_layers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend power_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set power_layers [lsort -unique $power_layers]
verdict routing/supply [expr {"M9" in $power_layers && "M8" in $power_layers && "Pad" ni $power_layers}] \
  "supply shapes on [join $power_layers {, }]"

# Every shape of each supply net, the lanes' supply pins included, must
# hang together. Cells are not judged, since they are legal only after
# detailed placement.
set loose_nets {}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning}]} {
    lappend loose_nets $net_name
  }
}
verdict grid/connected [expr {![llength $loose_nets]}] \
  [expr {[llength $loose_nets] ? "parts cut off on $loose_nets" : "VDD and VSS each in one piece"}]

set signal_top {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M4 M5}} {
        lappend signal_top "[$bterm getName] on $layer"
      }
    }
  }
}
verdict routing/pins [expr {![llength $signal_top]}] \
  [expr {[llength $signal_top] ? [join [lrange $signal_top 0 4] {, }] : "every pin on M4 or M5"}]

# outline
set lane_master [[ord::get_db] findMaster tpmi_lane]
set outline [slice_outline [microns [$lane_master getWidth]] [microns [$lane_master getHeight]]]
set width [microns [$die dx]]
set height [microns [$die dy]]
set base_height [dict get $outline die_height]
set expected_height [expr {$revision eq "ceded" ? $base_height - [dict get $outline cede_height] : $base_height}]
set aspect [expr {$width / $height}]
verdict outline/aspect [expr {$aspect >= 2.85 && $aspect <= 3.15}] \
  [format "%s revision %.3f x %.3f um, %.3f to 1" $revision $width $height $aspect]
verdict outline/height [expr {abs($height - $expected_height) < 0.001}] \
  [format "%.3f um, %.3f expected for the %s revision" $height $expected_height $revision]
if {$revision eq "ceded"} {
  set cede [expr {$base_height - $height}]
  set row_height [dict get $outline row_height]
  verdict outline/cede [expr {$height <= 0.94 * $base_height + 1e-6 && $cede < 0.06 * $base_height + $row_height}] \
    [format "%.2f um ceded, %.2f%% of the base height, ceded die at %.2f%% of it" $cede \
      [expr {100 * $cede / $base_height}] [expr {100 * $height / $base_height}]]
}

# area goals
# The locked goals on die area are held here at the floorplan as well, so
# that a rounding step that breaks one fails long before sign-off.
proc area_goal {limits_file} {
  set stream [open $::env(PROJECT_ROOT)/$limits_file]
  set text [read $stream]
  close $stream
  if {![regexp {figure\s*=\s*"die_area_um2"\s*\nmax\s*=\s*([0-9.]+)} $text -> goal]} {
    error "no die_area_um2 goal in $limits_file"
  }
  return $goal
}
lassign [lane_size_from_lef $::env(SLICE_LANE_LEF)] lef_width lef_height
set lane_area [expr {$lef_width * $lef_height}]
set lane_goal [area_goal signoff/lane.limits.toml]
verdict outline/lane_area [expr {$lane_area <= $lane_goal
    && abs($lef_width - [microns [$lane_master getWidth]]) < 0.001 && abs($lef_height - [microns [$lane_master getHeight]]) < 0.001}] \
  [format "lane %.3f x %.3f um from %s, %.0f um2, goal %.0f" $lef_width $lef_height \
    [file tail $::env(SLICE_LANE_LEF)] $lane_area $lane_goal]
set slice_area [expr {$width * $height}]
set slice_goal [area_goal signoff/slice.limits.toml]
verdict outline/slice_area [expr {$slice_area <= $slice_goal}] \
  [format "%s revision %.0f um2, goal %.0f" $revision $slice_area $slice_goal]
if {$revision eq "ceded"} {
  set ceded_goal [area_goal signoff/slice_ceded.toml]
  verdict outline/ceded_area [expr {$slice_area <= $ceded_goal}] \
    [format "ceded revision %.0f um2, its own goal %.0f" $slice_area $ceded_goal]
}

# lanes
set lanes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lane_master} {
    lappend lanes [list [microns [lindex [$inst getLocation] 0]] [$inst getName] $inst]
  }
}
set lanes [lsort -real -index 0 $lanes]
set names [lmap lane $lanes {lindex $lane 1}]
verdict lanes/order [expr {$names eq {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}}] \
  "west to east: $names"
set orientations [lsort -unique [lmap lane $lanes {[lindex $lane 2] getOrient}]]
set statuses [lsort -unique [lmap lane $lanes {[lindex $lane 2] getPlacementStatus}]]
verdict lanes/orientation [expr {$orientations eq "R0" && [llength [lsearch -all -inline -not -regexp $statuses {^(FIRM|FIXED|LOCKED)$}]] == 0}] \
  "orientations $orientations, status $statuses"
set rows [lsort -unique [lmap lane $lanes {[lindex $lane 2] getLocation}]]
set bottoms [lsort -unique [lmap lane $lanes {lindex [[lindex $lane 2] getLocation] 1}]]
verdict lanes/row [expr {[llength $bottoms] == 1}] "lane bottoms at [lmap y $bottoms {microns $y}] um"

set gaps {}
set lane_boxes [lmap lane $lanes {[lindex $lane 2] getBBox}]
for {set index 1} {$index < [llength $lane_boxes]} {incr index} {
  lappend gaps [format %.3f [microns [expr {[[lindex $lane_boxes $index] xMin] - [[lindex $lane_boxes [expr {$index - 1}]] xMax]}]]]
}
set widest [tcl::mathfunc::max {*}$gaps]
verdict lanes/channels [expr {$widest <= 12.0 && [tcl::mathfunc::min {*}$gaps] > 0}] "channels $gaps um, limit 12"
set west_margin [microns [expr {[[lindex $lane_boxes 0] xMin] - [$die xMin]}]]
set east_margin [microns [expr {[$die xMax] - [[lindex $lane_boxes end] xMax]}]]
set south_margin [microns [expr {[[lindex $lane_boxes 0] yMin] - [$die yMin]}]]
verdict lanes/margins [expr {min($west_margin, $east_margin, $south_margin) >= 5.0}] \
  [format "west %.3f, east %.3f, south %.3f um" $west_margin $east_margin $south_margin]

# pins
# Each group lists its ports in order, west to east or top to bottom.
proc bus_bits {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set pin_groups [list \
  west [list ing_valid {*}[bus_bits ing_tag 23 0] {*}[bus_bits ing_data 191 0]] \
  east [list res_ready res_valid {*}[bus_bits res_data 63 0]] \
  south {clk_ing rst_ing_n} \
  south {rst_core_n clk_core sym_strobe} \
  north {scan_in[38] scan_out[38] scan_in[39] scan_out[39]}]
for {set lane 0} {$lane < 8} {incr lane} {
  lappend pin_groups north [concat [bus_bits scan_in [expr {4 * $lane + 3}] [expr {4 * $lane}]] \
    [bus_bits scan_out [expr {4 * $lane + 3}] [expr {4 * $lane}]] [list "stat_lane_busy\[$lane\]"]]
}
foreach chain {32 33 34 36 37} {
  lappend pin_groups north [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
lappend pin_groups north {scan_in[35] scan_out[35] scan_en scan_mode} north [bus_bits stat_flags 7 0]

proc pin_place {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return {}
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$block getDieArea]
  set distances [list [expr {[$box xMin] - [$die xMin]}] west [expr {[$die xMax] - [$box xMax]}] east \
    [expr {[$box yMin] - [$die yMin]}] south [expr {[$die yMax] - [$box yMax]}] north]
  set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  list $side [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[lindex [$bterm getBPins] 0] getPlacementStatus]
}

set listed {}
set wrong_side {}
set out_of_order {}
set loose {}
foreach {edge ports} $pin_groups {
  set previous {}
  foreach port $ports {
    lappend listed $port
    set place [pin_place $port]
    if {![llength $place]} {
      lappend wrong_side "$port unplaced"
      continue
    }
    lassign $place side x y status
    if {$side ne $edge} {
      lappend wrong_side "$port on $side"
    }
    if {$status ne "FIRM" && $status ne "LOCKED" && $status ne "FIXED"} {
      lappend loose "$port $status"
    }
    set along [expr {$edge in {west east} ? -$y : $x}]
    if {$previous ne "" && $along <= $previous} {
      lappend out_of_order $port
    }
    set previous $along
  }
}
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $listed && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unlisted [$bterm getName]
  }
}
verdict pins/sides [expr {![llength $wrong_side] && ![llength $unlisted]}] \
  [expr {[llength $wrong_side] || [llength $unlisted] ? "[lrange $wrong_side 0 5] [lrange $unlisted 0 5]" : "[llength $listed] pins on their edges"}]
verdict pins/order [expr {![llength $out_of_order]}] \
  [expr {[llength $out_of_order] ? "out of order at [lrange $out_of_order 0 5]" : "every group in its order"}]
verdict pins/fixed [expr {![llength $loose]}] [expr {[llength $loose] ? [lrange $loose 0 5] : "no pin may move"}]

set strip_bottom [expr {[dict get $outline lane_y] + [dict get $outline lane_height]}]
set band_top [expr {$base_height - 20.0}]
set outside {}
foreach {edge ports} $pin_groups {
  if {$edge ni {west east}} continue
  foreach port $ports {
    set y [lindex [pin_place $port] 2]
    if {$y < $strip_bottom || $y > $band_top} {
      lappend outside $port
    }
  }
}
verdict pins/band [expr {![llength $outside]}] \
  [format "west and east pins within %.2f to %.2f um%s" $strip_bottom $band_top \
    [expr {[llength $outside] ? ", not [lrange $outside 0 5]" : ""}]]

# Pins of the west, east and south edges must keep their places in both
# revisions, and north pins their x. Each run writes them; the second
# compares with the first.
set record $::env(SLICE_REPORTS)/pins_$revision.txt
set stream [open $record w]
foreach port $listed {
  lassign [pin_place $port] side x y
  puts $stream [list $port $side $x [expr {$side eq "north" ? "edge" : $y}]]
}
close $stream
set other $::env(SLICE_REPORTS)/pins_[expr {$revision eq "base" ? "ceded" : "base"}].txt
if {[file exists $other] && [file mtime $other] <= [file mtime $record]} {
  set stream [open $other]
  set moved {}
  while {[gets $stream line] >= 0} {
    lassign $line port side x y
    lassign [pin_place $port] now_side now_x now_y
    if {$now_side ne $side || abs($now_x - $x) > 0.0005 || ($y ne "edge" && abs($now_y - $y) > 0.0005)} {
      lappend moved $port
    }
  }
  close $stream
  verdict pins/revisions [expr {![llength $moved]}] \
    [expr {[llength $moved] ? "moved between revisions: [lrange $moved 0 5]" : "pins keep their places between revisions"}]
}

# M7 reservation
set layer [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$layer getWidth] / 2}]
set reserved {}
set track_index 0
foreach track_x [[$block findTrackGrid $layer] getGridX] {
  if {$track_index % 3 == 2} {
    lappend reserved $track_x
  }
  incr track_index
}
set covered 0
set blocked [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer} continue
  if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
foreach track_x $reserved {
  if {[dict exists $blocked $track_x]} {
    incr covered
  }
}
verdict m7/blockages [expr {$covered == [llength $reserved] && $covered > 0}] \
  "$covered of [llength $reserved] reserved tracks blocked over the full height"

# Every M7 shape of the grid, vias included, must keep off the reserved
# tracks. The tracks are regular, so each shape is tested against the
# nearest reserved track on either side.
set track_grid [$block findTrackGrid $layer]
set first_track [lindex [$track_grid getGridX] 0]
set track_pitch [expr {[lindex [$track_grid getGridX] 1] - $first_track}]
set intruders 0
set m7_shapes 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        foreach shape [$box getViaBoxes] {
          if {[$shape getTechLayer] eq $layer} {
            lappend shapes [list [$shape xMin] [$shape xMax]]
          }
        }
      } elseif {[$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box xMax]]
      }
      foreach shape $shapes {
        incr m7_shapes
        lassign $shape left right
        set index [expr {int(floor(double($left - $first_track) / $track_pitch))}]
        for {set near [expr {$index - 1}]} {$near <= $index + 2} {incr near} {
          if {$near % 3 != 2} continue
          set track_x [expr {$first_track + $near * $track_pitch}]
          if {$left < $track_x + $half_width && $right > $track_x - $half_width} {
            incr intruders
            break
          }
        }
      }
    }
  }
}
verdict m7/grid [expr {$intruders == 0 && $m7_shapes > 0}] "$m7_shapes M7 supply shapes, $intruders on reserved tracks"

# placement regions
# Each lane's band above it, the ingress at the west end and the results
# queue at the east end. A placed cell of a region must lie inside it.
# Global placement leaves cells up to a few nanometres past a region's edge,
# which legalization takes back onto the region's sites, so the check gives
# that stage 10 nm.
set regions {}
set strays 0
set slack [expr {$revision eq "base" && [string match *place_gp* $::env(SLICE_DATABASE)] ? round(0.010 * $units) : 0}]
foreach region [$block getRegions] {
  lappend regions [$region getName]
  set box [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if {![$inst isPlaced]} continue
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] - $slack || $x >= [$box xMax] + $slack || $y < [$box yMin] - $slack || $y >= [$box yMax] + $slack} {
        incr strays
      }
    }
  }
}
set expected [list ingress results {*}[lmap lane {0 1 2 3 4 5 6 7} {string cat u_lane $lane _ports}]]
verdict placement/regions [expr {[lsort $regions] eq [lsort $expected] && $strays == 0}] \
  "[llength $regions] regions, $strays cells outside their own"

# threshold mix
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
verdict cells/slvt [expr {$cells > 0 && $share <= 32.0}] [format "%d of %d cells SLVT, %.1f%%, limit 32%%" $super_low $cells $share]

# scan chains
# The stitch happens after global placement, so only a placed database
# has chains to follow.
proc clock_domain {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return unknown
}

# The pins that a net reaches, looking through buffers that repair added.
proc reached {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend found {*}[reached [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

if {$revision eq "base"} {
  set scan_flops [dict create]
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} continue
    if {[string match SDFH* [$master getName]]} {
      dict set scan_flops [$inst getName] [clock_domain [$inst findITerm CLK]]
    } elseif {![string match ICG* [$master getName]]} {
      lappend plain [$inst getName]
    }
  }
  verdict scan/flops [expr {![llength $plain] && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flops[expr {[llength $plain] ? ", plain flops [lrange $plain 0 4]" : ""}]"

  set chain_domain [dict create 32 clk_core 33 clk_core 34 clk_core 35 clk_core 36 clk_core 37 clk_core 38 clk_ing 39 clk_ing]
  set seen [dict create]
  set broken {}
  set mixed {}
  set synchronizer_faults {}
  set lengths [dict create]
  dict for {chain domain} $chain_domain {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while 1 {
      set flops {}
      set ports {}
      foreach pin [reached $net] {
        if {![string match *ITerm* $pin]} {
          lappend ports [$pin getName]
        } elseif {[[$pin getMTerm] getName] eq "SI"} {
          lappend flops [[$pin getInst] getName]
        }
      }
      if {[llength $ports]} {
        if {$ports ne [list "scan_out\[$chain\]"] || [llength $flops]} {
          lappend broken "$chain ends at $ports"
        }
        break
      }
      if {[llength $flops] != 1} {
        lappend broken "$chain forks or stops after [llength $order] flops"
        break
      }
      set name [lindex $flops 0]
      if {[dict exists $seen $name]} {
        lappend broken "$chain meets $name again"
        break
      }
      dict set seen $name $chain
      lappend order $name
      set net [[[$block findInst $name] findITerm QN] getNet]
    }
    dict set lengths $chain [llength $order]
    foreach name $order {
      if {![dict exists $scan_flops $name] || [dict get $scan_flops $name] ne $domain} {
        lappend mixed "$name in chain $chain"
      }
    }
    # Names keep the netlist's escapes (stage1\[0\]), which are dropped
    # before they are matched.
    foreach name $order successor [concat [lrange $order 1 end] [list ""]] {
      set plain [string map {\\ {}} $name]
      if {[regexp {^(.*)\.stage1(\[[0-9]+\])?\$} $plain -> owner bit]} {
        if {[string map {\\ {}} $successor] ne [string map [list .stage1$bit\$ .stage2$bit\$] $plain]} {
          lappend synchronizer_faults "$name followed by [expr {$successor eq "" ? "scan_out" : $successor}]"
        }
      }
    }
  }
  verdict scan/chains [expr {![llength $broken]}] \
    [expr {[llength $broken] ? [lrange $broken 0 4] : "eight chains from scan_in\[32..39\] to their scan_out, lengths [dict values $lengths]"}]
  set unchained [expr {[dict size $scan_flops] - [dict size $seen]}]
  verdict scan/cover [expr {$unchained == 0}] "$unchained scan flops outside the chains"
  verdict scan/domains [expr {![llength $mixed]}] \
    [expr {[llength $mixed] ? [lrange $mixed 0 4] : "chains 32 to 37 on clk_core, 38 and 39 on clk_ing"}]
  verdict scan/synchronizers [expr {![llength $synchronizer_faults]}] \
    [expr {[llength $synchronizer_faults] ? [lrange $synchronizer_faults 0 4] : "every first stage feeds its own second stage"}]
  set core_lengths [lmap chain {32 33 34 35 36 37} {dict get $lengths $chain}]
  set ingress_lengths [lmap chain {38 39} {dict get $lengths $chain}]
  set balanced [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 0.05 * [tcl::mathfunc::max {*}$core_lengths] + 3
    && [tcl::mathfunc::max {*}$ingress_lengths] - [tcl::mathfunc::min {*}$ingress_lengths] <= 0.05 * [tcl::mathfunc::max {*}$ingress_lengths] + 3}]
  verdict scan/balance $balanced "core $core_lengths, ingress $ingress_lengths"

  set lane_faults {}
  for {set lane 0} {$lane < 8} {incr lane} {
    set inst [$block findInst u_lane$lane]
    for {set bit 0} {$bit < 4} {incr bit} {
      set chain [expr {4 * $lane + $bit}]
      set into [lmap pin [reached [[$block findBTerm "scan_in\[$chain\]"] getNet]] {
        expr {[string match *ITerm* $pin] ? "[[$pin getInst] getName]/[[$pin getMTerm] getName]" : [$pin getName]}
      }]
      if {$into ne [list "u_lane$lane/scan_in\[$bit\]"]} {
        lappend lane_faults "scan_in\[$chain\] reaches $into"
      }
      set out [lmap pin [reached [[$inst findITerm "scan_out\[$bit\]"] getNet]] {
        expr {[string match *ITerm* $pin] ? "[[$pin getInst] getName]/[[$pin getMTerm] getName]" : [$pin getName]}
      }]
      if {$out ne [list "scan_out\[$chain\]"]} {
        lappend lane_faults "u_lane$lane/scan_out\[$bit\] reaches $out"
      }
    }
  }
  verdict scan/lanes [expr {![llength $lane_faults]}] \
    [expr {[llength $lane_faults] ? [lrange $lane_faults 0 4] : "each lane's chains on scan_in and scan_out\[4L+3:4L\]"}]
}

# spare modules, as the slice floorplan document plans them
# A floorplan has none yet.
if {[file rootname [file tail $::env(SLICE_DATABASE)]] eq "2_floorplan"} {
  puts "NOTE spares: none before global placement"
} else {
  source [file join [file dirname [info script]] .. spares spares.tcl]
  source [file join [file dirname [info script]] .. spares check_spares.tcl]
  foreach result [check_spares $block 90 25.0 clk_core $::spare_module_top] {
    lassign $result name ok detail
    verdict spares/[string map {spare_ {}} $name] $ok $detail
  }
}

puts "$::passed passed, $::failed failed"
if {$::failed} {
  exit 1
}
