# Slice top tpmi_slice, eight tpmi_lane macros, ASAP7

SLICE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(SLICE_HOME)/../..)

export DESIGN_NAME = tpmi_slice
export DESIGN_NICKNAME = slice
export PLATFORM = asap7
export FLOW_VARIANT = $(SLICE_REVISION)

# synthesis
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/slice_func.sdc
export SLICE_SCAN_FREE = 1
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(SLICE_LANE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LANE_LIB)

# floorplan
export DIE_AREA := $(shell tclsh $(SLICE_HOME)/outline.tcl $(SLICE_LANE_LEF) $(SLICE_REVISION) die)
SLICE_CORE_SPARE_ROWS ?= 1
export CORE_AREA := $(shell tclsh $(SLICE_HOME)/outline.tcl $(SLICE_LANE_LEF) $(SLICE_REVISION) core $(SLICE_CORE_SPARE_ROWS))
export FOOTPRINT_TCL = $(SLICE_HOME)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SLICE_HOME)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_HOME)/lanes.tcl
export POST_MACRO_PLACE_TCL = $(SLICE_HOME)/regions.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(SLICE_HOME)/pdn.tcl
export POST_PDN_TCL = $(SLICE_HOME)/grid_edges.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(SLICE_HOME)/global_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(SLICE_HOME)/place_repair.tcl
export PLACE_DENSITY = 0.30
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export NUM_CORES = $(SLICE_THREADS)
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1

# clock tree
# The tree is built on the repaired placement by the hook ahead of the
# stage: trunk and spine placed by script, region and gated trees by the
# tree builder, then balanced. The stage's own tree step keeps that tree.
# Timing repair waits for the hook behind, which reads the constraints
# again so that port delays count from the tree's mean arrival.
export PRE_CTS_TCL = $(SLICE_HOME)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_HOME)/cts_repair.tcl
export SLICE_SDC = $(PROJECT_ROOT)/constraints/slice_func.sdc
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Both corners from the tree on, so that hold is repaired at FF while setup
# is kept at SS. Earlier stages stay on the slow corner alone.
ifeq ($(SLICE_CORNERS),1)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LANE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LANE_LIB_FAST)
endif

# routing
# Hold is repaired behind the tree and on extracted wires, not at global
# route, whose estimates put the clock 100 ps late at SS.
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_HOME)/route_capacity.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SLICE_HOME)/route_repair.tcl

# finish
export PRE_FINAL_REPORT_TCL = $(SLICE_HOME)/final_layers.tcl
export ADDITIONAL_GDS = $(SLICE_LANE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
