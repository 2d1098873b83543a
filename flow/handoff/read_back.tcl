# Read-back of one level of a hand-off folder at one corner, as chip integration reads it

set folder $::env(HANDOFF_FOLDER)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode [expr {$level eq "slice" ? $::env(HANDOFF_MODE) : ""}]
set tag [string tolower $corner]
set label [join [concat $level $mode $corner]]
set top tpmi_$level
set failures 0
set messages 0

proc report {result what} {
  puts "$result $::label $what"
  if {$result eq "FAIL"} {
    incr ::failures
  }
}

# Every warning or error that the tools print fails the step that caused it:
# an unmatched name in the constraints, a SPEF net that the netlist lacks, a
# cell without a view. A step that stops with an error ends the session.
proc step {name body} {
  utl::teeStringBegin
  set stopped [catch {uplevel #0 $body} error]
  set printed [utl::teeStringEnd]
  set found [regexp -all -inline -line {^\[(?:WARNING|ERROR|CRITICAL)[^\n]*} $printed]
  if {[llength $found]} {
    incr ::messages [llength $found]
    report FAIL "$name: warnings or errors printed ([llength $found]), the first: [lindex $found 0]"
  }
  if {$stopped} {
    report FAIL "$name: $error"
    finish
  }
}

proc finish {} {
  if {$::messages == 0} {
    report PASS "messages: no warning or error"
  }
  exit [expr {$::failures ? 1 : 0}]
}

# Pins of a Liberty cell, with their direction, timing groups and the first
# value of each group's first table, read from the file.
proc liberty_pins {path} {
  set pins {}
  set pin ""
  set type ""
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      dict set pins $pin {}
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      dict lappend pins $pin arcs $type
    } elseif {$type ne "" && [regexp {^\s*values\s*\(\s*"([-0-9.eE+]+)} $line -> first]} {
      dict set pins $pin first_value $type $first
      set type ""
    }
  }
  close $channel
  return $pins
}

# Pins of a LEF macro with their directions, from the database.
proc lef_pins {macro} {
  set master [[ord::get_db] findMaster $macro]
  if {$master eq "NULL"} {
    error "no macro $macro in the LEF read"
  }
  set pins {}
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} continue
    dict set pins [$terminal getName] [string tolower [$terminal getIoType]]
  }
  return $pins
}

proc compare_pins {what expected found} {
  set missing [lmap name [dict keys $expected] {expr {[dict exists $found $name] ? [continue] : $name}}]
  set extra [lmap name [dict keys $found] {expr {[dict exists $expected $name] ? [continue] : $name}}]
  set turned [lmap name [dict keys $expected] {
    expr {[dict exists $found $name] && [dict get $found $name] ne [dict get $expected $name] ? $name : [continue]}
  }]
  if {[llength $missing] || [llength $extra] || [llength $turned]} {
    report FAIL "$what: [llength $missing] ports missing (first [lindex $missing 0]), [llength $extra] extra\
      (first [lindex $extra 0]), [llength $turned] with another direction (first [lindex $turned 0])"
  } else {
    report PASS "$what: the same [dict size $expected] pins and directions as the netlist"
  }
}

# physical views
# The platform's technology and cells, the lane's abstract, and for the
# lane's own netlist its SRAMs.
set lef_dir $::env(PLATFORM_DIR)/lef
step "LEF" {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach threshold {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${threshold}_1x_220121a.lef
  }
  if {$level eq "lane"} {
    read_lef $lef_dir/fakeram_256x64.lef
    read_lef $lef_dir/fakeram7_128x64.lef
  }
  read_lef $folder/tpmi_lane.lef
}

# timing views of the corner
source [file join [file dirname [info script]] libraries.tcl]
set macro_libs {}
if {$level eq "lane"} {
  lappend macro_libs $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
}
lappend macro_libs $folder/tpmi_lane_$tag.lib
step "Liberty" {
  handoff_read_corner $corner "" $macro_libs
}

# netlist, every leaf a cell with a timing view
step "link" {
  read_verilog $folder/$top.v
  link_design $top
  set leaves [get_cells -hierarchical *]
  set unmodelled [lmap cell $leaves {expr {[get_property $cell liberty_cell] eq "" ? [get_full_name $cell] : [continue]}}]
  if {[llength $unmodelled]} {
    report FAIL "link: [llength $unmodelled] cells without a timing view, the first [lindex $unmodelled 0]"
  } else {
    report PASS "link: $top.v, [llength $leaves] cells, every one with a timing view"
  }
}

# parasitics
# An output that drives nothing has no wire, so no parasitics to read. An
# output pin with no net at all (a full adder's unused sum, as the lane's
# change left two) has none either; the timer gives its net as NULL.
step "SPEF" {
  read_spef $folder/${top}_$tag.spef
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare {}
  set unloaded 0
  set netless 0
  foreach name [lmap line [regexp -all -inline -line {^\s+\S+$} $annotation] {string trim $line}] {
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $driver] && $net eq "NULL"} {
      incr netless
      continue
    }
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend bare $name
    } else {
      incr unloaded
    }
  }
  if {![regexp {Found \d+ unannotated} $annotation]} {
    report FAIL "SPEF: no annotation report to read"
  } elseif {[llength $bare]} {
    report FAIL "SPEF: [llength $bare] loaded drivers without parasitics, the first [lindex $bare 0]"
  } else {
    report PASS "SPEF: ${top}_$tag.spef on every loaded driver ($unloaded outputs drive nothing, $netless have no net)"
  }
}

