# Placement regions of the top's clock tree cells

# The tree builder and the legalizer place a cell outside every placement
# region that does not list it, so the tree's buffers ended outside the tap
# bands they clock. Over lanes 0, 1 and 7, where the ingress and results
# regions lie on top of the bands, they went sideways to the channel ends,
# up to 50 um from their flops. A tree cell therefore joins the region that
# holds at least half of its sinks and moves to the centre of their pins.
proc join_sink_region {inst} {
  if {$inst eq "NULL"} {
    return 0
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$output eq "" || [$output getNet] eq "NULL" || [$inst getGroup] ne "NULL"} {
    return 0
  }
  set counts [dict create]
  set sinks 0
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr sinks
    set group [[$iterm getInst] getGroup]
    if {$group ne "NULL"} {
      dict incr counts $group
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  set best ""
  set best_count 0
  dict for {group count} $counts {
    if {$count > $best_count} {
      set best $group
      set best_count $count
    }
  }
  if {$best eq "" || 2 * $best_count < $sinks} {
    return 0
  }
  $best addInst $inst
  set master [$inst getMaster]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double($sinks) - [$master getWidth] / 2.0)}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double($sinks) - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  return 1
}

# Every buffer and inverter below the given clock nets, sinks first, so that
# a buffer that drives buffers sees where they went.
proc join_tree_regions {nets} {
  set cells {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  set joined 0
  foreach inst [lreverse $cells] {
    incr joined [join_sink_region $inst]
  }
  return $joined
}
