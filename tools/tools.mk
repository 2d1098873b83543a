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

# The lane's clock tree, in laypnr's own options. Without -max_skew its tree builder spends skew on timing.
# A slew aim of 50 ps at SS keeps the clock pins under sign-off's 60 ps at TT.
LANE_TREE_VARS = "CTS_ARGS=-root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_skew 25 -max_slew 50"

# equivalence: $(call check_equivalence,JOB_FILE,WORK_DIR)
check_equivalence = cd $(2) && $(EQUIV_EXE) --config $(notdir $(1))
