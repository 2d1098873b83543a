# Functional change on the routed lane: ECO_DATABASE and ECO_PATCH in, ECO_OUT (folder) out

source [file join [file dirname [info script]] eco_corners.tcl]
read_db $::env(ECO_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_OUT)
set micron [$block getDbUnitsPerMicron]

proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 951 "No instance $name in the routed lane"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [odb_name $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 952 "No net $name in the routed lane"
  }
  return $net
}

# Nets that the patch names: routed ones by name, new ones made once
set new_nets [dict create]
proc patch_net {reference} {
  global new_nets block
  lassign $reference kind name
  switch $kind {
    routed { return [find_net $name] }
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block "eco_$name"]
      }
      return [dict get $new_nets $name]
    }
    default { utl::error FLW 953 "The patch names a constant ($reference), which it can't place" }
  }
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] { lappend pins [list PIN [$bterm getName]] }
  lsort $pins
}

# The scan pin that a chain net leads to, through the buffers and inverter
# pairs that repair put on it, some of which also feed logic
proc chain_successor {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] current inverted
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
        if {$inverted} {
          utl::error FLW 958 "[$inst getName] takes the chain inverted"
        }
        lappend found $iterm
      } elseif {[string match scan_enable* [$inst getName]]} {
        continue
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^INV} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 954 "Chain net [$net getName] leads to [llength $found] scan pins"
  }
  return [lindex $found 0]
}

# Scan chains from each scan_in buffer to its scan_out buffer
proc chain_lengths {} {
  set block [ord::get_db_block]
  set lengths {}
  for {set chain 0} {1} {incr chain} {
    set buffer [$block findInst "scan_in_buffer_$chain"]
    if {$buffer eq "NULL"} break
    set net [[$buffer findITerm Y] getNet]
    set length 0
    while {1} {
      set inst [[chain_successor $net] getInst]
      if {[string match scan_out_buffer_* [$inst getName]]} break
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
  }
  return $lengths
}

# Buffers left without a driver by the chain edits go too.
proc sweep_undriven_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [llength [$net getBTerms]]} continue
      set drivers 0
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
      if {$drivers} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
          incr removed
          set again 1
        }
      }
    }
  }
  return $removed
}

set report [open $out/patch_report.txt w]
set chains_before [chain_lengths]
puts $report "scan chains before: $chains_before"

remove_fillers

# every cell and net as it stands, to find what moved or changed later
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# removed registers leave their chains
foreach name $eco_removed_registers {
  set inst [find_inst $name]
  set scan_in [[$inst findITerm SI] getNet]
  set successor [chain_successor [[$inst findITerm QN] getNet]]
  $successor disconnect
  $successor connect $scan_in
  odb::dbInst_destroy $inst
}
foreach name $eco_removed_cells {
  odb::dbInst_destroy [find_inst $name]
}

# the changed netlist's cells
set new_cells {}
foreach cell $eco_new_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master "eco_$name"]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend new_cells $inst
}

# new registers, as the scan swap makes them
set new_registers {}
foreach register $eco_new_registers {
  lassign $register name master_name d_reference q_reference peers
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [odb_name $name]]
  [$inst findITerm D] connect [patch_net $d_reference]
  [$inst findITerm QN] connect [patch_net $q_reference]
  lappend new_cells $inst
  lappend new_registers [list $inst $peers]
}

# changed endpoints take their new function
foreach change $eco_reconnect {
  lassign $change name pin reference
  set net [patch_net $reference]
  if {$name eq "port"} {
    set bterm [$block findBTerm $pin]
    $bterm disconnect
    $bterm connect $net
  } else {
    set iterm [[find_inst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
}

# New cells start at the mean place of the routed cells they connect to, then of
# their new neighbours, so that chains of new cells gather between their ends.
proc mean_place {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} continue
      lassign [dict get $placed $neighbour] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {$count == 0} { return {} }
  list [expr {$x / $count}] [expr {$y / $count}]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
    dict set placed $inst [$inst getLocation]
  }
}
set fixed_places $placed
set waiting $new_cells
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
  set still {}
  foreach inst $waiting {
    set place [mean_place $inst $placed]
    if {$place eq {}} { lappend still $inst; continue }
    dict set placed $inst $place
  }
  set waiting $still
}
if {[llength $waiting]} {
  utl::error FLW 955 "[llength $waiting] new cells connect to nothing placed"
}
for {set pass 0} {$pass < 5} {incr pass} {
  foreach inst $new_cells {
    set place [mean_place $inst $placed]
    if {$place ne {}} { dict set placed $inst $place }
  }
}
foreach inst $new_cells {
  $inst setLocation {*}[dict get $placed $inst]
  $inst setPlacementStatus PLACED
}

