# Static IR drop of a routed slice by the floorplan's drop script, with the cells where they stand

# The floorplan script spreads the cells before it reads their power. A
# routed database has them in place, so both placement steps are skipped.
proc global_placement {args} {}
proc detailed_placement {args} {}

source $::env(PROJECT_ROOT)/flow/slice/ir.tcl
