# Flat timing of the slice with every lane's netlist in place, one mode and corner a session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
file delete $report
set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}

# cells and SRAMs of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set stamps {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {RVT LVT SLVT} {
  dict for {group stamp} $stamps {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# cell views and netlists
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_128x64.lef
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design -hier tpmi_slice

set out [open $report w]
fconfigure $out -buffering line
puts $out "mode $mode, corner $corner"
puts $out "slice netlist $::env(FLAT_SLICE_NETLIST)"
puts $out "lane netlist $::env(FLAT_LANE_NETLIST)"
set failures 0

# A lane port that the slice names and the lane's netlist lacks only leaves its net undriven.
with_output_to_variable floating { report_floating_nets -verbose }
if {[string trim $floating] ne ""} {
  puts $out "FAIL link: read nets without a driver\n[string trim $floating]"
  incr failures
}

foreach lane $lanes {
  if {[llength [get_cells $lane]] != 1} {
    error "flat timing: no instance $lane in the slice"
  }
  # The hierarchical link names the module of each copy after its instance, but the first.
  if {[get_property [get_cells $lane] ref_name] ni [list tpmi_lane tpmi_lane_$lane]} {
    error "flat timing: $lane is not a tpmi_lane"
  }
}
set lane_pins [lmap lane $lanes { string cat $lane "/*" }]
set lane_inputs [get_pins $lane_pins -filter "direction == input"]
set lane_outputs [get_pins $lane_pins -filter "direction == output"]

# parasitics
set lane_spef $::env(FLAT_LANE_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
if {$lane_spef ne "" && $slice_spef ne ""} {
  read_spef $slice_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
  set wires "extracted ($slice_spef, and $lane_spef in each lane), clocks propagated"
  set ::clock_tree_built 1
} elseif {$lane_spef eq "" && $slice_spef eq ""} {
  # Without parasitics the netlists are taken as placed ones, which have no clock tree to propagate through.
  set wires "none, ideal wires and ideal clocks"
  set ::clock_tree_built 0
} else {
  error "flat timing: parasitics for one level only"
}

# Port budgets count from the mean clock arrival at the slice's own registers, as in the slice's run, where the
# lanes are macros. The sign-off procedures that the SDC sources take their mean over those registers alone here.
proc top_registers_only {command code result operation} {
  if {![string match */signoff/sdc.tcl [lindex $command end]] || [info commands ::clock_arrival::every_sink] ne ""} {
    return
  }
  if {[info commands ::clock_arrival::sinks] eq ""} {
    error "flat timing: the sign-off SDC procedures have no ::clock_arrival::sinks to restrict"
  }
  rename ::clock_arrival::sinks ::clock_arrival::every_sink
  proc ::clock_arrival::sinks {clock} {
    dict map {corner pins} [::clock_arrival::every_sink $clock] {
      dict filter $pins script {pin latency} { expr {![string match u_lane*/* [get_full_name $pin]]} }
    }
  }
}
trace add execution source leave top_registers_only

# constraints of the mode
# The slice's SDC sees the lanes as macros, so the lane's own margin on its SRAMs' typical view is added here.
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

puts $out "parasitics $wires"

# Tie cells and unused outputs drive nets without wires to extract.
if {$lane_spef ne ""} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {![regexp {^\S+/\S+$} $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    puts $out "FAIL parasitics: [llength $missing] loaded nets without parasitics, first [lrange $missing 0 4]"
    incr failures
  } else {
    puts $out "PASS parasitics: every loaded net but the tie cells' has parasitics"
  }
}

# worst paths into and out of the lanes
foreach {delay check} {max setup min hold} {
  foreach {pins direction} [list $lane_inputs "into the lanes" $lane_outputs "out of the lanes"] {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts $out "FAIL $check $direction: no constrained path"
      incr failures
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e12}]
    if {$slack < 0} {
      incr failures
    }
    puts $out [format "%s %s %s: worst slack %.1f ps, %s to %s" [expr {$slack < 0 ? "FAIL" : "PASS"}] \
      $check $direction $slack [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}

# whole slice, for comparison with the levels' own runs
foreach {delay check} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts $out "$check over the flat slice: no constrained path"
    continue
  }
  puts $out [format "%s over the flat slice: worst slack %.1f ps, %s to %s" $check [expr {[$path slack] * 1e12}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $out

report_checks -through [concat $lane_inputs $lane_outputs] -path_delay max -format full_clock \
  -group_path_count 3 > $report.setup
report_checks -through [concat $lane_inputs $lane_outputs] -path_delay min -format full_clock \
  -group_path_count 3 > $report.hold

if {$failures} {
  puts "flat timing: $failures failures in $mode at $corner"
  exit 1
}
