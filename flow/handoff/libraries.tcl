# Cell Liberty of one corner, then the given macro views

proc handoff_read_corner {corner scene macro_libs} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
  set stamps {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  foreach threshold {RVT LVT SLVT} {
    dict for {family stamp} $stamps {
      read_liberty {*}$where $lib_dir/asap7sc7p5t_${family}_${threshold}_${corner}_nldm_$stamp
    }
  }
  foreach lib $macro_libs {
    read_liberty {*}$where $lib
  }
}
