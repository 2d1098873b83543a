# Base revision's routed database with both corners and the functional constraints

# The RVT SIMPLE cells have two FF releases. The flow and sign-off read the
# older one, so the first file of each family is taken.
define_corners slow fast
foreach {corner process lane_lib} [list slow SS $::env(SLICE_LANE_LIB) fast FF $::env(SLICE_LANE_LIB_FAST)] {
  foreach threshold {RVT LVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${threshold}_${process}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $lane_lib
}
read_db $::env(ECO_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The constraints follow the tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/slice_func.sdc
set_propagated_clock [all_clocks]
