# Liberty of the slow and the fast corner, as the flow's repairs see them

define_corners slow fast
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set stamps {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach {corner process} {slow SS fast FF} {
  foreach threshold {RVT LVT SLVT} {
    dict for {group stamp} $stamps {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${threshold}_${process}_nldm_$stamp
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
}
