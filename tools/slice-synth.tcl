# Synthesis of the slice top with gatesyn; the lanes stay instances of their Liberty cell.
# Run as: gatesyn tools/slice-synth.tcl, with the SLICE_* variables of tools/slice-tools.mk.

set_thread_count $::env(SLICE_THREADS)

# slow corner, three thresholds, lane views last
set cell_libraries {}
foreach threshold {RVT LVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    lappend cell_libraries {*}[glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${threshold}_SS_nldm_*.lib*]
  }
}
read_liberty {*}$cell_libraries
read_liberty $::env(SLICE_LANE_LIB)
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $::env(SLICE_LANE_LEF)

# The kit's small xp cells crowd the pins, plain flops have no scan twin
# (DFFHQx4), and scan flops and clock gates come only from the RTL and the
# scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG*}

# design rules
# Registers keep their names and values so that the register-level checks
# pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The reset block stays whole, so that its scan bypass muxes remain cells
# at its border. Case analysis on scan_mode then stops the reset pins at
# those muxes in functional timing, where merged logic would let the pins
# reach every reset flop.
set_keep_hierarchy tpmi_top_reset

# Each lane's order record and the results queue stay whole, so that their
# cells keep their module's name and the placement regions take them: the
# records' beside their lanes, the queue's over the last lane, all below the
# band that the ceded revision gives up.
set_keep_hierarchy tpmi_top_result_order
set_keep_hierarchy tpmi_top_results_queue

read_rtl -top tpmi_slice {*}$::env(SLICE_RTL)
read_sdc -read_dir /opt/signoff $::env(SLICE_SDC)

synthesize -stages $::env(SLICE_SYNTH_DIR)/stages

report_results
report_cell_usage > $::env(SLICE_SYNTH_DIR)/cells.txt
report_estimate -path_count 4 > $::env(SLICE_SYNTH_DIR)/estimate.txt
report_checks -path_count 20 > $::env(SLICE_SYNTH_DIR)/paths.txt
write_netlist -flat $::env(SLICE_SYNTH_DIR)/tpmi_slice.v
