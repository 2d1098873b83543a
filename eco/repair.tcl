# Ceded strip: timing repair on extracted wires, then fill

source $::env(PROJECT_ROOT)/eco/load.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(PROJECT_ROOT)/flow/slice/route_capacity.tcl

# the base revision's last repair, with its margins
source $::env(ECO_ROUTED_REPAIR)
write_db $::env(ECO_BUILD)/4_repair.odb

# fill
# The platform's fillers and decaps of each threshold, as the flow's fill
# step places them.
set fillers {}
foreach threshold {R L SL} {
  foreach pattern {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${pattern}_ASAP7_75t_$threshold
  }
}
filler_placement $fillers
global_connect
check_placement
write_db $::env(ECO_FILL_DATABASE)
