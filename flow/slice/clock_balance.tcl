# Balance of the top's clock trees behind the region drivers
#
# The region trees meet their lanes and gates only roughly, and each region
# ends at a latency of its own. Working down from the region drivers, a
# clock net whose registers are all early by more than the tolerance gets
# a buffer behind its driver, round by round, until every branch ends
# within the tolerance of the clock's latest register. Lane pins count with
# the lane's insertion delay. This runs once the tree stage has given the
# tree its wire rules, so that the arrivals are those that repair sees.

namespace eval slice_clock_balance {
  source [file join [file dirname [info script]] lane_insertion.tcl]
  set lane_delay [lane_insertion [lindex $::env(ADDITIONAL_LIBS) 0]]
  set balance_tolerance 10.0
  set balance_rounds 16
  set lane_step 60.0

  # Latest arrival among the sinks behind a clock net, and the nets one
  # cell further down.
  proc latest_behind {net} {
    variable lane_delay
    set latest -1e9
    set children {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[$master getName] eq "tpmi_lane"} {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise] + $lane_delay)}]
      } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
        set output [lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
        lassign [latest_behind [$output getNet]] child_latest
        set latest [expr {max($latest, $child_latest)}]
        lappend children [$output getNet]
      } else {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
    }
    list $latest $children
  }

  proc balance {clock_name top_nets} {
    variable balance_tolerance
    variable balance_rounds
    set target -1e9
    foreach net $top_nets {
      set target [expr {max($target, [lindex [latest_behind $net] 0])}]
    }
    set level $top_nets
    set depth 0
    set added 0
    while {[llength $level]} {
      for {set round 0} {$round < $balance_rounds} {incr round} {
        set padded 0
        foreach net $level {
          if {[lindex [latest_behind $net] 0] >= $target - $balance_tolerance} continue
          set driver [[$net getFirstOutput] getInst]
          set cell [expr {[string match BUF* [[$driver getMaster] getName]] ? [[$driver getMaster] getName] : "BUFx4_ASAP7_75t_R"}]
          insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -buffer_name clk_balance -net_name clk_balance_net
          incr padded
        }
        incr added $padded
        if {!$padded} break
        detailed_placement
        estimate_parasitics -placement
      }
      set next {}
      foreach net $level {
        lappend next {*}[lindex [latest_behind $net] 1]
      }
      set level $next
      incr depth
    }

    # A lane pin shares its net with later branches, so it gets buffers of
    # its own in front. One buffer ahead of a lane's clock pin adds 45 to 70
    # ps at SS, so a pin gets one only while it is early by more than half
    # of that.
    variable lane_delay
    variable lane_step
    foreach inst [get_cells -quiet -filter "ref_name == tpmi_lane" *] {
      set pin [get_pins -quiet [get_full_name $inst]/$clock_name]
      if {![llength $pin]} continue
      for {set round 0} {$round < $balance_rounds} {incr round} {
        if {[get_property $pin arrival_max_rise] + $lane_delay >= $target - $lane_step / 2} break
        insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_R -buffer_name clk_balance -net_name clk_balance_net
        incr added
        detailed_placement
        estimate_parasitics -placement
      }
    }
    puts [format "%s balanced to %.1f ps within %.1f ps: %d buffers over %d levels" $clock_name $target $balance_tolerance $added $depth]
  }

  set block [ord::get_db_block]
  balance clk_core [lmap name [lsort [lmap net [$block getNets] {
    expr {[regexp {^clk_core_spine(_[01]){3}_net$} [$net getName]] ? [$net getName] : [continue]}
  }]] {$block findNet $name}]
  balance clk_ing [list [$block findNet clk_ing_root_net]]
}
