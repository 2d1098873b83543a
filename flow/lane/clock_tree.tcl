# Before the clock tree: clock wire values and the SRAM clock pins

# The platform's clock wire estimate is 51 ohm/um, and the tree's long wires run on M5 at 19.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the flops.
# Their clock pins come off the clock net here, and post_tree.tcl hangs them on the register tree.
set ::lane_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::lane_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::lane_sram_clocks]"