# New flops take the leaf clock of the nearest routed flop on the same clock,
# at most two to a leaf, since one leaf that took fifty of them broke the
# clock slew limit. They take a scan enable leaf near them with room under
# the 32 pins that the lane allows, and join the chain that is shortest at
# the time, behind its flop nearest to them, so that the chains stay within
# a flop of each other.
set ::clock_leaf_room 2
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
proc enable_loads {net} {
  llength [lmap iterm [$net getITerms] { if {[[$iterm getMTerm] getName] eq "SE"} { set iterm } else continue }]
}

# chain of every flop
set chain_of [dict create]
set lengths {}
for {set chain 0} {1} {incr chain} {
  set buffer [$block findInst "scan_in_buffer_$chain"]
  if {$buffer eq "NULL"} break
  set net [[$buffer findITerm Y] getNet]
  set length 0
  while {1} {
    set inst [[chain_successor $net] getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} break
    dict set chain_of $inst $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
}

set clock_added [dict create]
foreach register $new_registers {
  lassign $register inst peers
  set nearest {}
  set best 0
  foreach peer $peers {
    set peer_inst [find_inst $peer]
    set leaf [[$peer_inst findITerm CLK] getNet]
    if {[dict exists $clock_added $leaf] && [dict get $clock_added $leaf] >= $::clock_leaf_room} continue
    set gap [distance $inst $peer_inst]
    if {$nearest eq {} || $gap < $best} {
      set nearest $peer_inst
      set best $gap
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  dict incr clock_added $leaf

  set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
  set chained {}
  set enable {}
  set best_chain 0
  set best_enable 0
  dict for {other chain} $chain_of {
    set gap [distance $inst $other]
    if {$chain == $shortest && ($chained eq {} || $gap < $best_chain)} {
      set chained $other
      set best_chain $gap
    }
    set enable_net [[$other findITerm SE] getNet]
    if {($enable eq {} || $gap < $best_enable) && [enable_loads $enable_net] < 32} {
      set enable $enable_net
      set best_enable $gap
    }
  }
  [$inst findITerm SE] connect $enable
  set successor [chain_successor [[$chained findITerm QN] getNet]]
  set link [$successor getNet]
  $successor disconnect
  $successor connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  dict set chain_of $inst $shortest
  lset lengths $shortest [expr {[lindex $lengths $shortest] + 1}]
  puts $report "new flop [$inst getName]: clock [[[$inst findITerm CLK] getNet] getName] from [$nearest getName], scan enable [$enable getName], chain $shortest after [$chained getName]"
}

# nets left without pins go, and no pin may be left without a driver
puts $report "buffers removed behind removed flops: [sweep_undriven_buffers]"
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set floating 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set drivers 0
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { incr drivers } }
  if {$drivers != 1} {
    puts $report "net [$net getName] has $drivers drivers"
    incr floating
  }
}
if {$floating} {
  close $report
  utl::error FLW 956 "$floating nets without exactly one driver after the patch"
}
global_connect

# New and resized cells find free sites, every other cell stays.
proc legalise_changed {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalise_changed $cells_before

# The copied cones were sized for synthesis' estimates. They are repaired on
# placement wires as the flow repairs after placement, with every cell of
# release 1.2's lane kept as it is (dont_touch), so that only the new cells
# are sized, buffered or rebuilt. The aim of 40 ps leaves room for the
# routes, as the lane's flow does.
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    lappend kept $inst
  }
}
foreach inst $kept {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
puts $report [format "placement estimate before repair: setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_design
repair_timing -setup -setup_margin 40 -skip_cell_moves
puts $report [format "placement estimate after repair: setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach inst $kept {
  $inst setDoNotTouch 0
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend new_cells $inst
  }
}
legalise_changed $cells_before
set new_names [open $out/new_cells.txt w]
puts $new_names [join [lsort [lmap inst $new_cells { $inst getName }]] \n]
close $new_names

set travel 0
foreach inst $new_cells {
  if {![dict exists $placed $inst]} continue
  lassign [dict get $placed $inst] x y
  lassign [$inst getLocation] new_x new_y
  set travel [expr {max($travel, abs($new_x - $x) + abs($new_y - $y))}]
}
puts $report [format "legalisation moved new cells at most %.2f um" [expr {$travel / double($micron)}]]

# nets whose pins changed or moved
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets routed again: [dict size $changed]"
set routed_again [open $out/nets_routed_again.txt w]
puts $routed_again [join [lsort [dict keys $changed]] \n]
close $routed_again

global_route -end_incremental
detailed_route -output_drc $out/patch_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1

set chains_after [chain_lengths]
puts $report "scan chains after: $chains_after"
if {[llength $chains_after] != [llength $chains_before]} {
  utl::error FLW 957 "The patch changed the number of scan chains"
}
close $report
write_db $out/1_patch.odb
