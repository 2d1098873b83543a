# Last repair of the routed slice, as the end of the detailed routing stage.
#
# laypnr's routed repair times its own extraction at both corners, repairs
# what misses its margin, routes the changed nets again and undoes a round
# that makes things worse. It extracts again with its own engine after every
# round, so a SPEF read ahead of it does not count. Its extraction reads
# about 14% more capacitance than sign-off's, so sign-off's extraction, by
# OpenROAD's extractor, checks the result, and flow/slice/signoff_repair.tcl
# mends what misses the margins there.
#
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when they are read. The stage's constraints
# chose it on the tree's estimated wires, so they are read again on
# sign-off's parasitics first.

set ::signoff_setup_margin 5
set ::signoff_hold_margin 12
set ::signoff_hold_target 10
set ::signoff_setup_aim 40
set ::project_root [file normalize [file join [file dirname [info script]] ..]]
set ::signoff_sdc $::project_root/constraints/slice_func.sdc
set ::signoff_repair_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : $::env(ECO_BUILD)}]
set ::signoff_route_args [list -or_seed 1 -droute_end_iter 64 -verbose 1 \
  -output_drc $::signoff_repair_dir/signoff_repair_drc.rpt]

# sign-off's extraction of the layout as it stands, read by DEF
proc signoff_parasitics {spef} {
  set def [file rootname $spef].def
  write_def $def
  set lefs [expr {[info exists ::env(SLICE_LANE_LEF)] ? $::env(SLICE_LANE_LEF) : $::env(ADDITIONAL_LEFS)}]
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  exec env EXTRACT_DEF=$def EXTRACT_LEFS=$lefs EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -threads $threads -exit $::project_root/flow/extract.tcl > [file rootname $spef].log 2>@1
}

proc signoff_constraints {spef} {
  signoff_parasitics $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::signoff_sdc
  set_propagated_clock [all_clocks]
}

signoff_constraints $::signoff_repair_dir/signoff_repair_start.spef
repair_routed_timing -rounds 3 -setup_margin $::signoff_setup_margin -hold_margin $::signoff_hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

source $::project_root/flow/slice/signoff_repair.tcl