# constraints of the mode, and the worst paths that they give
if {$level eq "slice"} {
  step "constraints" {
    read_sdc $folder/${top}_$mode.sdc
    foreach check {max min} {
      set path [lindex [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        report FAIL "constraints: no constrained path for $check delay"
        continue
      }
      puts [format "INFO %s worst %s slack %.1f ps, %s to %s" $label [expr {$check eq "max" ? "setup" : "hold"}] \
        [expr {[$path slack] * 1e12}] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
    report PASS "constraints: ${top}_$mode.sdc constrains setup and hold paths"
  }
}

# the level's own views against its netlist
step "abstract" {
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
  if {$level eq "slice"} {
    read_lef $folder/tpmi_slice.lef
  }
  compare_pins "abstract $top.lef" $ports [lef_pins $top]
}
set model [expr {$level eq "slice" ? "${top}_${mode}_$tag.lib" : "${top}_$tag.lib"}]
step "model" {
  set pins [liberty_pins $folder/$model]
  compare_pins "model $model" $ports [dict map {name details} $pins {dict get $details direction}]
}

# insertion delay as the model gives it, at its first input transition (0 ps)
foreach clock {clk_core clk_ing} {
  if {![dict exists $pins $clock first_value min_clock_tree_path] || ![dict exists $pins $clock first_value max_clock_tree_path]} {
    if {$level eq "slice" || $clock eq "clk_core"} {
      report FAIL "model $model: no clock tree path on $clock"
    }
    continue
  }
  set values [dict get $pins $clock first_value]
  puts [format "INFO %s %s insertion delay %s to %s ps" $label $clock \
    [dict get $values min_clock_tree_path] [dict get $values max_clock_tree_path]]
}

# The shift views exist so that the chip can time scan: every scan pin needs an arc.
if {$mode eq "shift"} {
  set scan_pins [lsearch -all -inline -regexp [dict keys $pins] {^scan_(in|out|en|mode)}]
  set bare [lmap name $scan_pins {expr {[dict exists $pins $name arcs] ? [continue] : $name}}]
  if {[llength $bare]} {
    report FAIL "model $model: [llength $bare] scan pins without an arc, the first [lindex $bare 0]"
  } else {
    report PASS "model $model: every one of [llength $scan_pins] scan pins has an arc"
  }
}

finish
