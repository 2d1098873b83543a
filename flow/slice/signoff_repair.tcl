# Repair on sign-off's parasitics, behind the router's own repair
#
# The router's repair times its own extraction, which reads about 14% more
# capacitance than sign-off's on the same wires, so its hold slack is
# optimistic by a few picoseconds. Here the routed layout is extracted as
# sign-off extracts it, every corner is timed on that, and ends under the
# margins are repaired once more: new and resized cells are legalised with
# the rest locked, only the nets whose pins changed or moved are routed
# again, and the layout is extracted and timed anew. The caller gives the
# extraction with the constraints read on it (signoff_constraints SPEF),
# the margins and the route options.

set block [ord::get_db_block]
set repair_passes 3
if {![info exists ::signoff_hold_target]} {
  set ::signoff_hold_target $::signoff_hold_margin
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}

# Move each cell to the middle of its output's sink pins, slice pins among
# them, and add it to the group of the region that holds most of them. A
# cell that drives another of the list goes after it, so a chain of hold
# cells ends by its sink.
proc place_by_sinks {cells} {
  set done [dict create]
  set moved 0
  for {set round 0} {$round < [llength $cells] && [dict size $done] < [llength $cells]} {incr round} {
    foreach inst $cells {
      if {[dict exists $done $inst]} continue
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$output eq "" || [$output getNet] eq "NULL"} {
        dict set done $inst 1
        continue
      }
      set sinks [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
      set waiting 0
      foreach iterm $sinks {
        set sink [$iterm getInst]
        if {[lsearch -exact $cells $sink] >= 0 && ![dict exists $done $sink]} {
          set waiting 1
        }
      }
      if {$waiting && $round < [llength $cells] - 1} continue
      dict set done $inst 1
      set ports [[$output getNet] getBTerms]
      if {![llength $sinks] && ![llength $ports]} continue
      set xs {}
      set ys {}
      # A hold cell on an output pin's net would otherwise drive the whole
      # wire to the pin: one at res_data[14] reached 0.36 ns of slew at SS.
      foreach bterm $ports {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set counts [dict create]
      foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
        set group [[$iterm getInst] getGroup]
        if {$group ne "NULL"} {
          dict incr counts $group
        }
      }
      set best ""
      set best_count 0
      dict for {group count} $counts {
        if {$count > $best_count} {
          set best $group
          set best_count $count
        }
      }
      if {$best ne "" && 2 * $best_count >= [llength $sinks] && [$inst getGroup] eq "NULL"} {
        $best addInst $inst
      }
      set master [$inst getMaster]
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2.0)}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2.0)}]
      incr moved
    }
  }
  return $moved
}

for {set pass 0} {1} {incr pass} {
  set spef $::signoff_repair_dir/signoff_repair_$pass.spef
  signoff_constraints $spef
  set setup [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]]}]
  set hold [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]]}]
  puts [format "sign-off parasitics after pass %d: setup %.1f ps, hold %.1f ps (aims %.1f and %.1f)" \
    $pass $setup $hold $::signoff_setup_aim $::signoff_hold_margin]
  if {$setup >= $::signoff_setup_aim && $hold >= $::signoff_hold_margin} break
  if {$pass == $repair_passes} {
    puts "sign-off parasitics: margins still missed after $repair_passes passes"
    break
  }

  # cells and nets before
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
  }
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental

  if {$setup < $::signoff_setup_aim} {
    repair_timing -setup -setup_margin $::signoff_setup_aim -hold_margin $::signoff_hold_margin -skip_cell_moves
  }
  set cells_before_hold [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before_hold [$inst getName] 1
  }
  # Hold first with the setup aim kept, which pads short paths only. Only a
  # real hold miss may then trade setup down to the routed repair's margin:
  # in the ceded revision that trade for 0.6 ps of hold margin cost 32 ps of
  # setup on the results queue's count.
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::signoff_hold_margin} {
    repair_timing -hold -hold_margin $::signoff_hold_margin -setup_margin $::signoff_setup_aim -skip_cell_moves
  }
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::signoff_hold_target} {
    repair_timing -hold -hold_margin $::signoff_hold_margin -setup_margin $::signoff_setup_margin -skip_cell_moves
  }

  # The hold repair leaves a new buffer by the driver of the path, where its
  # weak output then drives the whole wire: in the ceded revision a buffer
  # put in a scan link of 86 um reached 0.51 ns of slew at SS. Each new hold
  # cell therefore moves to its sinks and joins the placement region that
  # holds them, which would otherwise keep it out.
  set hold_cells [lmap inst [$block getInsts] {
    expr {[dict exists $cells_before_hold [$inst getName]] ? [continue] : $inst}
  }]
  puts "sign-off parasitics pass [expr {$pass + 1}]: [place_by_sinks $hold_cells] new hold cells moved to their sinks"

  # New and resized cells find free sites, every other cell stays.
  set locked {}
  foreach inst [$block getInsts] {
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

  # nets whose pins changed or moved
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  # The repair also takes the wires off nets that it changes and then
  # restores, which leaves their pins as they were.
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set changed $name $net
    } elseif {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set changed $name $net
    }
  }
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "sign-off parasitics pass [expr {$pass + 1}]: [dict size $changed] nets to route again"
  global_route -end_incremental
  if {![dict size $changed]} {
    puts "sign-off parasitics: the repair changed nothing, margins still missed"
    break
  }
  detailed_route {*}$::signoff_route_args
}
