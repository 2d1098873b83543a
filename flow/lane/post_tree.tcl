# After the clock tree: SRAM clock pins, port budgets against the real tree, hold and setup repair

# Registers on leaves of the tree that reach the clock port through buffers alone
set block [ord::get_db_block]
set ungated {}
set registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] && ![string match SDF* $master]} continue
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  if {![dict exists $ungated $leaf]} {
    set walk $net
    set reaches 0
    while {1} {
      if {[llength [$walk getBTerms]]} { set reaches 1; break }
      set driver [$walk getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set walk [[[$driver getInst] findITerm A] getNet]
    }
    dict set ungated $leaf [expr {$reaches && $walk ne $net}]
  }
  if {[dict get $ungated $leaf]} {
    lappend registers [list {*}[$inst getLocation] $leaf]
  }
}

# Each SRAM gets a buffer of its own beside the leaf buffer of the register nearest to its clock pin, fed
# from the same net. Hung straight on that leaf, the channel store's pin slowed the leaf's far flops to 69 ps
# of clock slew at TT, over the limit of 60.
foreach entry $::lane_sram_clocks {
  set name [lindex $entry 0]
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach register $registers {
    lassign $register x y leaf
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "No ungated leaf of the clock tree for $name"
  }

  set leaf_buffer [[[$block findNet $best] getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set label [string map {. _} $name]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${label}_clock_buffer]
  set net [odb::dbNet_create $block ${label}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "SRAM $name clock pin on [$buffer getName], fed beside [$leaf_buffer getName] from [$feed getName]"
}

# Port budgets count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(LANE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The scan_en tree stays as stitched. Repair after the tree merged two of its buffers into their
# neighbours, which left nets of 44 SE pins on the routed lane.
source [file join [file dirname [info script]] scan_enable.tcl]
set enable_tree [scan_enable_buffers $block]
foreach inst $enable_tree { $inst setDoNotTouch 1 }

# functional mode, setup and hold
repair_timing_helper

# Scan shift: the chains' flop-to-flop paths get their hold checks only with scan_en at 1.
read_sdc $::env(LANE_SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach inst $enable_tree { $inst setDoNotTouch 0 }

read_sdc $::env(LANE_FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement
global_connect
