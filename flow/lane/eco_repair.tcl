# Repair of the changed lane on extracted wires, then fill: ECO_DATABASE, ECO_ROUTED_REPAIR and ECO_FILL_DATABASE

source [file join [file dirname [info script]] eco_corners.tcl]
read_db $::env(ECO_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# The routed repair, then up to three passes on sign-off's parasitics. Every
# cell of release 1.2's lane is kept as it is (dont_touch), so that the
# repairs work on the change alone.
set new_cells [dict create]
set names [open $::env(ECO_NEW_CELLS)]
foreach name [split [string trim [read $names]] \n] {
  dict set new_cells $name 1
}
close $names
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $new_cells [$inst getName]] && ![string match {FILLER*} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
source $::env(ECO_ROUTED_REPAIR)
foreach inst $kept {
  if {![catch {$inst getName}]} {
    $inst setDoNotTouch 0
  }
}

# fill, as the flow's fill step places it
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
