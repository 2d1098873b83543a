# Timing repair behind the tree, at both corners

# The constraints are read again with the tree in place, so that port
# delays count from the registers' mean arrival and not from an ideal edge.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# port buffers
# The flow buffers the ports before the scan stitch, which then joins each
# chain's scan_in pin straight to its first flop and its last flop straight
# to scan_out. Every input that meets anything but a single buffer, and
# every output not driven by one, gets one here. Clock pins already drive
# their tree's root. The buffers are kept from later repair, which took the
# one on res_ready out again to gain time.
set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_full_name $port]
  }
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set_dont_touch [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4f_ASAP7_75t_R \
    -buffer_name port_buffer -net_name port_net]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set_dont_touch [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4f_ASAP7_75t_R \
    -buffer_name port_buffer -net_name port_net]
}

estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
