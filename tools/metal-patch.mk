# Command lines of the metal-only change's netlist steps (tools/README.rst)

# synthesis of a changed lane, the lane's own: $(call metal_synthesize_lane,OUT_DIR,RTL_FILES)
metal_synthesize_lane = $(call synthesize_lane,$(1),$(LANE_SDC),$(2))

# synthesis of a changed top, the slice's own, lanes as their Liberty cells: $(call metal_synthesize_slice,OUT_DIR,RTL_FILES)
metal_synthesize_slice = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLICE_THREADS=$(TOOL_THREADS) \
  SLICE_LANE_LIB=$(abspath $(SLICE_LANE_LIB)) SLICE_LANE_LEF=$(abspath $(SLICE_LANE_LEF)) \
  SLICE_RTL="$(2)" SLICE_SDC=constraints/slice_func.sdc SLICE_SYNTH_DIR=$(abspath $(1)) $(SYNTH_EXE) tools/slice-synth.tcl

# netlist of a routed database, without physical cells: $(call metal_write_netlist,DATABASE,NETLIST)
metal_write_netlist = SCAN_DATABASE=$(abspath $(1)) SCAN_NETLIST=$(abspath $(2)) \
  $(PNR_EXE) -no_init -threads $(TOOL_THREADS) -exit scripts/write_netlist.tcl

# reference of the changed RTL for the equivalence checker: $(call metal_reference,TOP,LIBS,OUT_FILE,RTL_FILES)
metal_reference = $(SYNTH_EXE) ref --top $(1) --threads $(TOOL_THREADS) $(foreach lib,$(2),--lib $(lib)) \
  --remove-port scan_out --findings $(3).findings -o $(3) $(4)

# Equivalence jobs: the patched netlist against the changed synthesized netlist, and that netlist
# against the RTL, guided by its synthesis's stages. The lane's second job is its own check's.
METAL_NETLIST_JOB_lane := tools/metal_lane_netlists.yaml
METAL_NETLIST_JOB_slice := tools/metal_slice_netlists.yaml
METAL_EQUIVALENCE_JOB_lane := tools/lane_equivalence.yaml
METAL_EQUIVALENCE_JOB_slice := tools/metal_slice_equivalence.yaml

# the checker's verdict line, from the log that the jobs name: $(call metal_equivalence_verdict,WORK_DIR)
metal_equivalence_verdict = grep -h 'Verdict' $(1)/eqcheck.log | cut -c1-200

# The patch's logic in the spare cells' functions, by Yosys and its ABC: $(call metal_map,LOGIC,MAPPED)
metal_map = METAL_LOGIC=$(1) METAL_MAPPED=$(2) yosys -q -l $(2).log -c tools/metal_map.tcl

# SAT solver of the sweep, DIMACS on its input. A proof that runs past 60 s counts as not proved.
METAL_SAT := z3 -dimacs -in -T:60
