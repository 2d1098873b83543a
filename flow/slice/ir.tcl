# Static IR drop of the slice grid at the floorplan, fed by the bump array

source [file join [file dirname [info script]] outline.tcl]

# typical corner, as the sign-off power corner
foreach threshold {RVT LVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${threshold}_TT_nldm_*.lib*]
  }
}
read_liberty $::env(SLICE_LANE_LIB_TYPICAL)
read_db $::env(SLICE_DATABASE)
read_sdc $::env(PROJECT_ROOT)/constraints/slice_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set lane_master [[ord::get_db] findMaster tpmi_lane]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set outline [slice_outline [expr {[$lane_master getWidth] / double($units)}] \
  [expr {[$lane_master getHeight] / double($units)}]]

# M8 and M9 have no resistance in the platform's values; these are the
# sign-off command's.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# rough placement of the top's cells
# The floorplan has no cells in place yet. A quick spread puts their
# current near where it will be drawn.
global_placement -density 0.5
detailed_placement

# power of the top's cells
set_power_activity -global -activity 0.2
set top_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    incr top_cells
  }
}
set top_power [lindex [sta::design_power [sta::cmd_scene]] 3]
set cell_power [expr {$top_power / $top_cells}]

# clock gates
# The switching power of a gated clock net lands on its gate here, but the
# clock tree will draw it from buffers among the gated flops. It is moved
# onto those flops in equal shares, so that no single gate stands out as a
# hot spot that the layout will not have.
set scene [sta::cmd_scene]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lassign [sta::instance_power $gate $scene] internal switching leakage
  set sinks [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]] -filter "direction == input"]]
  if {![llength $sinks]} continue
  set_pdnsim_inst_power -inst [get_full_name $gate] -power [expr {$internal + $leakage}]
  set share [expr {$switching / [llength $sinks]}]
  foreach sink $sinks {
    set_pdnsim_inst_power -inst [get_full_name $sink] -power [expr {[lindex [sta::instance_power $sink $scene] 3] + $share}]
  }
}

# power of a lane
# The lane is a block with no power in its view. It gets its five SRAMs at
# the specification's figures (four 256x64 at 4 mW, one 128x64 at 2 mW)
# and its 28,000 cells at the mean power of a top cell.
set lane_cells 28000
set lane_power [expr {4 * 4e-3 + 2e-3 + $lane_cells * $cell_power}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "tpmi_lane"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $lane_power
  }
}

# bump array
# The sources are the bump points that bumps.tcl derived from this
# floorplan, the same points as the sign-off configuration's.
set supply 0.7
set source_count [dict create]
foreach net_name {VDD VSS} {
  set stream [open $::env(SLICE_REPORTS)/ir_$net_name.sources]
  dict set source_count $net_name [llength [split [string trim [read $stream]] \n]]
  close $stream
}
set stream [open $::env(SLICE_REPORTS)/bumps.txt]
set bump_count [llength [split [string trim [read $stream]] \n]]
close $stream

# analysis
# The slice's share of the drop is its locked limit.
set stream [open $::env(PROJECT_ROOT)/signoff/slice.limits.toml]
if {![regexp {\nir_drop_pct\s*=\s*([0-9.]+)} [read $stream] -> limit]} {
  error "no ir_drop_pct in signoff/slice.limits.toml"
}
close $stream
set over {}
set report [open $::env(SLICE_REPORTS)/ir.txt w]
puts $report [format "top cells %d, %.2f uW each at activity 0.2; lane %.2f mW; total %.1f mW" \
  $top_cells [expr {$cell_power * 1e6}] [expr {$lane_power * 1e3}] [expr {($top_power + 8 * $lane_power) * 1e3}]]
puts $report [format "%d bumps %.0f um apart, pads %.0f um, %d VDD and %d VSS source points" $bump_count \
  [dict get $outline bump_pitch] [dict get $outline pad_size] [dict get $source_count VDD] [dict get $source_count VSS]]
foreach net_name {VDD VSS} {
  set voltage_file $::env(SLICE_REPORTS)/ir_$net_name.voltage.csv
  analyze_power_grid -net $net_name -vsrc $::env(SLICE_REPORTS)/ir_$net_name.sources -voltage_file $voltage_file
  set worst 0.0
  set stream [open $voltage_file]
  gets $stream
  while {[gets $stream line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_line $line
    }
  }
  close $stream
  puts $report [format "%s worst drop %.2f mV, %.2f%% of %.2f V, %.2f%% of 0.63 V (%s)" $net_name [expr {$worst * 1e3}] \
    [expr {100 * $worst / $supply}] $supply [expr {100 * $worst / 0.63}] $worst_line]
  if {100 * $worst / $supply > $limit} {
    lappend over $net_name
  }
}
puts $report [expr {[llength $over] ? "FAIL drop over $limit% on $over" : "PASS drop within $limit% on VDD and VSS"}]
close $report
if {[llength $over]} {
  exit 1
}
