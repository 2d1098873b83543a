# Setup repair at placement, slow corner, before the clock tree

# The detailed placement step reads no barred cells, so repair would take delay cells and x4 scan flops.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement

# Cells added by repair join the supplies.
global_connect
