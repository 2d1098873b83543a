# Setup repair at placement, slow corner, before the clock tree

# The detailed placement step reads no barred cells, so repair would take delay cells and x4 scan flops.
set_dont_use $::env(DONT_USE_CELLS)

# Setup repair sees scan_en as a constant and took buffers out of its tree, leaving nets of 44 SE pins.
source [file join [file dirname [info script]] scan_enable.tcl]
set enable_tree [scan_enable_buffers [ord::get_db_block]]
foreach inst $enable_tree { $inst setDoNotTouch 1 }

repair_timing -setup -repair_tns 100
foreach inst $enable_tree { $inst setDoNotTouch 0 }
detailed_placement
check_placement
estimate_parasitics -placement

# Cells added by repair join the supplies.
global_connect
