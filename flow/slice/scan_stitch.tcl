# Scan stitch by location: six core chains and two ingress chains for the top's flops

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Follows a clock pin back through clock gates and buffers to its port.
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
  error "scan stitch: no clock port found behind [[$iterm getInst] getName]"
}

# Removes a cell whose output no longer drives anything, and its driver in
# turn where that is left without loads (the constant that held a scan
# output before the stitch).
proc remove_dead_driver {net} {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# scan units
# A synchronizer's three stages stay together and in order, so that its
# first stage feeds only its second, in shift as in function, and no chain
# ends on it.
set units_by_domain [dict create clk_core {} clk_ing {}]
set synchronizers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain ni {clk_core clk_ing}} {
    error "scan stitch: [$inst getName] is clocked from $domain"
  }
  if {[regexp {^(.*)\.stage([123])(\[[0-9]+\])?\$} [string map {\\ {}} [$inst getName]] -> owner stage bit]} {
    dict set synchronizers "$domain $owner$bit" $stage $inst
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend units_by_domain $domain [list $x $y [list $inst]]
}
dict for {key stages} $synchronizers {
  set domain [lindex $key 0]
  if {[lsort [dict keys $stages]] ne {1 2 3}} {
    error "scan stitch: synchronizer [lindex $key 1] does not have stages 1 to 3"
  }
  lassign [[dict get $stages 1] getLocation] x y
  dict lappend units_by_domain $domain [list $x $y [list [dict get $stages 1] [dict get $stages 2] [dict get $stages 3]]]
}

# Orders the units of one domain into chains of about equal length: sliced
# west to east, and within a slice in columns of 10 um walked down and up in
# turn from the north edge, where the scan pins are.
proc order_chains {units chain_count column_width} {
  set flop_count 0
  foreach unit $units {
    incr flop_count [llength [lindex $unit 2]]
  }
  set target [expr {double($flop_count) / $chain_count}]
  set chains {}
  set chain {}
  set chain_flops 0
  set chain_index 0
  foreach unit [lsort -integer -index 0 $units] {
    lappend chain $unit
    incr chain_flops [llength [lindex $unit 2]]
    if {$chain_index < $chain_count - 1 && $chain_flops >= $target} {
      lappend chains $chain
      set chain {}
      set chain_flops 0
      incr chain_index
    }
  }
  lappend chains $chain
  set ordered {}
  foreach chain $chains {
    set columns [dict create]
    foreach unit $chain {
      dict lappend columns [expr {int([lindex $unit 0] / $column_width)}] $unit
    }
    set walk {}
    set downward 1
    foreach column [lsort -integer [dict keys $columns]] {
      set order [expr {$downward ? "-decreasing" : "-increasing"}]
      foreach unit [lsort -integer $order -index 1 [dict get $columns $column]] {
        lappend walk {*}[lindex $unit 2]
      }
      set downward [expr {!$downward}]
    }
    lappend ordered $walk
  }
  return $ordered
}

set chain_ports [dict create clk_core {32 33 34 35 36 37} clk_ing {38 39}]
set column_width [expr {10 * $units}]
dict for {domain ports} $chain_ports {
  set chains [order_chains [dict get $units_by_domain $domain] [llength $ports] $column_width]
  foreach port $ports chain $chains {
    if {![llength $chain]} {
      error "scan stitch: chain $port of $domain is empty"
    }
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
      }
      set previous [$output getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous

    # The tie that held the pin low can still feed other constant inputs.
    # Its net would keep the pin's name, and a netlist written from the
    # layout would then give the pin two drivers.
    if {[llength [$old_net getITerms]] > 1} {
      $old_net rename "scan_out_${port}_tie"
    }
    remove_dead_driver $old_net
    puts "scan chain $port ($domain): [llength $chain] flops"
  }
}
