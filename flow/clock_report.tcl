# Clock tree figures of a routed or placed level at one corner: insertion,
# skew by region, gated against free branches, lane pins against their
# region, and the hold buffers. At the slice a region is the strip above
# one lane; the lane is one region.

set corner $::env(CLOCK_CORNER)
foreach threshold {RVT LVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${threshold}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach liberty $::env(CLOCK_LIBS) {
  read_liberty $liberty
}
read_db $::env(CLOCK_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CLOCK_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_PARASITICS)
}

set block [ord::get_db_block]
set lanes [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tpmi_lane"} continue
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]
}]]
source [file join [file dirname [info script]] slice clock_regions.tcl]
set region_edges {}
set lane_delay 0.0
if {[llength $lanes]} {
  source [file join [file dirname [info script]] slice lane_insertion.tcl]
  set region_edges [clock_region_edges $block]
  set lane_delay [lane_insertion [lindex $::env(CLOCK_LIBS) 0]]
}

# The clock gate behind a register's clock pin, or "free".
proc branch_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return free
}


proc summary {values} {
  if {![llength $values]} {
    return [list 0 0 0 0]
  }
  set sorted [lsort -real $values]
  list [llength $values] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "corner $corner, [expr {$::env(CLOCK_PARASITICS) eq "placement" ? "estimated" : "sign-off's"}] parasitics, clock arrivals at register clock pins (ps, rising edge, late)"
if {[llength $lanes]} {
  puts $report "lane insertion from its timing view: [format %.1f $lane_delay] ps"
}

foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set free [dict create]
  set gated [dict create]
  set all [dict create]
  set everything {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock == 1"] {
    set instance [get_property $pin instance]
    if {[get_property $instance ref_name] eq "tpmi_lane"} continue
    set arrival [get_property $pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set region [clock_region $region_edges $x]
    dict lappend all $region $arrival
    lappend everything $arrival
    if {[branch_of $iterm] eq "free"} {
      dict lappend free $region $arrival
    } else {
      dict lappend gated $region $arrival
    }
  }
  lassign [summary $everything] count low mean high
  puts $report [format "%s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f" $clock $count $low $high $mean [expr {$high - $low}]]
  puts $report [format "%-8s %6s %8s %8s %8s %8s %8s %8s %8s %10s" region regs skew free_min free_max gated_min gated_max gated-free lane_pin lane+ins]
  foreach region [lsort -integer [dict keys $all]] {
    lassign [summary [dict get $all $region]] count low mean high
    lassign [summary [expr {[dict exists $free $region] ? [dict get $free $region] : {}}]] free_count free_low free_mean free_high
    lassign [summary [expr {[dict exists $gated $region] ? [dict get $gated $region] : {}}]] gated_count gated_low gated_mean gated_high
    set lane_pin "-"
    set lane_total "-"
    if {$clock eq "clk_core" && [llength $lanes]} {
      set lane [lindex $lanes $region 2]
      set arrival [get_property [get_pins $lane/clk_core] arrival_max_rise]
      set lane_pin [format %.1f $arrival]
      set lane_total [format %.1f [expr {$arrival + $lane_delay}]]
    }
    set difference [expr {$free_count && $gated_count ? [format %.1f [expr {$gated_mean - $free_mean}]] : "-"}]
    puts $report [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8s %8s %10s" $region $count [expr {$high - $low}] \
      $free_low $free_high $gated_low $gated_high $difference $lane_pin $lane_total]
  }
}

# clk_core insertion by part at the slice
# Arrivals at the root's output, the region drivers' outputs, the clock
# gates' inputs and outputs, and the top's register pins, each min / mean /
# max. The lanes' part is their published insertion behind their pins.
proc late_arrival {pins} {
  lmap pin $pins {get_property $pin arrival_max_rise}
}
if {[llength $lanes]} {
  set parts {}
  lappend parts [list "root output" [late_arrival [get_pins clk_core_root/Y]]]
  set region_pins [lmap net [lsort [lmap net [$block getNets] {
    expr {[regexp {^clk_core_spine(_[01]){3}_net$} [$net getName]] ? [$net getName] : [continue]}
  }]] {
    set driver [[$block findNet $net] getFirstOutput]
    get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }]
  lappend parts [list "region drivers" [late_arrival $region_pins]]
  set gate_inputs {}
  set gate_outputs {}
  set nets [list [$block findNet clk_core]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          lappend gate_inputs [get_pins "[$inst getName]/CLK"]
          lappend gate_outputs [get_pins "[$inst getName]/GCLK"]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  lappend parts [list "clock gate inputs" [late_arrival $gate_inputs]]
  lappend parts [list "clock gate outputs" [late_arrival $gate_outputs]]
  set top_registers {}
  foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "is_register_clock == 1"] {
    if {[get_property [get_property $pin instance] ref_name] ne "tpmi_lane"} {
      lappend top_registers $pin
    }
  }
  lappend parts [list "top registers" [late_arrival $top_registers]]
  set lane_pins [lmap lane $lanes {get_pins [lindex $lane 2]/clk_core}]
  lappend parts [list "lane pins" [late_arrival $lane_pins]]
  lappend parts [list "lane registers" [lmap time [late_arrival $lane_pins] {expr {$time + $lane_delay}}]]
  puts $report "clk_core insertion by part (ps): count min mean max"
  foreach part $parts {
    lassign [summary [lindex $part 1]] count low mean high
    puts $report [format "  %-20s %6d %8.1f %8.1f %8.1f" [lindex $part 0] $count $low $mean $high]
  }
}

# hold buffers
# The repair names the buffers that it adds for hold after their purpose.
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts $report "hold buffers: $hold_buffers"
close $report
