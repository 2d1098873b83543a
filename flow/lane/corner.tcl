# Liberty of one corner (SS, TT or FF) for the lane's cells and SRAMs

proc lane_read_corner {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set stamps {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  foreach vt {RVT LVT SLVT} {
    dict for {group stamp} $stamps {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp
    }
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeram7_128x64.lib
}
