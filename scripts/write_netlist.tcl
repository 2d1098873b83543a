# Netlist of a placed or routed database, without its physical-only cells
read_db $::env(SCAN_DATABASE)

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(SCAN_NETLIST)
