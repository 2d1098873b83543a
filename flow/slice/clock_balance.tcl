# Balance of the top's clock trees behind the region drivers, at SS and FF
#
# The region trees meet their lanes and gates only roughly, and each region
# ends at a latency of its own. Working down from the region drivers, a
# clock net whose sinks are all early gets a buffer behind its driver, of
# the size that brings its latest sink closest to the clock's latest sink at
# both corners at once. Gates and short wires weigh more at FF than at SS,
# so a branch balanced at SS alone lands up to 17 ps late at FF. A buffer
# adds 20 to 60 ps, so the size matters as much as the count: with one size
# a branch early by 12 ps came out 30 ps late. Lane pins count with the
# lane's insertion delay at each corner. This runs once the tree stage has
# given the tree its wire rules, so that the arrivals are those that repair
# sees.

namespace eval slice_clock_balance {
  source [file join [file dirname [info script]] lane_insertion.tcl]
  source [file join [file dirname [info script]] clock_cells.tcl]
  set lane_delay [dict create slow [lane_insertion [lindex $::env(ADDITIONAL_LIBS) 0]] \
    fast [lane_insertion $::env(SLICE_LANE_LIB_FAST)]]
  set scenes {slow fast}
  set balance_tolerance 8.0
  set chain_limit 4
  # A buffer or driver size whose edge at the pins it drives is slower than
  # this at SS, on placement estimates, is not taken, unless those pins were
  # as slow before. Without it the pad took a BUFx2 for 45 ps of delay in
  # front of 24 flops of an order record, whose clock pins then read 55 ps
  # at TT routed. 50 ps at SS comes to about 35 ps at TT behind a weak cell
  # and 47 ps at the end of a long leaf wire, where the wire sets the edge.
  set slew_limit 50.0
  # Sizes and threshold voltages: the higher thresholds slow down more at
  # SS, so the choice of threshold sets the ratio of a buffer's delay at FF
  # to that at SS as the size sets the delay.
  set buffer_sizes {}
  foreach threshold {R L SL} {
    foreach size {BUFx2 BUFx4 BUFx8 BUFx12f} {
      lappend buffer_sizes ${size}_ASAP7_75t_$threshold
    }
  }

