# Metal-only change on a routed database: METAL_DATABASE, METAL_PATCH, METAL_SIGNAL_LAYERS,
# METAL_CLOCK_LAYERS and METAL_LAYER_ADJUSTMENT in, METAL_OUT (folder) out

read_db $::env(METAL_DATABASE)
set block [ord::get_db_block]
set out $::env(METAL_OUT)

proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  foreach candidate [list $name [odb_name $name]] {
    set inst [[ord::get_db_block] findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  utl::error FLW 971 "The patch names instance $name, which the database lacks"
}

proc find_net {name} {
  foreach candidate [list $name [odb_name $name]] {
    set net [[ord::get_db_block] findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  utl::error FLW 972 "The patch names net $name, which is neither in the database nor made by the patch"
}

# Spares and their tie nets are dont_touch, which bars any edit. The mark is
# lifted for the patch and put back after it.
set held {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 973 "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  release $inst
  return $iterm
}

proc placement {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

# every instance as it stands
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [placement $inst]
}

# The incremental global route must start before the first edit, or it
# does not see which nets changed.
set_routing_layers -signal $::env(METAL_SIGNAL_LAYERS) -clock $::env(METAL_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(METAL_SIGNAL_LAYERS) $::env(METAL_LAYER_ADJUSTMENT)
global_route -start_incremental

# patch
set touched [dict create]
set patch [open $::env(METAL_PATCH)]
set number 0
foreach line [split [read $patch] \n] {
  incr number
  set line [string trim $line]
  if {$line eq {} || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0]/[llength $words] {
    net/2 {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 974 "patch line $number: net $name exists already"
      }
      dict set touched $name [odb::dbNet_create $block $name]
    }
    connect/4 {
      lassign $words - inst_name pin net_name
      set iterm [find_pin [find_inst $inst_name] $pin]
      set net [find_net $net_name]
      if {[$net isSpecial]} {
        utl::error FLW 975 "patch line $number: $net_name is a supply net"
      }
      release $net
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        release $old
        dict set touched [$old getName] $old
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched [$net getName] $net
    }
    disconnect/3 {
      lassign $words - inst_name pin
      set iterm [find_pin [find_inst $inst_name] $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        release $old
        dict set touched [$old getName] $old
        $iterm disconnect
      }
    }
    default {
      utl::error FLW 976 "patch line $number not understood: $line"
    }
  }
}
close $patch
foreach object $held {
  $object setDoNotTouch 1
}
if {[dict size $touched] == 0} {
  utl::error FLW 977 "The patch changes no net"
}

# Each changed net keeps exactly one driver. A net left with no pin at all goes.
set emptied {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend emptied $name
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { incr drivers } }
  if {$drivers != 1} {
    utl::error FLW 978 "net $name has $drivers drivers after the patch"
  }
}

# wires of the changed nets
set patched [open $out/nets_patched.txt w]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {$name in $emptied} {
    odb::dbNet_destroy $net
    puts $patched "$name removed"
  } else {
    puts $patched $name
  }
}
close $patched
puts "metal change: [dict size $touched] nets changed, [llength $emptied] left without pins"

global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1

# Nothing but wires may have changed.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [placement $inst]} {
    puts "changed instance: $name"
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 979 "$moved instances changed, [llength [$block getInsts]] instances against [dict size $before] before"
}

set violations 0
if {[file exists $out/route_drc.rpt]} {
  set report [open $out/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "router violations after the change: $violations"
write_db $out/routed.odb
if {$violations} {
  utl::error FLW 980 "$violations router violations after the change"
}
