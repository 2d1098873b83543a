# Scan shift through every chain, and flat timing of the slice with its lanes in place

include tools/scan-tools.mk

SCAN_BUILD := build/scan
SCAN_SLICE_LAYOUT := build/slice/orfs/results/asap7/slice/base

.PHONY: scan-shift-lane scan-shift-slice flat-timing

# netlists
# The lane's is written from its final database, which holds the scorer's job change on release 1.2's
# routed lane. The slice's is its routed netlist once it has reached GDS, else one
# written from its placed database.
SCAN_LANE_NETLIST ?= $(SCAN_BUILD)/final/tpmi_lane.v
SCAN_SLICE_NETLIST ?= $(or $(wildcard $(SCAN_SLICE_LAYOUT)/6_final.v),$(SCAN_BUILD)/placed/tpmi_slice.v)

$(SCAN_BUILD)/final/tpmi_lane.v: $(LANE_FINAL)/tpmi_lane.def scripts/write_netlist.tcl
	mkdir -p $(@D)
	$(call write_scan_netlist,$(abspath $(LANE_FINAL)/tpmi_lane.odb),$(abspath $@)) > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(SCAN_BUILD)/placed/tpmi_slice.v: $(SCAN_SLICE_LAYOUT)/3_place.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	$(call write_scan_netlist,$(abspath $<),$(abspath $@)) > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# cell models
# The kit models its RVT cells only. The L and SL cells share their logic, so renamed copies stand for them,
# each with its own primitives and include guards. The INVBUF file goes first because it defines the
# primitives that the others use.
SCAN_MODELS := $(SCAN_BUILD)/models
SCAN_CELL_FILES := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
SCAN_RAM_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_128x64.v

$(SCAN_MODELS)/cells.f:
	mkdir -p $(@D)
	for file in $(SCAN_CELL_FILES); do \
	  for vt in R L SL; do \
	    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e "s/\baltos_/altos_$${vt}_/g" -e "s/_udp_def_altos_/_udp_def_altos_$${vt}_/g" \
	      $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$$file.v > $(@D)/$${file%%_*}_$$vt.v; \
	  done; \
	done
	ls $(@D)/INVBUF_*.v > $@
	ls $(@D)/*.v | grep -v /INVBUF_ >> $@

# shift runs
# The chains are traced in the netlist and then shifted through, and a fault in either fails the target.
# $(call scan_shift,LEVEL,TOP,NETLISTS)
define scan_shift
	@mkdir -p $(SCAN_BUILD)/$(1)
	@rm -f $(SCAN_BUILD)/$(1)/chains.txt $(SCAN_BUILD)/$(1)/shift.log
	@echo "scan shift $(1): $(3)"
	@sha256sum $(3) > $(SCAN_BUILD)/$(1)/inputs.txt
	@status=0; \
	python3 scripts/scan_chains.py --top $(2) --out $(SCAN_BUILD)/$(1)/chains.txt $(3) > $(SCAN_BUILD)/$(1)/chains.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|tpmi_)' $(SCAN_BUILD)/$(1)/chains.log || { tail -3 $(SCAN_BUILD)/$(1)/chains.log; status=1; }; \
	touch $(SCAN_BUILD)/$(1)/chains.txt; \
	cat $(SCAN_MODELS)/cells.f > $(SCAN_BUILD)/$(1)/files.f; \
	printf '%s\n' $(SCAN_RAM_MODELS) $(3) scripts/scan_shift_tb.sv >> $(SCAN_BUILD)/$(1)/files.f; \
	$(call simulate_scan_shift,$(SCAN_BUILD)/$(1)/files.f,$(SCAN_BUILD)/$(1)/chains.txt,$(1)) > $(SCAN_BUILD)/$(1)/shift.log 2>&1 || status=1; \
	grep -E 'SCAN (PASS|FAIL)' $(SCAN_BUILD)/$(1)/shift.log || { tail -3 $(SCAN_BUILD)/$(1)/shift.log; status=1; }; \
	grep -q '^SCAN PASS' $(SCAN_BUILD)/$(1)/shift.log || status=1; \
	exit $$status
endef

scan-shift-lane: $(SCAN_MODELS)/cells.f $(SCAN_LANE_NETLIST)
	$(call scan_shift,lane,tpmi_lane,$(SCAN_LANE_NETLIST))

scan-shift-slice: $(SCAN_MODELS)/cells.f $(SCAN_SLICE_NETLIST) $(SCAN_LANE_NETLIST)
	$(call scan_shift,slice,tpmi_slice,$(SCAN_SLICE_NETLIST) $(SCAN_LANE_NETLIST))

# flat timing
# Routed netlists are timed on sign-off's parasitics of their final DEF,
# placed netlists without parasitics.
FLAT_BUILD := build/flat-timing
FLAT_LANE_NETLIST ?= $(SCAN_LANE_NETLIST)
FLAT_SLICE_NETLIST ?= $(SCAN_SLICE_NETLIST)
FLAT_LANE_SPEF ?= $(LANE_FINAL)/tpmi_lane.spef
FLAT_SLICE_SPEF ?= $(if $(wildcard $(SCAN_SLICE_LAYOUT)/6_final.v),$(SLICE_FINAL)/tpmi_slice.spef)
FLAT_SDC_DIR ?= constraints
FLAT_MODES := func shift
FLAT_CORNERS := SS FF

flat-timing: $(FLAT_LANE_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_LANE_SPEF)
	@mkdir -p $(FLAT_BUILD)
	@sha256sum $(FLAT_SLICE_NETLIST) $(FLAT_LANE_NETLIST) $(FLAT_SLICE_SPEF) $(FLAT_LANE_SPEF) > $(FLAT_BUILD)/inputs.txt
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    report=$(CURDIR)/$(FLAT_BUILD)/$${mode}_$$corner.txt; \
	    echo "flat timing $$mode $$corner"; \
	    log=$(FLAT_BUILD)/$${mode}_$$corner.log; \
	    session=0; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC_DIR)/slice_$$mode.sdc FLAT_REPORT=$$report \
	      FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	      FLAT_LANE_SPEF="$(FLAT_LANE_SPEF)" FLAT_SLICE_SPEF="$(FLAT_SLICE_SPEF)" \
	      $(flat_timing_session) > $$log 2>&1 || session=1; \
	    if test -f $$report; then \
	      grep -E '^(PASS|FAIL|parasitics|setup over|hold over)' $$report || true; \
	    fi; \
	    if test $$session -ne 0; then \
	      echo "FAIL $$mode $$corner, log $$log"; tail -1 $$log; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
