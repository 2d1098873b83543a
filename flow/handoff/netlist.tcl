# Netlist of a routed database for the hand-off folder, without physical-only cells

read_db $::env(HANDOFF_DATABASE)

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    lappend physical $name
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(HANDOFF_NETLIST)
