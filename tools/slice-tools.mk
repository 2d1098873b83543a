# Tools of the slice flow: gatesyn for synthesis, laypnr as the OpenROAD of
# OpenROAD-flow-scripts and for the slice's own scripts.

SLICE_SYNTH_TOOL := gatesyn
SLICE_PNR_TOOL := /usr/local/bin/laypnr
# The tree builder's leaves aim at 45 ps at SS, which keeps the clock pins
# under sign-off's 60 ps at TT. Left to the libraries' pace, 21 pins of a
# tap's gated branch came out at 61 ps. flow/slice/clock_tree.tcl builds the
# region and gated trees with these arguments (SLICE_TREE_ARGS) ahead of the
# stage's own tree step, which laypnr's -keep_tree then leaves as it is.
SLICE_TREE_ARGS := -sink_clustering_enable -repair_clock_nets -max_slew 45
SLICE_CTS_ARGS := -keep_tree
# The last repair on extracted wires runs at the end of detailed routing.
SLICE_ROUTE_ECO := $(CURDIR)/tools/slice-route-eco.tcl
SLICE_ORFS_TOOLS := OPENROAD_EXE=$(SLICE_PNR_TOOL) CTS_ARGS='$(SLICE_CTS_ARGS)' SLICE_TREE_ARGS='$(SLICE_TREE_ARGS)' \
  POST_DETAIL_ROUTE_TCL=$(SLICE_ROUTE_ECO)

# synthesis of the top, lanes as their Liberty cells
define slice_synthesize
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLICE_THREADS=$(SLICE_THREADS) \
	SLICE_LANE_LIB=$(SLICE_LANE_LIB) SLICE_LANE_LEF=$(SLICE_LANE_LEF) \
	SLICE_RTL="$(SLICE_RTL)" SLICE_SDC=$(1) SLICE_SYNTH_DIR=$(2) \
	$(SLICE_SYNTH_TOOL) tools/slice-synth.tcl > $(2)/synth.log 2>&1
endef

# a Tcl script of the slice flow, in one session with pinned threads
define slice_pnr_script
	$(SLICE_PNR_TOOL) -no_init -threads $(SLICE_THREADS) -exit $(1)
endef
