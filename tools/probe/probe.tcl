# timing, capacitance and SPEF helpers of the probe

proc report_to_string {args} {
  sta::redirect_string_begin
  {*}$args
  return [string trim [sta::redirect_string_end]]
}

proc probe_state {label} {
  set setup [lindex [report_to_string report_worst_slack -max -digits 2] end]
  set hold [lindex [report_to_string report_worst_slack -min -digits 2] end]
  set tns [lindex [report_to_string report_tns -digits 2] end]
  puts "PROBE $label: setup WNS $setup ps, TNS $tns ps (slow), hold WNS $hold ps (fast)"
}

# Wire capacitance that the timer holds for each net, in fF
proc timer_caps {corner} {
  set caps [dict create]
  set scene [sta::find_corner $corner]
  foreach net [get_nets *] {
    dict set caps [string map {\\ {}} [get_full_name $net]] [expr {[$net wire_capacitance $scene max] * 1e15}]
  }
  return $caps
}

# Total capacitance of each net in a SPEF file, in fF
proc spef_caps {file} {
  set names [dict create]
  set caps [dict create]
  set channel [open $file]
  set scale 1e3
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set scale [expr {$value * [dict get {PF 1e3 FF 1.0} $unit]}]
    } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
      dict set names *$index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net total]} {
      if {[dict exists $names $net]} {
        set net [dict get $names $net]
      }
      dict set caps [string map {\\ {}} $net] [expr {$total * $scale}]
    }
  }
  close $channel
  return $caps
}

# Nets whose timer capacitance matches the file within 0.1% or 0.001 fF
proc compare_caps {label corner reference} {
  set timer [timer_caps $corner]
  set same 0
  set differ {}
  set missing {}
  set ratios {}
  dict for {net cap} $timer {
    if {![dict exists $reference $net]} {
      lappend missing $net
      continue
    }
    set expected [dict get $reference $net]
    if {$expected > 0} {
      lappend ratios [expr {$cap / $expected}]
    }
    if {abs($cap - $expected) <= max(0.001, 0.001 * $expected)} {
      incr same
    } else {
      lappend differ [format "%s %.4f/%.4f" $net $cap $expected]
    }
  }
  set median [lindex [lsort -real $ratios] [expr {[llength $ratios] / 2}]]
  puts [format "PROBE %s (%s): %d nets, %d as the file, %d other, %d not in it, median ratio %.3f" \
    $label $corner [dict size $timer] $same [llength $differ] [llength $missing] $median]
  foreach line [lrange $differ 0 4] {
    puts "  other (timer/file fF): $line"
  }
  if {[llength $missing]} {
    puts "  not in the file: [lrange $missing 0 9]"
  }
  return [llength $differ]
}

# A copy of a SPEF file with every capacitance times factor
proc scale_spef {source target factor} {
  set in [open $source]
  set out [open $target w]
  set section {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\*(D_NET|CONN|CAP|RES|END)\M} $line -> section]} {
      if {$section eq "D_NET" && [regexp {^(.*\s)(\S+)\s*$} $line -> head value]} {
        set line "$head[expr {$value * $factor}]"
      }
    } elseif {$section eq "CAP" && [regexp {^(\d+\s.*\s)(\S+)\s*$} $line -> head value]} {
      set line "$head[expr {$value * $factor}]"
    }
    puts $out $line
  }
  close $in
  close $out
}

# OpenROAD's extraction of a DEF, as sign-off runs it
proc signoff_spef {def spef} {
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_LEFS) {}
  exec openroad -no_init -no_splash -threads 4 -exit $::env(PROBE_EXTRACT) > [file rootname $spef]_rcx.log 2>@1
  return [spef_caps $spef]
}
