# Setup repair at placement, slow corner, before the clock tree

# The detailed placement step reads no barred cells, so repair would take delay cells and x4 scan flops.
set_dont_use $::env(DONT_USE_CELLS)

# Setup repair sees scan_en as a constant and took buffers out of its tree, leaving nets of 44 SE pins.
set block [ord::get_db_block]
set enable_tree {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend enable_tree $inst
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
foreach inst $enable_tree { $inst setDoNotTouch 1 }

repair_timing -setup -repair_tns 100
foreach inst $enable_tree { $inst setDoNotTouch 0 }
detailed_placement
check_placement
estimate_parasitics -placement

# Cells added by repair join the supplies.
global_connect
