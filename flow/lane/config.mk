# Lane settings for OpenROAD-flow-scripts, by stage. The Makefile gives LANE_NETLIST and LANE_WORK.

export DESIGN_NAME = tpmi_lane
export DESIGN_NICKNAME = lane
export PLATFORM = asap7
export WORK_HOME = $(LANE_WORK)

LANE_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT := $(abspath $(LANE_DIR)/../..)

# netlist and constraints
export SYNTH_NETLIST_FILES = $(LANE_NETLIST)
export VERILOG_FILES = $(LANE_NETLIST)
export SDC_FILE = $(PROJECT)/constraints/lane_func.sdc

# libraries: slow corner, RVT first for flops and clock buffers
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# outline, derived in the lane floorplan document
export DIE_AREA = 0 0 86.94 173.88
export CORE_AREA = 1.08 2.16 85.86 171.72

# floorplan hooks
export FOOTPRINT_TCL = $(PROJECT)/flow/lane/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/lane/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/lane/macros.tcl
export PDN_TCL = $(PROJECT)/flow/lane/pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# routing stops at M6, where the supply pins are
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/lane/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/lane/repair.tcl
export SKIP_REPORT_METRICS = 1

# From the clock tree on, repairs see the slow and the fast corner and keep margins. The stages up to
# placement take none of this, so that their databases stay as the placement record has them.
ifneq ($(filter do-cts do-4_% do-5_% do-6_%,$(MAKECMDGOALS)),)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 12
endif

# clock tree
# The flow's own SDC variable is gone by the clock tree step, so the hook reads the constraints under this name.
export LANE_FLOW_SDC = $(PROJECT)/constraints/lane_func.sdc
export LANE_SHIFT_SDC = $(PROJECT)/constraints/lane_shift.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT)/flow/lane/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT)/flow/lane/post_tree.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/lane/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT)/flow/lane/detail_route.tcl
