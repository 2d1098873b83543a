# Worst paths, chosen endpoints and clock arrivals of one slice layout at one corner

set corner $::env(ANALYSIS_CORNER)
foreach threshold {RVT LVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${threshold}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(ANALYSIS_LANE_LIB)

# layout
# A routed layout comes as a DEF with sign-off's SPEF, a stage of the flow
# as its database with estimated wires.
if {[info exists ::env(ANALYSIS_DEF)]} {
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach threshold {R L SL SRAM} {
    read_lef $lef_dir/asap7sc7p5t_28_${threshold}_1x_220121a.lef
  }
  read_lef $::env(ANALYSIS_LANE_LEF)
  read_def $::env(ANALYSIS_DEF)
} else {
  read_db $::env(ANALYSIS_DATABASE)
}
source $::env(PLATFORM_DIR)/setRC.tcl

file mkdir $::env(ANALYSIS_OUT)
set parasitics $::env(ANALYSIS_PARASITICS)
proc analysis_parasitics {} {
  switch $::analysis_mode {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted {
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
      write_spef $::env(ANALYSIS_OUT)/stage.spef
      read_spef $::env(ANALYSIS_OUT)/stage.spef
    }
    spef { read_spef $::env(ANALYSIS_SPEF) }
  }
}
set analysis_mode $parasitics
if {$parasitics eq "global_routing"} {
  global_route -allow_congestion
}
analysis_parasitics

# constraints
# Before the tree the clocks are ideal and the port delays count from the
# ideal edge, as the placement repair saw them. From the tree on they count
# from the registers' mean arrival, as at sign-off.
set propagated [expr {$::env(ANALYSIS_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/slice_func.sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}
if {$parasitics in {placement global_routing}} {
  analysis_parasitics
}

set out $::env(ANALYSIS_OUT)
set count $::env(ANALYSIS_PATH_COUNT)

# worst paths
foreach side {max min} {
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format json > $out/worst_$side.json
  report_checks -path_delay $side -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out/worst_$side.txt
}

# chosen endpoints and startpoints
# Each endpoint's worst path, so that one endpoint can be followed from
# stage to stage and from one layout to the other.
if {[info exists ::env(ANALYSIS_ENDPOINTS)] && [file exists $::env(ANALYSIS_ENDPOINTS)]} {
  set channel [open $::env(ANALYSIS_ENDPOINTS)]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  set pins {}
  set missing {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin]} {
      lappend pins {*}$pin
    } else {
      lappend missing $name
    }
  }
  set channel [open $out/missing_endpoints.txt w]
  puts $channel [join $missing "\n"]
  close $channel
  foreach side {max min} {
    report_checks -path_delay $side -to $pins -group_path_count [expr {10 * [llength $pins]}] \
      -endpoint_path_count 1 -format json > $out/endpoints_$side.json
  }
}
foreach side {max min} {
  report_checks -path_delay $side -from [get_ports $::env(ANALYSIS_STARTS)] -group_path_count 50 \
    -endpoint_path_count 1 -format json > $out/starts_$side.json
  report_checks -path_delay $side -from [get_ports $::env(ANALYSIS_STARTS)] -group_path_count 2 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/starts_$side.txt
}

# clock arrivals
source $::env(PROJECT_ROOT)/flow/slice/clock_regions.tcl
set block [ord::get_db_block]
set region_edges [clock_region_edges $block]

# The clock gate behind a register's clock pin or "free", and the cell that
# drives the pin.
proc branch_of {iterm} {
  set net [$iterm getNet]
  set leaf ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {$leaf eq ""} {
      set leaf [$inst getName]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list [$inst getName] $leaf]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  list free $leaf
}

set channel [open $out/clock_arrivals.tsv w]
puts $channel [join {clock pin master x y region branch leaf late_rise early_rise} "\t"]
foreach clock {clk_core clk_ing} {
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set master [[$inst getMaster] getName]
    if {$master eq "tpmi_lane"} {
      set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    }
    lassign [branch_of $iterm] branch leaf
    puts $channel [join [list $clock [get_full_name $pin] $master [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [clock_region $region_edges $x] $branch $leaf \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] "\t"]
  }
}
close $channel

# summary
set reference [lindex [at_mean_arrival clk_core] 3]
set reference [expr {$reference eq "" ? "none" : [get_full_name $reference]}]
set channel [open $out/summary.tsv w]
foreach {name value} [list \
  corner $corner \
  parasitics $parasitics \
  clocks $::env(ANALYSIS_CLOCKS) \
  setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}] \
  hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}] \
  setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  hold_tns [expr {1e12 * [sta::total_negative_slack_cmd min]}] \
  clk_core_mean [mean_clock_arrival clk_core] \
  clk_core_reference $reference \
  clk_ing_mean [mean_clock_arrival clk_ing] \
  instances [llength [$block getInsts]] \
  hold_buffers [llength [lmap inst [$block getInsts] {expr {[string match hold* [$inst getName]] ? 1 : [continue]}}]] \
  region_edges [join [lmap edge $region_edges {expr {$edge / 1000.0}}] ,] \
  ] {
  puts $channel "$name\t$value"
}
close $channel
