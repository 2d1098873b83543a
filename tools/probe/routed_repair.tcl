# What repair_routed_timing times on, and whether read_spef afterwards reaches every net

source $::env(PROBE_HOME)/load.tcl
source $::env(PROBE_HOME)/probe.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set out $::env(PROBE_OUT)
set routed [spef_caps $out/routed.spef]

# the same layout on each source of parasitics
report_worst_slack -max
probe_state "routed, no parasitics"
extract_parasitics -for_timing -ext_model_file $rules
probe_state "routed, router's extraction"
set default_engine [timer_caps slow]
extract_parasitics -for_timing -engine metal -ext_model_file $rules
compare_caps "router's metal engine against its default" slow $default_engine
compare_caps "router's extraction against OpenRCX" slow $routed
read_spef $out/routed.spef
probe_state "routed, OpenRCX SPEF"
compare_caps "OpenRCX SPEF read over the router's extraction" slow $routed

# A SPEF with four times the capacitance is read just before the repair.
# If the repair timed its first round on it, the first slack would show it.
scale_spef $out/routed.spef $out/routed_x4.spef 4
read_spef $out/routed_x4.spef
probe_state "routed, SPEF x4"
set scaled [spef_caps $out/routed_x4.spef]

# routed repair as the slice runs it
set start [clock milliseconds]
repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin 12 -extract_args [list -ext_model_file $rules]
puts [format "PROBE repair_routed_timing: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
probe_state "after routed repair"
compare_caps "after routed repair against SPEF x4" slow $scaled
set after_repair [timer_caps slow]

# the router's exact extraction of the repaired layout
extract_parasitics -for_timing -exact -ext_model_file $rules
compare_caps "router's exact extraction against the repair's own" slow $after_repair

write_db $out/repaired.odb
write_def $out/repaired.def
set repaired [signoff_spef $out/repaired.def $out/repaired.spef]
compare_caps "router's extraction against OpenRCX, repaired" slow $repaired

# OpenRCX SPEF for each corner
read_spef -corner slow $out/repaired.spef
compare_caps "read_spef -corner slow" slow $repaired
compare_caps "read_spef -corner slow" fast $repaired
read_spef -corner fast $out/repaired.spef
compare_caps "read_spef -corner fast" fast $repaired
probe_state "repaired, OpenRCX SPEF at both corners"
report_net -corner slow -digits 4 _006_

# A harder aim, so that the repair makes several rounds
read_spef $out/routed_x4.spef
set start [clock milliseconds]
repair_routed_timing -rounds 3 -setup_margin 20 -hold_margin 50 -all_gains -extract_args [list -ext_model_file $rules]
puts [format "PROBE repair_routed_timing, harder aim: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
