# Setup repair at placement, slow corner, before the clock tree

repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement

# Cells added by repair join the supplies.
global_connect
