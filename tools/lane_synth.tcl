# Lane synthesis: gatesyn tools/lane_synth.tcl OUT_DIR SDC RTL_FILE...
lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 4

# slow corner, RVT first, macros last
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# The platform bars its smallest cells (xp) to ease congestion, but the lane's routing uses a fifth
# of its tracks. Without them there is no AOI or OAI gate of three terms, so the mapper built AO and
# OA gates with inverters, 2,400 of them behind flop outputs. Only the delay cells stay barred, and
# DFFHQx4, which has no scan twin. The layout's repairs keep the platform's list.
set_dont_use {*x1p*_ASAP7* HB*xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* ICGx*DC*}

# Registers keep their names and polarity, so that sign-off and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top tpmi_lane {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
write_netlist $out_dir/tpmi_lane.v
