# Sign-off's parasitics of a routed layout, read from its DEF as sign-off reads it

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach threshold {R L SL SRAM} {
  read_lef $lef_dir/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# via resistance
# The technology LEF gives the cut layers no resistance, and the extraction
# rules hold none either. The platform's wire script has the kit's values in
# kilohms a cut, for set_layer_rc, which needs a linked design and Liberty
# units, so they are read from it and set on the layers in ohms.
set wire_script [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach {line layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $wire_script]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  puts [format "via %s %.2f ohm" $layer [expr {$kilohms * 1000.0}]]
  incr vias
}
close $wire_script
if {$vias < 8} {
  error "extract: $vias via resistances found in the platform's wire script, 8 expected (V1 to V8)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
