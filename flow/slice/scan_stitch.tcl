# Scan stitch by clock branch, then by location: six core chains and two
# ingress chains for the top's flops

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

# The branch that will clock a flop: its clock region and its clock gate.
# Chains run through one branch at a time, so that neighbours in a chain
# share a branch of the tree and a shift path between branches is rare.
source [file join [file dirname [info script]] clock_regions.tcl]
set ::scan_region_edges [clock_region_edges $block]

proc clock_branch {inst} {
  lassign [$inst getLocation] x y
  set gate free
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [[$driver getInst] getName]
  }
  list [clock_region $::scan_region_edges $x] $gate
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
  dict lappend units_by_domain $domain [list $x $y [list $inst] [clock_branch $inst]]
}
dict for {key stages} $synchronizers {
  set domain [lindex $key 0]
  if {[lsort [dict keys $stages]] ne {1 2 3}} {
    error "scan stitch: synchronizer [lindex $key 1] does not have stages 1 to 3"
  }
  lassign [[dict get $stages 1] getLocation] x y
  dict lappend units_by_domain $domain [list $x $y [list [dict get $stages 1] [dict get $stages 2] [dict get $stages 3]] \
    [clock_branch [dict get $stages 1]]]
}

# Orders the units of one domain into chains of about equal length. The
# branches are taken west to east by region, the free flops of a region
# first and then each gate's in turn from the west, and each branch is
# walked in columns of 10 um, down and up in turn from the north edge,
# where the scan pins are.
proc order_chains {units chain_count column_width} {
  set branches [dict create]
  foreach unit $units {
    dict lappend branches [lindex $unit 3] $unit
  }
  set keys {}
  dict for {branch members} $branches {
    lassign $branch region gate
    set west [tcl::mathfunc::min {*}[lmap unit $members {lindex $unit 0}]]
    lappend keys [list $region [expr {$gate eq "free" ? 0 : 1}] $west $branch]
  }
  set walk {}
  foreach key [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keys]]] {
    set columns [dict create]
    foreach unit [dict get $branches [lindex $key 3]] {
      dict lappend columns [expr {int([lindex $unit 0] / $column_width)}] $unit
    }
    set downward 1
    foreach column [lsort -integer [dict keys $columns]] {
      set order [expr {$downward ? "-decreasing" : "-increasing"}]
      foreach unit [lsort -integer $order -index 1 [dict get $columns $column]] {
        lappend walk [lindex $unit 2]
      }
      set downward [expr {!$downward}]
    }
  }

  set flop_count 0
  foreach unit $walk {
    incr flop_count [llength $unit]
  }
  set target [expr {double($flop_count) / $chain_count}]
  set chains {}
  set chain {}
  foreach unit $walk {
    lappend chain {*}$unit
    if {[llength $chains] < $chain_count - 1 && [llength $chain] >= $target} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  return $chains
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
    set branch {}
    set regions {}
    set branch_changes 0
    set region_changes 0
    foreach flop $chain {
      set flop_branch [clock_branch $flop]
      if {[llength $branch] && $flop_branch ne $branch} {
        incr branch_changes
        if {[lindex $flop_branch 0] != [lindex $branch 0]} {
          incr region_changes
        }
      }
      set branch $flop_branch
      if {[lindex $branch 0] ni $regions} {
        lappend regions [lindex $branch 0]
      }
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
    puts "scan chain $port ($domain): [llength $chain] flops, regions [join $regions {, }],\
      $branch_changes changes of branch, $region_changes of region"
  }
}
