# Routed repair and parasitics, on gcd at asap7: laypnr for the layout, OpenROAD's extractor for the SPEF

PROBE_HOME := $(CURDIR)/tools/probe
PROBE_BUILD := $(CURDIR)/build/probe
PROBE_WORK := $(PROBE_BUILD)/orfs
PROBE_RESULTS := $(PROBE_WORK)/results/asap7/probe_gcd/base
PROBE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PROBE_SLOW_LIBS := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PROBE_LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib.gz)) \
  $(PROBE_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
PROBE_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROBE_RESULTS=$(PROBE_RESULTS) PROBE_OUT=$(PROBE_BUILD)
PROBE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROBE_HOME)/config.mk \
  PROBE_HOME=$(PROBE_HOME) PROBE_WORK=$(PROBE_WORK) PROBE_NETLIST=$(PROBE_BUILD)/synth/gcd.v $(FLOW_TOOL_VARS)
PROBE_PNR = $(PROBE_ENV) $(PNR_EXE) -no_init -threads $(TOOL_THREADS) -exit
PROBE_RCX = $(PROBE_ENV) openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit $(CURDIR)/flow/extract.tcl

# OpenROAD's extraction of a DEF: $(call probe_extract,DEF,SPEF,LOG)
probe_extract = EXTRACT_DEF=$(1) EXTRACT_LEFS= EXTRACT_SPEF=$(2) $(PROBE_RCX) > $(3) 2>&1

.PHONY: probe-routed-repair probe-layout
probe-layout:
	rm -rf $(PROBE_BUILD)
	mkdir -p $(PROBE_BUILD)/synth $(PROBE_RESULTS)
	$(SYNTH_EXE) --top gcd $(foreach lib,$(PROBE_SLOW_LIBS),--lib $(lib)) --threads $(TOOL_THREADS) \
	  --sdc $(PROBE_HOME)/gcd.sdc --same-polarity -o $(PROBE_BUILD)/synth/gcd.v \
	  $(FLOW_HOME)/designs/src/gcd/gcd.v > $(PROBE_BUILD)/synth/synth.log 2>&1
	cp $(PROBE_BUILD)/synth/gcd.v $(PROBE_RESULTS)/1_2_yosys.v
	cp $(PROBE_HOME)/gcd.sdc $(PROBE_RESULTS)/1_2_yosys.sdc
	$(PROBE_FLOW) do-1_synth do-floorplan do-place do-cts do-grt do-5_2_route > $(PROBE_BUILD)/flow.log 2>&1 \
	  || { tail -20 $(PROBE_BUILD)/flow.log; exit 1; }
	$(PROBE_PNR) $(PROBE_HOME)/write_def.tcl > $(PROBE_BUILD)/write_def.log 2>&1
	$(call probe_extract,$(PROBE_BUILD)/routed.def,$(PROBE_BUILD)/routed.spef,$(PROBE_BUILD)/routed_rcx.log)

# The second pass asks for 50 ps of hold at FF, where the routed repair left
# about 37 ps, so that it inserts buffers on a routed layout.
PROBE_HOLD_MARGIN := 50
PROBE_SCRIPT_ENV = PROBE_HOME=$(PROBE_HOME) PROBE_EXTRACT=$(CURDIR)/flow/extract.tcl PROBE_HOLD_MARGIN=$(PROBE_HOLD_MARGIN)

probe-routed-repair: probe-layout
	$(PROBE_SCRIPT_ENV) PROBE_DB=$(PROBE_RESULTS)/5_2_route.odb $(PROBE_PNR) $(PROBE_HOME)/routed_repair.tcl \
	  > $(PROBE_BUILD)/routed_repair.log 2>&1 || { tail -20 $(PROBE_BUILD)/routed_repair.log; exit 1; }
	$(PROBE_SCRIPT_ENV) PROBE_DB=$(PROBE_BUILD)/repaired.odb $(PROBE_PNR) $(PROBE_HOME)/second_pass.tcl \
	  > $(PROBE_BUILD)/second_pass.log 2>&1 || { tail -20 $(PROBE_BUILD)/second_pass.log; exit 1; }
	grep -h '^PROBE' $(PROBE_BUILD)/routed_repair.log $(PROBE_BUILD)/second_pass.log | tee $(PROBE_BUILD)/summary.txt
