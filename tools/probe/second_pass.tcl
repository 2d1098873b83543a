# A second hold repair on OpenRCX parasitics after the routed repair, and a route of the changed nets alone

source $::env(PROBE_HOME)/load.tcl
source $::env(PROBE_HOME)/probe.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set out $::env(PROBE_OUT)
set block [ord::get_db_block]

# the state that the routed repair leaves, then the OpenRCX SPEF for all corners
extract_parasitics -for_timing -ext_model_file $rules
set repaired [spef_caps $out/repaired.spef]
read_spef $out/repaired.spef
compare_caps "read_spef for all corners" slow $repaired
compare_caps "read_spef for all corners" fast $repaired
probe_state "repaired, OpenRCX SPEF"

# connections before the edit
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return "[$wire getLength] [$wire length]"
}
set before [dict create]
set shapes [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
  dict set shapes [$net getName] [wire_shape $net]
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set start [clock milliseconds]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(PROBE_HOLD_MARGIN)
puts [format "PROBE repair_timing -hold: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
probe_state "after hold repair, timer as left"

# Nets changed by the edit: new nets, nets whose pins changed, nets of cells resized or moved
set changed {}
set new {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $before $name]} {
    lappend new $name
    lappend changed $name
  } elseif {[net_pins $net] ne [dict get $before $name]} {
    lappend changed $name
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend changed [$net getName]
      }
    }
  }
}
set changed [lsort -unique $changed]
puts "PROBE edit: [llength $new] new nets, [llength $changed] changed nets of [llength [$block getNets]]"

# whose capacitance the timer holds for each kind of net
set timer [timer_caps slow]
set kept 0
set other {}
dict for {name cap} $repaired {
  if {$name ni $changed && [dict exists $timer $name]} {
    if {abs([dict get $timer $name] - $cap) <= max(0.001, 0.001 * $cap)} {
      incr kept
    } else {
      lappend other $name
    }
  }
}
puts "PROBE unchanged nets on the SPEF: $kept, other: [llength $other] [lrange $other 0 4]"

# which estimate the timer took for the changed nets
estimate_parasitics -placement
set placement [timer_caps slow]
set same 0
foreach name $changed {
  if {abs([dict get $placement $name] - [dict get $timer $name]) <= max(0.001, 0.001 * [dict get $timer $name])} {
    incr same
  }
}
puts "PROBE changed nets whose timer capacitance equals estimate_parasitics -placement: $same of [llength $changed]"

# Old wires of the changed nets would keep their pins' old places, so they are removed and routed anew.
global_route -end_incremental
estimate_parasitics -global_routing
set routes [timer_caps slow]
set same 0
foreach name $changed {
  if {abs([dict get $routes $name] - [dict get $timer $name]) <= max(0.001, 0.001 * [dict get $timer $name])} {
    incr same
  }
}
puts "PROBE changed nets whose timer capacitance equals estimate_parasitics -global_routing: $same of [llength $changed]"
set wired {}
foreach name $changed {
  if {[wire_shape [$block findNet $name]] ne "none"} {
    lappend wired $name
  }
}
foreach name $changed {
  set spef [expr {[dict exists $repaired $name] ? [format "%.4f" [dict get $repaired $name]] : "none"}]
  puts [format "PROBE changed net %s (fF): timer %.4f, SPEF %s, placement estimate %.4f, global route estimate %.4f" \
    $name [dict get $timer $name] $spef [dict get $placement $name] [dict get $routes $name]]
}
puts "PROBE changed nets that still have a wire before detailed_route: [llength $wired] [lrange $wired 0 9]"
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $out/second_pass_drc.rpt -verbose 1
puts [format "PROBE hold repair and route of the changed nets: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
set faults [check_wiring]
puts "PROBE wiring faults: $faults"
set moved {}
dict for {name shape} $shapes {
  if {$name ni $changed && [wire_shape [$block findNet $name]] ne $shape} {
    lappend moved $name
  }
}
puts "PROBE unchanged nets whose wire changed: [llength $moved] [lrange $moved 0 9]"
detailed_route -check_only -output_drc $out/second_pass_check.rpt
if {$faults > 0 || [file size $out/second_pass_check.rpt] > 0} {
  error "second pass: $faults wiring faults, rule violations in $out/second_pass_check.rpt"
}

write_db $out/second_pass.odb
write_def $out/second_pass.def
set final [signoff_spef $out/second_pass.def $out/second_pass.spef]
read_spef $out/second_pass.spef
compare_caps "after the ECO route, OpenRCX SPEF" slow $final
probe_state "after the ECO route, OpenRCX SPEF"

# the repair's estimates of the changed nets against OpenRCX after the route
set ratios {}
foreach name $changed {
  lappend ratios [expr {[dict get $timer $name] / [dict get $final $name]}]
}
set ratios [lsort -real $ratios]
puts [format "PROBE changed nets, repair's estimate over OpenRCX after the route: median %.3f, range %.3f to %.3f" \
  [lindex $ratios [expr {[llength $ratios] / 2}]] [lindex $ratios 0] [lindex $ratios end]]
