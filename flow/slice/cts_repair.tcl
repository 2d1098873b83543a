# Timing repair behind the tree, at both corners

# The constraints are read again with the tree in place, so that port
# delays count from the registers' mean arrival and not from an ideal edge.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# slow tree cells
# The tree builder left a few weak cells in the tree, each driving one
# long wire: a BUFx2 with a 110 ps edge at SS ahead of a leaf put the port
# register u_status.stat_lane_busy[0] 58 ps after the port registers' mean
# arrival, where sign-off allows 50. Every tree cell whose output edge is
# slower than 70 ps at the slow corner takes the next size of its kind.
estimate_parasitics -placement
set stronger_cell {
  BUFx2 BUFx4f BUFx3 BUFx4f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx8
  BUFx8 BUFx10 BUFx10 BUFx12f BUFx12 BUFx16f BUFx12f BUFx16f
  INVx1 INVx2 INVx2 INVx3 INVx3 INVx5 INVx4 INVx5 INVx5 INVx8 INVx6 INVx8 INVx8 INVx11
}
set upsized 0
foreach cell [get_cells clkbuf_*] {
  set master [get_property $cell ref_name]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind flavour]} continue
  if {![dict exists $stronger_cell $kind]} continue
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[get_property $output slew_max] <= 70.0} continue
  replace_cell $cell [dict get $stronger_cell $kind]_$flavour
  incr upsized
}
puts "slow tree cells upsized: $upsized"

source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement
estimate_parasitics -placement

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

# tree cells kept from repair
# The repair sizes every cell for slack and area, and its threshold swaps of
# tree cells moved whole regions by up to 30 ps after the balance. Every
# buffer, inverter and gate of the trees stays as it is from here on.
set tree_cells {}
set nets [lmap name $clock_ports {[$block findBTerm $name] getNet}]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
      lappend tree_cells [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}
set_dont_touch [get_cells $tree_cells]
puts "tree cells kept from repair: [llength $tree_cells]"

estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
