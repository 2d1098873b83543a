# Four scan chains by location, and a buffer tree for scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set chains 4

# Flops in x order, cut into four stripes of equal count
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 931 "Only $count scan flops"
}

# Each chain runs down the west half of its stripe and back up the east half, so both ends lie near the north pins.
set micron [$block getDbUnitsPerMicron]
set band [expr {round(4.32 * $micron)}]
proc serpentine {flops band descending} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  set ordered {}
  set row_order [lsort -integer [dict keys $rows]]
  if {$descending} { set row_order [lreverse $row_order] }
  set eastward 1
  foreach row $row_order {
    set members [lsort -integer -index 0 [dict get $rows $row]]
    if {!$eastward} { set members [lreverse $members] }
    lappend ordered {*}$members
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
proc port_buffer {block master input_net name near} {
  set buffer [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  return $output_net
}

proc remove_unloaded_tie {block net} {
  if {$net eq "NULL"} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { lappend ties [$iterm getInst] }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
  }
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
                    [serpentine [lrange $stripe $half end] $band 0]]

  # A synchronizer's first stage can't end a chain.
  while {[string match *stage1* [[lindex $order end 2] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  # Each scan port gets a buffer of its own, as every other port does.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set previous_net [port_buffer $block $port_buffer_master $port_net "scan_in_buffer_$chain" [lindex $order 0 2]]
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous_net
    }
  }

  # The netlist ties scan_out low. Its port buffer now takes the last flop of the chain.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [lindex [lmap iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  if {$driver eq ""} {
    utl::error FLW 934 "scan_out\[$chain\] has no driver"
  }
  set driver_inst [$driver getInst]
  if {[string match TIE* [[$driver_inst getMaster] getName]]} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect [port_buffer $block $port_buffer_master $previous_net "scan_out_buffer_$chain" [lindex $order end 2]]
    remove_unloaded_tie $block $port_net
  } else {
    set input [$driver_inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous_net
    remove_unloaded_tie $block $tie_net
  }
  utl::info FLW 932 "Scan chain $chain: [llength $order] flops"
}

# scan_en tree: leaves of at most 24 flops by location, then one buffer for every 24 leaves
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set leaf_size 24
proc cluster_sinks {iterms size} {
  set placed {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list $x $y $iterm]
  }
  set placed [lsort -integer -index 1 $placed]
  set per_band [expr {max($size, int(sqrt([llength $placed] * $size)))}]
  set groups {}
  for {set start 0} {$start < [llength $placed]} {incr start $per_band} {
    set band [lsort -integer -index 0 [lrange $placed $start [expr {$start + $per_band - 1}]]]
    for {set cut 0} {$cut < [llength $band]} {incr cut $size} {
      lappend groups [lrange $band $cut [expr {$cut + $size - 1}]]
    }
  }
  return $groups
}
proc drive_groups {block master groups source_net level} {
  set index 0
  set buffers {}
  foreach group $groups {
    set name "scan_enable_l${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach sink $group {
      lassign $sink sink_x sink_y iterm
      $iterm disconnect
      $iterm connect $net
      incr x $sink_x
      incr y $sink_y
    }
    set n [llength $group]
    $buffer setLocation [expr {$x / $n}] [expr {$y / $n}]
    $buffer setPlacementStatus PLACED
    lappend buffers [$buffer findITerm A]
    incr index
  }
  return $buffers
}

# Placement has already buffered scan_en on its own. Take out every buffer behind the port and build the
# tree again by location, up to a single root buffer at the port.
set scan_enable [[$block findBTerm scan_en] getNet]
set sinks {}
set removed {}
set pending [list [list $scan_enable 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      lappend pending [list [[$inst findITerm Y] getNet] $inverted]
      lappend removed $inst
    } elseif {[string match INV* $master_name]} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      lappend removed $inst
    } elseif {$inverted} {
      utl::error FLW 936 "[$inst getName] sees scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  set old_net [$iterm getNet]
  if {$old_net ne $scan_enable} {
    $iterm disconnect
    $iterm connect $scan_enable
  }
}
foreach inst [lsort -unique $removed] {
  set output_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0} {
    odb::dbNet_destroy $output_net
  }
}

set level 1
while {[llength $sinks] > 1} {
  set sinks [drive_groups $block $buffer_master [cluster_sinks $sinks $leaf_size] $scan_enable $level]
  incr level
}
utl::info FLW 933 "scan_en tree: [expr {$level - 1}] levels"

# Port and scan buffers join the supplies.
global_connect
