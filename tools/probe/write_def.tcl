read_db $::env(PROBE_RESULTS)/5_2_route.odb
write_def $::env(PROBE_OUT)/routed.def
