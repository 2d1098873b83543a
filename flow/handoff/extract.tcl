# Netlist and extracted parasitics of a routed database, for the hand-off folder

read_db $::env(HANDOFF_DATABASE)

# netlist without physical-only cells
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    lappend physical $name
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(HANDOFF_NETLIST)

# The database already holds the kit's via resistances, and the extraction
# takes the metal from its rules. The platform's wire script is left out,
# because without Liberty units loaded it sets the vias a thousandfold too low.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