  # late arrival of a rising clock edge at a pin, in one scene
  proc arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\([^ ]+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      return $late
    }
    return ""
  }

  # {slow fast} arrival of a sink, lanes with their insertion
  proc sink_arrival {pin is_lane} {
    variable scenes
    variable lane_delay
    set times {}
    foreach scene $scenes {
      set time [arrival $pin $scene]
      if {$time eq ""} {
        return ""
      }
      if {$is_lane} {
        set time [expr {$time + [dict get $lane_delay $scene]}]
      }
      lappend times $time
    }
    return $times
  }

  # Sinks behind a clock net, through buffers, inverters and gates:
  # {pin is_lane} of each, and the nets one cell further down.
  proc sinks_behind {net} {
    set sinks {}
    set children {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        set output [lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
        lappend children [$output getNet]
        lappend sinks {*}[lindex [sinks_behind [$output getNet]] 0]
      } else {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin]} {
          lappend sinks [list $pin [expr {$master eq "tpmi_lane"}]]
        }
      }
    }
    list $sinks $children
  }

  # latest {slow fast} arrival among sinks, from the cache
  proc latest {sinks} {
    variable cache
    set late {-1e9 -1e9}
    foreach sink $sinks {
      set name [get_full_name [lindex $sink 0]]
      if {![dict exists $cache $name]} continue
      lassign [dict get $cache $name] slow fast
      set late [list [expr {max([lindex $late 0], $slow)}] [expr {max([lindex $late 1], $fast)}]]
    }
    return $late
  }

  # slowest edge at any of the pins, SS and FF alike
  proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
  }

  # pins that a clock net drives, or the lone lane pin of a pad in front of it
  proc load_pins {net sinks} {
    if {$net eq ""} {
      return [lmap sink $sinks {lindex $sink 0}]
    }
    get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"
  }

  proc refresh {sinks} {
    variable cache
    set cache [dict create]
    foreach sink $sinks {
      set times [sink_arrival {*}$sink]
      if {$times ne ""} {
        dict set cache [get_full_name [lindex $sink 0]] $times
      }
    }
  }

  # Distance of a {slow fast} arrival from the targets. SS comes first: a
  # few gated branches end up to 50 ps late at FF alone, and padding the
  # rest towards them at FF would spread the registers at SS instead. So an
  # arrival past the SS target by more than the tolerance is never taken,
  # and FF counts half.
  proc miss {late} {
    variable target
    variable balance_tolerance
    set slow [expr {[lindex $late 0] - [lindex $target 0]}]
    if {$slow > $balance_tolerance / 2} {
      return 1e9
    }
    expr {abs($slow) + 0.5 * abs([lindex $target 1] - [lindex $late 1])}
  }

  # The buffer and size that bring a net's latest sink nearest the targets,
  # or none. The sinks behind one buffer move together, so one sink stands
  # for them all.
  proc pad {net sinks insert} {
    variable buffer_sizes
    variable balance_tolerance
    variable target
    set late [latest $sinks]
    if {[lindex $late 0] < -1e8} {
      return 0
    }

    # The smallest buffer adds about 13 ps at SS and 8 ps at FF, so a net
    # that is not early at both corners gains nothing from one.
    set early_slow [expr {[lindex $target 0] - [lindex $late 0]}]
    set early_fast [expr {[lindex $target 1] - [lindex $late 1]}]
    if {$early_slow <= $balance_tolerance} {
      return 0
    }
    variable cache
    set probe ""
    set probe_time -1e9
    foreach sink $sinks {
      set key [get_full_name [lindex $sink 0]]
      if {[dict exists $cache $key] && [lindex [dict get $cache $key] 0] > $probe_time} {
        set probe $sink
        set probe_time [lindex [dict get $cache $key] 0]
      }
    }
    set before [sink_arrival {*}$probe]
    variable slew_limit
    set loads [load_pins $net $sinks]
    set slew_bound [expr {max($slew_limit, [worst_slew $loads])}]
    set buffer [{*}$insert]

    # The new buffer's wires count only once estimated.
    estimate_parasitics -placement
    if {[catch {get_full_name $buffer} name]} {
      set name $buffer
    }
    if {[llength [get_cells -quiet $name]] != 1} {
      error "clock balance: inserted buffer $name not found"
    }
    join_sink_region [[ord::get_db_block] findInst $name]
    set best_miss [miss $late]
    set best_size ""
    set best_shift {0 0}
    foreach size $buffer_sizes {
      replace_cell [get_cells $name] $size
      if {[worst_slew $loads] > $slew_bound} continue
      set after [sink_arrival {*}$probe]
      set shift [list [expr {[lindex $after 0] - [lindex $before 0]}] [expr {[lindex $after 1] - [lindex $before 1]}]]
      set candidate [miss [list [expr {[lindex $late 0] + [lindex $shift 0]}] [expr {[lindex $late 1] + [lindex $shift 1]}]]]
      if {$candidate < $best_miss - 0.5} {
        set best_miss $candidate
        set best_size $size
        set best_shift $shift
      }
    }
    if {$best_size eq ""} {
      remove_buffers [get_cells $name]
      estimate_parasitics -placement
      return 0
    }
    replace_cell [get_cells $name] $best_size
    puts [format "clock balance: %s %s, latest %.1f / %.1f ps, shift %.1f / %.1f ps, miss %.1f ps" [get_full_name [lindex $probe 0]] \
      $best_size {*}$late {*}$best_shift $best_miss]
    foreach sink $sinks {
      set key [get_full_name [lindex $sink 0]]
      if {[dict exists $cache $key]} {
        lassign [dict get $cache $key] slow fast
        dict set cache $key [list [expr {$slow + [lindex $best_shift 0]}] [expr {$fast + [lindex $best_shift 1]}]]
      }
    }
    return 1
  }

  # A net whose every sink ends past the target is sped up: its driver
  # takes the faster cell of its kind, any size or threshold, that brings
  # the net's latest sink nearest the target at SS, FF counting half.
  proc speed_up {net sinks} {
    variable target
    variable balance_tolerance
    variable cache
    set times [lmap sink $sinks {
      set key [get_full_name [lindex $sink 0]]
      expr {[dict exists $cache $key] ? [dict get $cache $key] : [continue]}
    }]
    if {![llength $times]} {
      return 0
    }
    set earliest [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
    if {$earliest <= [lindex $target 0] + $balance_tolerance / 2} {
      return 0
    }
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master -> kind]} {
      return 0
    }
    set late [latest $sinks]
    set probe ""
    foreach sink $sinks {
      set key [get_full_name [lindex $sink 0]]
      if {[dict exists $cache $key] && [lindex [dict get $cache $key] 0] >= [lindex $late 0] - 0.01} {
        set probe $sink
        break
      }
    }
    set before [sink_arrival {*}$probe]
    variable slew_limit
    set loads [load_pins $net {}]
    set slew_bound [expr {max($slew_limit, [worst_slew $loads])}]
    set cost_of {apply {{late target} {
      expr {max(0.0, [lindex $late 0] - [lindex $target 0]) + 0.5 * abs([lindex $late 1] - [lindex $target 1])}
    }}}
    set best_cost [{*}$cost_of $late $target]
    set best_master $master
    set best_shift {0 0}
    set cell [get_cells [$driver getName]]
    foreach candidate [lsort -unique [lmap lib_cell [get_lib_cells */${kind}x*] {get_name $lib_cell}]] {
      if {$candidate eq $master || [string match *xp* $candidate] || [string match *x1p* $candidate]} continue
      if {[catch {replace_cell $cell $candidate}]} continue
      if {[worst_slew $loads] > $slew_bound} continue
      set after [sink_arrival {*}$probe]
      set shift [list [expr {[lindex $after 0] - [lindex $before 0]}] [expr {[lindex $after 1] - [lindex $before 1]}]]
      set cost [{*}$cost_of [list [expr {[lindex $late 0] + [lindex $shift 0]}] [expr {[lindex $late 1] + [lindex $shift 1]}]] $target]
      if {$cost < $best_cost - 0.5} {
        set best_cost $cost
        set best_master $candidate
        set best_shift $shift
      }
    }
    replace_cell $cell $best_master
    if {$best_master eq $master} {
      return 0
    }
    puts [format "clock balance: %s from %s to %s, latest %.1f / %.1f ps, shift %.1f / %.1f ps" [$driver getName] \
      $master $best_master {*}$late {*}$best_shift]
    foreach sink $sinks {
      set key [get_full_name [lindex $sink 0]]
      if {[dict exists $cache $key]} {
        lassign [dict get $cache $key] slow fast
        dict set cache $key [list [expr {$slow + [lindex $best_shift 0]}] [expr {$fast + [lindex $best_shift 1]}]]
      }
    }
    return 1
  }

  proc balance {clock_name top_nets} {
    variable target
    variable chain_limit
    variable balance_tolerance
    set everything {}
    foreach net $top_nets {
      lappend everything {*}[lindex [sinks_behind $net] 0]
    }
    refresh $everything

    # The lanes can only be made later, so the latest lane sets the target.
    # A top register that the tree builder left later still is not followed
    # by the rest, which would only lengthen the insertion of all.
    set lane_sinks [lmap sink $everything {expr {[lindex $sink 1] ? $sink : [continue]}}]
    set target [latest [expr {[llength $lane_sinks] ? $lane_sinks : $everything}]]

    # The region drivers' nets carry the lane pins as well, so the balance
    # starts one level below them.
    set level {}
    foreach net $top_nets {
      lappend level {*}[lindex [sinks_behind $net] 1]
    }
    set depth 0
    set added 0
    set resized 0
    while {[llength $level]} {
      set next {}
      foreach net $level {
        lassign [sinks_behind $net] sinks children
        lappend next {*}$children
        if {[speed_up $net $sinks]} {
          incr resized
        }
        for {set chain 0} {$chain < $chain_limit} {incr chain} {
          set insert [list insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
            -buffer_name clk_balance -net_name clk_balance_net]
          if {![pad $net $sinks $insert]} break
          incr added
        }
      }
      detailed_placement
      estimate_parasitics -placement
      refresh $everything
      set level $next
      incr depth
    }

    # A lane pin shares its net with later branches, so it gets buffers of
    # its own in front.
    foreach inst [get_cells -quiet -filter "ref_name == tpmi_lane" *] {
      set pin [get_pins -quiet [get_full_name $inst]/$clock_name]
      if {![llength $pin]} continue
      for {set chain 0} {$chain < $chain_limit} {incr chain} {
        set insert [list insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_R \
          -buffer_name clk_balance -net_name clk_balance_net]
        if {![pad {} [list [list $pin 1]] $insert]} break
        incr added
      }
    }
    detailed_placement
    estimate_parasitics -placement
    refresh $everything
    puts [format "%s balanced to %.1f ps at SS and %.1f ps at FF within %.1f ps: %d buffers over %d levels, %d drivers sped up" \
      $clock_name {*}$target $balance_tolerance $added $depth $resized]
    variable cache
    set index 0
    foreach net $top_nets {
      set times [lmap sink [lindex [sinks_behind $net] 0] {
        set key [get_full_name [lindex $sink 0]]
        expr {[dict exists $cache $key] ? [dict get $cache $key] : [continue]}
      }]
      set slow [lsort -real [lmap time $times {lindex $time 0}]]
      set fast [lsort -real [lmap time $times {lindex $time 1}]]
      puts [format "%s branch %d: %d sinks, SS %.1f to %.1f ps, FF %.1f to %.1f ps" $clock_name $index \
        [llength $times] [lindex $slow 0] [lindex $slow end] [lindex $fast 0] [lindex $fast end]]
      set named [lsort -real -index 1 [lmap sink [lindex [sinks_behind $net] 0] {
        set key [get_full_name [lindex $sink 0]]
        expr {[dict exists $cache $key] ? [list $key [lindex [dict get $cache $key] 0]] : [continue]}
      }]]
      puts "  latest: [lrange $named end-2 end]"
      incr index
    }
  }

  set block [ord::get_db_block]
  balance clk_core [lmap name [lsort [lmap net [$block getNets] {
    expr {[regexp {^clk_core_spine(_[01]){3}_net$} [$net getName]] ? [$net getName] : [continue]}
  }]] {$block findNet $name}]
  balance clk_ing [list [$block findNet clk_ing_root_net]]
}
