# Last repair of the changed lane, in the router's own routed repair and then
# on sign-off's parasitics, as for the slice (tools/slice-route-eco.tcl).
#
# The aims sit just under release 1.2's sign-off figures (+30.5 ps setup at
# SS, +8.5 ps hold at FF), so that the lane's unchanged worst paths, which
# are at those figures already, are left alone and only paths that the
# change made worse are repaired. The routed repair reads release 1.2's lane
# at +24.9 and +6.6 ps on its own extraction, and with a hold margin of 8 ps
# it put 423 hold buffers on unchanged paths, so it mends misses alone here
# and the passes on sign-off's parasitics keep the aims.

set ::signoff_setup_margin 0
set ::signoff_hold_margin 8
set ::routed_hold_margin 0
set ::signoff_setup_aim 30
set ::project_root [file normalize [file join [file dirname [info script]] ..]]
set ::signoff_sdc $::project_root/constraints/lane_func.sdc
set ::signoff_repair_dir $::env(ECO_BUILD)
set ::signoff_route_args [list -or_seed 1 -droute_end_iter 64 -verbose 1 \
  -output_drc $::signoff_repair_dir/signoff_repair_drc.rpt]

# sign-off's extraction of the layout as it stands, read by DEF
proc signoff_parasitics {spef} {
  set def [file rootname $spef].def
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_LEFS=$::env(ADDITIONAL_LEFS) EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -threads 4 -exit $::project_root/flow/extract.tcl > [file rootname $spef].log 2>@1
}

proc signoff_constraints {spef} {
  signoff_parasitics $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::signoff_sdc
  set_propagated_clock [all_clocks]
}

signoff_constraints $::signoff_repair_dir/signoff_repair_start.spef
repair_routed_timing -rounds 3 -setup_margin $::signoff_setup_margin -hold_margin $::routed_hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

source $::project_root/flow/slice/signoff_repair.tcl
