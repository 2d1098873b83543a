# Tools of the slice flow: gatesyn for synthesis, laypnr as the OpenROAD of
# OpenROAD-flow-scripts and for the slice's own scripts.

SLICE_SYNTH_TOOL := gatesyn
SLICE_PNR_TOOL := /usr/local/bin/laypnr
SLICE_ORFS_TOOLS := OPENROAD_EXE=$(SLICE_PNR_TOOL)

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
