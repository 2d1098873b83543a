# Top clock trees: clk_core trunk and spine by hand, region trees by the tree builder

# The flow sources this file inside a procedure, so its state lives in a
# namespace of its own.
namespace eval slice_clock_tree {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set site_width [expr {round(0.054 * $units)}]
  set row_height [expr {round(0.27 * $units)}]

  # Places a cell at a point given in database units, on the site grid of
  # the row there. The cell is FIRM, so that legalizing moves the cells in
  # its way rather than the tree.
  proc place_tree_cell {name master_name x y} {
    variable block; variable site_width; variable row_height
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {round(($x - [$master getWidth] / 2.0) / $site_width) * $site_width}]
    set y [expr {round($y / double($row_height)) * $row_height}]
    set orient R0
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y} {
        set orient [$row getOrient]
        set x [expr {[[$row getBBox] xMin] + round(($x - [[$row getBBox] xMin]) / double($site_width)) * $site_width}]
        break
      }
    }
    # clear of taps and earlier tree cells
    set width [$master getWidth]
    set height [$master getHeight]
    set moved 1
    while {$moved} {
      set moved 0
      foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
        set box [$other getBBox]
        if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
          set x [expr {int(ceil([$box xMax] / double($site_width))) * $site_width}]
          set moved 1
        }
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $inst
  }

  proc clock_net {name} {
    variable block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
  }

  proc drive {inst net} {
    [$inst findITerm Y] connect $net
  }

  proc feed {inst net} {
    [$inst findITerm A] connect $net
  }

  # geometry
  set lanes [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tpmi_lane"} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax] $inst
  }]]
  if {[llength $lanes] != 8} {
    error "clock tree: [llength $lanes] lanes found, eight expected"
  }
  set strip_foot [tcl::mathfunc::max {*}[lmap lane $lanes {lindex $lane 2}]]
  set spine_y [expr {$strip_foot + 4 * $row_height}]
  set lane_centers [lmap lane $lanes {expr {([lindex $lane 0] + [lindex $lane 1]) / 2}}]
  source [file join [file dirname [info script]] clock_regions.tcl]
  set region_edges [clock_region_edges $block]
  set middle [lindex $region_edges 3]

  # clock gates with their sinks
  # A gate goes to the centre of the registers it clocks, so that its gated
  # branch is short and lies in one region where it can.
  set gate_count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) / $site_width) * $site_width}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) / $row_height) * $row_height}]
    $inst setLocation $x $y
    incr gate_count
  }
  puts "clock gates moved to their sinks: $gate_count"

  # clk_core trunk and spine
  # The pin's wire runs up the middle channel to the root driver at the foot
  # of the strip. From there a balanced tree along the strip's foot reaches
  # one driver above the middle of each lane, every path with the same
  # lengths of wire and the same cells, so that the eight region drivers see
  # one edge. Segments longer than a lane pitch are split by repeaters.
  set spine_cell BUFx24_ASAP7_75t_R
  set spine_segment [expr {100.0 * $units}]
  set spine_cells {}
  set spine_nets {}

  proc spine {name driver_net from_x targets} {
    variable spine_cell; variable spine_segment; variable spine_y; variable spine_cells; variable spine_nets
    set to_x [expr {([lindex $targets 0] + [lindex $targets end]) / 2.0}]
    set pieces [expr {max(1, int(ceil(abs($to_x - $from_x) / $spine_segment - 1e-6)))}]
    set net $driver_net
    for {set piece 1} {$piece < $pieces} {incr piece} {
      set x [expr {$from_x + ($to_x - $from_x) * $piece / double($pieces)}]
      set repeater [place_tree_cell ${name}_repeater$piece $spine_cell $x $spine_y]
      feed $repeater $net
      set net [clock_net ${name}_repeater${piece}_net]
      drive $repeater $net
      lappend spine_cells $repeater
      lappend spine_nets $net
    }
    set node [place_tree_cell $name $spine_cell $to_x $spine_y]
    feed $node $net
    set node_net [clock_net ${name}_net]
    drive $node $node_net
    lappend spine_cells $node
    lappend spine_nets $node_net
    if {[llength $targets] == 1} {
      return [list $node_net]
    }
    set half [expr {[llength $targets] / 2}]
    concat [spine ${name}_0 $node_net $to_x [lrange $targets 0 [expr {$half - 1}]]] \
      [spine ${name}_1 $node_net $to_x [lrange $targets $half end]]
  }

  set core_port_net [$block findNet clk_core]
  set core_sinks [lmap iterm [$core_port_net getITerms] {set iterm}]
  set root [place_tree_cell clk_core_root $spine_cell $middle [expr {$spine_y - 2 * $row_height}]]
  feed $root $core_port_net
  set root_net [clock_net clk_core_root_net]
  drive $root $root_net
  lappend spine_cells $root
  lappend spine_nets $root_net
  set half [expr {[llength $lane_centers] / 2}]
  set region_nets [concat [spine clk_core_spine_0 $root_net $middle [lrange $lane_centers 0 [expr {$half - 1}]]] \
    [spine clk_core_spine_1 $root_net $middle [lrange $lane_centers $half end]]]

  # regions
  # Every register, clock gate and lane clock pin of clk_core joins the
  # region driver above its lane. The tree builder then builds each region's
  # tree, lane pin included, counting the lane's own insertion delay.
  set region_sinks [lrepeat 8 0]
  foreach iterm $core_sinks {
    set inst [$iterm getInst]
    if {$inst eq $root} continue
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] getName] eq "tpmi_lane"} {
      set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    }
    set region [clock_region $region_edges $x]
    $iterm disconnect
    $iterm connect [lindex $region_nets $region]
    lset region_sinks $region [expr {[lindex $region_sinks $region] + 1}]
  }
  puts "clk_core region sinks, west to east: $region_sinks"

  # clk_ing trunk
  # The ingress clock's pin wire runs up the west margin to its root driver
  # at the west end of the strip, next to the elastic buffer.
  set ingress_port_net [$block findNet clk_ing]
  set ingress_sinks [lmap iterm [$ingress_port_net getITerms] {set iterm}]
  set ingress_root [place_tree_cell clk_ing_root $spine_cell [expr {[lindex $lanes 0 0] + 2.0 * $units}] $spine_y]
  feed $ingress_root $ingress_port_net
  set ingress_net [clock_net clk_ing_root_net]
  drive $ingress_root $ingress_net
  lappend spine_cells $ingress_root
  lappend spine_nets $ingress_net
  foreach iterm $ingress_sinks {
    $iterm disconnect
    $iterm connect $ingress_net
  }
  puts "clk_ing sinks: [llength $ingress_sinks]"

  detailed_placement
  foreach inst $spine_cells {
    $inst setPlacementStatus PLACED
  }
  set_dont_touch [lmap net $spine_nets {
    if {$net in $region_nets || $net eq $ingress_net} continue
    get_nets [$net getName]
  }]
  puts "spine: [llength $spine_cells] cells"

  # region trees
  # Gated branches are built first. The region trees then count the time
  # behind each gate as the gate's insertion delay, as they count a lane's,
  # and balance the gated branches against the free registers.
  set gated_nets {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  clock_tree_synthesis -clk_nets $gated_nets {*}$::env(SLICE_TREE_ARGS)
  clock_tree_synthesis -clk_nets [concat [lmap net $region_nets {$net getName}] [list [$ingress_net getName]]] {*}$::env(SLICE_TREE_ARGS)

  # tree cells into their sinks' regions
  source [file join [file dirname [info script]] clock_cells.tcl]
  puts "tree cells joined to their sinks' regions: [join_tree_regions [concat $region_nets [list $ingress_net]]]"
}
