# Slice top: synthesis, floorplan with its IR drop, placement, target check

include tools/slice-tools.mk

SLICE_THREADS := 4
SLICE_REVISION ?= base
SLICE_BUILD := $(CURDIR)/build/slice

# lane views from the lane's placed stage (make lane-views), named as the
# lane's rule names them so that make finds that rule
SLICE_LANE_VIEWS ?= build/lane/views
SLICE_LANE_LEF ?= $(SLICE_LANE_VIEWS)/tpmi_lane.lef
SLICE_LANE_LIB ?= $(SLICE_LANE_VIEWS)/tpmi_lane_place_ss.lib
SLICE_LANE_LIB_TYPICAL ?= $(SLICE_LANE_VIEWS)/tpmi_lane_place_tt.lib

SLICE_RTL ?= rtl/tpmi_pkg.sv rtl/tpmi_sync.sv rtl/tpmi_clock_gate.sv \
  $(filter-out rtl/tpmi_top_pkg.sv,$(wildcard rtl/tpmi_top_*.sv)) rtl/tpmi_slice.sv
SLICE_NETLIST := $(SLICE_BUILD)/synth/tpmi_slice.v

# The platform's own list of barred cells is set with '=', so ours goes on
# the command line. DFFHQx4 and DFFLQx4 have no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk WORK_HOME=$(SLICE_BUILD)/orfs \
  SLICE_REVISION=$(1) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_THREADS=$(SLICE_THREADS) \
  SLICE_LANE_LEF=$(abspath $(SLICE_LANE_LEF)) SLICE_LANE_LIB=$(abspath $(SLICE_LANE_LIB)) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)' $(SLICE_ORFS_TOOLS)
SLICE_RESULTS = $(SLICE_BUILD)/orfs/results/asap7/slice/$(1)
SLICE_REPORTS := $(SLICE_BUILD)/reports

# environment of the slice's own scripts
SLICE_SCRIPT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_ROOT=$(CURDIR) \
  SLICE_LANE_LEF=$(abspath $(SLICE_LANE_LEF)) SLICE_LANE_LIB=$(abspath $(SLICE_LANE_LIB)) \
  SLICE_LANE_LIB_TYPICAL=$(abspath $(SLICE_LANE_LIB_TYPICAL)) SLICE_REPORTS=$(SLICE_REPORTS)

.PHONY: slice-synth slice-floorplan slice-place slice-check slice-early

slice-synth: $(SLICE_NETLIST)

# The lane views are read as they stand and never rebuilt from here, so
# that no slice target starts the lane's flow under its owner; make
# lane-views comes first.
slice_lane_views = test -f $(SLICE_LANE_LEF) -a -f $(SLICE_LANE_LIB) -a -f $(SLICE_LANE_LIB_TYPICAL) || \
  { echo "slice: lane views missing in $(SLICE_LANE_VIEWS); run make lane-views first"; exit 1; }

$(SLICE_NETLIST): $(SLICE_RTL) constraints/slice_func.sdc tools/slice-synth.tcl tools/slice-tools.mk
	$(slice_lane_views)
	mkdir -p $(SLICE_BUILD)/synth
	$(call slice_synthesize,constraints/slice_func.sdc,$(SLICE_BUILD)/synth)
	grep -E '^(cells|registers|area|worst slack)' $(SLICE_BUILD)/synth/synth.log

slice-floorplan: $(SLICE_NETLIST)
	$(slice_lane_views)
	mkdir -p $(SLICE_REPORTS)/$(SLICE_REVISION)
	$(call SLICE_ORFS,$(SLICE_REVISION)) synth
	$(call SLICE_ORFS,$(SLICE_REVISION)) do-floorplan
	$(SLICE_SCRIPT_ENV) SLICE_REPORTS=$(SLICE_REPORTS)/$(SLICE_REVISION) \
	  SLICE_DATABASE=$(call SLICE_RESULTS,$(SLICE_REVISION))/2_floorplan.odb \
	  $(call slice_pnr_script,flow/slice/ir.tcl) > $(SLICE_REPORTS)/$(SLICE_REVISION)/ir.log 2>&1
	cat $(SLICE_REPORTS)/$(SLICE_REVISION)/ir.txt

slice-place:
	$(slice_lane_views)
	mkdir -p $(SLICE_REPORTS)/$(SLICE_REVISION)
	$(call SLICE_ORFS,$(SLICE_REVISION)) do-place do-3_6_place_repair_timing
	$(SLICE_SCRIPT_ENV) SLICE_REPORTS=$(SLICE_REPORTS)/$(SLICE_REVISION) \
	  SLICE_DATABASE=$(call SLICE_RESULTS,$(SLICE_REVISION))/3_6_place_repair_timing.odb \
	  $(call slice_pnr_script,flow/slice/place_timing.tcl) > $(SLICE_REPORTS)/$(SLICE_REVISION)/place_timing.log 2>&1
	head -2 $(SLICE_REPORTS)/$(SLICE_REVISION)/place_timing.txt

# One revision's database against the targets: the result lines are shown
# and the status is that of the check.
slice_check_revision = { $(SLICE_SCRIPT_ENV) SLICE_REVISION=$(1) SLICE_DATABASE=$(call SLICE_RESULTS,$(1))/$(2).odb \
  $(call slice_pnr_script,flow/slice/check_targets.tcl) > $(SLICE_REPORTS)/check_$(1).txt 2>&1; \
  result=$$?; grep -E '^(PASS|FAIL|Error|[0-9]+ passed)' $(SLICE_REPORTS)/check_$(1).txt; test $$result -eq 0; }

# Flow through global placement of the base revision and the floorplan of
# the ceded one, each held to the targets.
slice-check: $(SLICE_NETLIST)
	$(slice_lane_views)
	mkdir -p $(SLICE_REPORTS)
	rm -f $(SLICE_REPORTS)/pins_base.txt $(SLICE_REPORTS)/pins_ceded.txt
	$(call SLICE_ORFS,base) synth
	$(call SLICE_ORFS,base) do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call SLICE_ORFS,ceded) synth
	$(call SLICE_ORFS,ceded) do-floorplan
	status=0; \
	$(call slice_check_revision,base,3_3_place_gp) || status=1; \
	$(call slice_check_revision,ceded,2_floorplan) || status=1; \
	exit $$status

# Constraints and taps of the placed slice, by the sign-off command's early
# run on a DEF of the base revision at global placement (after slice-check).
slice-early:
	mkdir -p $(SLICE_BUILD)/early
	SLICE_DATABASE=$(call SLICE_RESULTS,base)/3_3_place_gp.odb SLICE_DEF=$(SLICE_BUILD)/early/tpmi_slice.def \
	  $(call slice_pnr_script,flow/slice/write_def.tcl) > $(SLICE_BUILD)/early/write_def.log 2>&1
	signoff run signoff/slice.toml --early $(SLICE_BUILD)/early/tpmi_slice.def --out $(SLICE_BUILD)/early/signoff
