# The four tools of the flow, and their command lines. tools/README.rst gives versions and steps.

TOOL_THREADS := 4

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck

# synthesis: $(call synthesize_lane,OUT_DIR,SDC,RTL_FILES)
synthesize_lane = $(SYNTH_EXE) tools/lane_synth.tcl $(1) $(2) $(3)

# reference for the equivalence checker: $(call reference_lane,OUT_FILE,RTL_FILES)
reference_lane = $(SYNTH_EXE) ref --top tpmi_lane --threads $(TOOL_THREADS) \
  $(foreach lib,$(LANE_REF_LIBS),--lib $(lib)) --remove-port scan_out --findings $(1).findings -o $(1) $(2)

# layout scripts, and the make flow with the router as its OpenROAD
run_layout_script = $(PNR_EXE) -threads $(TOOL_THREADS) -exit $(1)
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS)

# equivalence: $(call check_equivalence,JOB_FILE,WORK_DIR)
check_equivalence = cd $(2) && $(EQUIV_EXE) --config $(notdir $(1))
