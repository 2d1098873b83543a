# a routed gcd at both corners

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_RVT_${tag}_nldm_$release
  }
}
read_db $::env(PROBE_DB)
read_sdc $::env(PROBE_RESULTS)/5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
