# Slice top: synthesis, floorplan with its IR drop, placement, target check

include tools/slice-tools.mk

SLICE_THREADS := 4
SLICE_REVISION ?= base
SLICE_BUILD := $(CURDIR)/build/slice

# Lane views, named as the lane's rules name them so that make finds those
# rules: the routed lane's where they exist, else the placed stage's (make
# lane-views).
SLICE_LANE_VIEWS ?= build/lane/views
SLICE_LANE_STAGE ?= $(if $(wildcard $(SLICE_LANE_VIEWS)/tpmi_lane_ss.lib),,place_)
SLICE_LANE_LEF ?= $(SLICE_LANE_VIEWS)/tpmi_lane.lef
SLICE_LANE_LIB ?= $(SLICE_LANE_VIEWS)/tpmi_lane_$(SLICE_LANE_STAGE)ss.lib
SLICE_LANE_LIB_TYPICAL ?= $(SLICE_LANE_VIEWS)/tpmi_lane_$(SLICE_LANE_STAGE)tt.lib
SLICE_LANE_LIB_FAST ?= $(SLICE_LANE_VIEWS)/tpmi_lane_$(SLICE_LANE_STAGE)ff.lib
SLICE_LANE_GDS ?= build/lane/final/tpmi_lane.gds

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
# content stamps of the stages (the lane's `stamp`): a stage is redone when
# the bytes of its inputs or its settings change, not their dates
SLICE_STAMPS := $(SLICE_BUILD)/stamps

# environment of the slice's own scripts
SLICE_SCRIPT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_ROOT=$(CURDIR) \
  SLICE_LANE_LEF=$(abspath $(SLICE_LANE_LEF)) SLICE_LANE_LIB=$(abspath $(SLICE_LANE_LIB)) \
  SLICE_LANE_LIB_TYPICAL=$(abspath $(SLICE_LANE_LIB_TYPICAL)) SLICE_REPORTS=$(SLICE_REPORTS)

.PHONY: slice-synth slice-floorplan slice-place slice-check slice-early slice-cts slice-grt slice-route slice-final slice-signoff

slice-synth: $(SLICE_NETLIST)

# The lane views are read as they stand and never rebuilt from here, so
# that no slice target starts the lane's flow under its owner; make
# lane-views comes first.
slice_lane_views = test -f $(SLICE_LANE_LEF) -a -f $(SLICE_LANE_LIB) -a -f $(SLICE_LANE_LIB_TYPICAL) || \
  { echo "slice: lane views missing in $(SLICE_LANE_VIEWS); run make lane-views first"; exit 1; }

$(SLICE_STAMPS)/synth: FORCE
	$(call stamp,$@,$(SLICE_RTL) constraints/slice_func.sdc tools/slice-synth.tcl tools/slice-tools.mk $(SLICE_LANE_LIB) $(SLICE_LANE_LEF),$(SLICE_THREADS))

$(SLICE_NETLIST): $(SLICE_STAMPS)/synth
	$(slice_lane_views)
	mkdir -p $(SLICE_BUILD)/synth
	$(call slice_synthesize,constraints/slice_func.sdc,$(SLICE_BUILD)/synth)
	grep -E '^(cells|registers|area|worst slack)' $(SLICE_BUILD)/synth/synth.log

slice-floorplan: $(SLICE_NETLIST)
	$(slice_lane_views)
	mkdir -p $(SLICE_REPORTS)/$(SLICE_REVISION)
	$(call SLICE_ORFS,$(SLICE_REVISION)) synth
	$(call SLICE_ORFS,$(SLICE_REVISION)) do-floorplan
	$(call slice_bumps,$(SLICE_REVISION),)
	$(SLICE_SCRIPT_ENV) SLICE_REPORTS=$(SLICE_REPORTS)/$(SLICE_REVISION) \
	  SLICE_DATABASE=$(call SLICE_RESULTS,$(SLICE_REVISION))/2_floorplan.odb \
	  $(call slice_pnr_script,flow/slice/ir.tcl) > $(SLICE_REPORTS)/$(SLICE_REVISION)/ir.log 2>&1 \
	  || { cat $(SLICE_REPORTS)/$(SLICE_REVISION)/ir.txt; tail -5 $(SLICE_REPORTS)/$(SLICE_REVISION)/ir.log; exit 1; }
	cat $(SLICE_REPORTS)/$(SLICE_REVISION)/ir.txt
	$(call slice_power_check,$(SLICE_REVISION))

# Power sources of each revision's sign-off configuration. The bump array
# and its points are derived from the revision's floorplan in every build,
# and the committed file must equal them; slice-power-renew writes it.
SLICE_POWER_FILE_base := signoff/slice_power.toml
SLICE_POWER_FILE_ceded := signoff/slice_ceded_power.toml

# The ceded revision's floorplan is the engineering change's database with
# the new outline, grid and pins (eco/eco.mk).
SLICE_POWER_DATABASE_base = $(call SLICE_RESULTS,base)/2_floorplan.odb
SLICE_POWER_DATABASE_ceded = $(ECO_BUILD)/1_outline.odb

# $(call slice_bumps,REVISION,SETTINGS): the bump points on the floorplan,
# each pad on the die and each point on a strap of its net
define slice_bumps
	@test -f $(SLICE_POWER_DATABASE_$(1)) || \
	  { echo "slice: no floorplan of the $(1) revision; run make slice-floorplan, slice-check or eco-ceded first"; exit 1; }
	mkdir -p $(SLICE_REPORTS)/$(1)
	status=0; \
	$(SLICE_SCRIPT_ENV) SLICE_REVISION=$(1) SLICE_REPORTS=$(SLICE_REPORTS)/$(1) \
	  SLICE_DATABASE=$(SLICE_POWER_DATABASE_$(1)) $(2) \
	  $(call slice_pnr_script,flow/slice/bumps.tcl) > $(SLICE_REPORTS)/$(1)/bumps.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|Error|\[ERROR|[0-9]+ passed)' $(SLICE_REPORTS)/$(1)/bumps.log || status=1; \
	$(3) \
	exit $$status
endef

# the committed file's points on the floorplan, and the file equal to the derived one
slice_power_check = $(call slice_bumps,$(1),SLICE_POWER_FILE=$(SLICE_POWER_FILE_$(1)), \
  if cmp -s $(SLICE_REPORTS)/$(1)/power_sources.toml $(SLICE_POWER_FILE_$(1)); \
  then echo "PASS sources/derived: $(SLICE_POWER_FILE_$(1)) equals the bump points of the $(1) floorplan"; \
  else echo "FAIL sources/derived: $(SLICE_POWER_FILE_$(1)) differs from the bump points of the $(1) floorplan (make slice-power-renew-$(1))"; status=1; fi;)

.PHONY: slice-power-sources slice-power-renew
slice-power-sources: slice-power-sources-base slice-power-sources-ceded
slice-power-renew: slice-power-renew-base slice-power-renew-ceded

slice-power-sources-%:
	$(call slice_power_check,$*)

slice-power-renew-%:
	$(call slice_bumps,$*,)
	cp $(SLICE_REPORTS)/$*/power_sources.toml $(SLICE_POWER_FILE_$*)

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
	$(MAKE) -k --no-print-directory slice-power-sources-base || status=1; \
	exit $$status

# Constraints and taps of the placed slice, by the sign-off command's early
# run on a DEF of the base revision at global placement (after slice-check).
slice-early:
	mkdir -p $(SLICE_BUILD)/early
	SLICE_DATABASE=$(call SLICE_RESULTS,base)/3_3_place_gp.odb SLICE_DEF=$(SLICE_BUILD)/early/tpmi_slice.def \
	  $(call slice_pnr_script,flow/slice/write_def.tcl) > $(SLICE_BUILD)/early/write_def.log 2>&1
	signoff run signoff/slice.toml --early $(SLICE_BUILD)/early/tpmi_slice.def --out $(SLICE_BUILD)/early/signoff

# ---------------------------------------------------------------- tree to GDS
# Base revision. Each stage starts from the database that the one before
# saved, so a change redoes only the stages behind it.

SLICE_BASE := $(call SLICE_RESULTS,base)
SLICE_FINAL := $(SLICE_BUILD)/final
SLICE_LATE_FILES := flow/slice/config.mk tools/slice-tools.mk constraints/slice_func.sdc
SLICE_ORFS_REVISION = $(call SLICE_ORFS,$(1)) SLICE_CORNERS=1 SLICE_LANE_LIB_FAST=$(abspath $(SLICE_LANE_LIB_FAST)) \
  SLICE_LANE_GDS=$(abspath $(SLICE_LANE_GDS))

# One stage's timing at the three corners, each in a session of its own,
# and in shift mode at SS and FF where MODES names it.
# $(call slice_stage_timing,DATABASE,PARASITICS,NAME,REVISION[,MODES])
define slice_stage_timing
	for mode in $(or $(5),func); do \
	  corners="SS TT FF"; test $$mode = func || corners="SS FF"; \
	  for corner in $$corners; do \
	    case $$corner in SS) lib=$(SLICE_LANE_LIB);; TT) lib=$(SLICE_LANE_LIB_TYPICAL);; FF) lib=$(SLICE_LANE_LIB_FAST);; esac; \
	    name=$(3)_$$corner; test $$mode = func || name=$(3)_$${mode}_$$corner; \
	    $(SLICE_SCRIPT_ENV) SLICE_DATABASE=$(1) SLICE_PARASITICS=$(2) SLICE_CORNER=$$corner SLICE_MODE=$$mode \
	      SLICE_LANE_LIB_CORNER=$(abspath $$lib) SLICE_REPORT=$(SLICE_REPORTS)/$(4)/$$name.txt \
	      $(call slice_pnr_script,flow/slice/stage_timing.tcl) > $(SLICE_REPORTS)/$(4)/$$name.log 2>&1 \
	      || { tail -5 $(SLICE_REPORTS)/$(4)/$$name.log; exit 1; }; \
	    head -3 $(SLICE_REPORTS)/$(4)/$$name.txt; \
	  done; \
	done
endef

# Sign-off's parasitics of a routed stage, from its database by way of a DEF
# $(call slice_extract,DATABASE,SPEF)
define slice_extract
	SLICE_DATABASE=$(1) SLICE_DEF=$(2:.spef=.def) $(call slice_pnr_script,flow/slice/write_def.tcl) > $(2:.spef=.def).log 2>&1 \
	  || { tail -5 $(2:.spef=.def).log; exit 1; }
	$(call extract_layout,$(2:.spef=.def),$(abspath $(SLICE_LANE_LEF)),$(2))
endef

# Clock tree figures of one stage at the three corners, each in a session of its own.
# $(call slice_clock_report,DATABASE,PARASITICS,NAME,REVISION)
define slice_clock_report
	for corner in SS TT FF; do \
	  case $$corner in SS) lib=$(SLICE_LANE_LIB);; TT) lib=$(SLICE_LANE_LIB_TYPICAL);; FF) lib=$(SLICE_LANE_LIB_FAST);; esac; \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLOCK_DATABASE=$(1) CLOCK_PARASITICS=$(2) CLOCK_CORNER=$$corner \
	    CLOCK_LIBS=$(abspath $$lib) CLOCK_SDC=$(CURDIR)/constraints/slice_func.sdc \
	    CLOCK_REPORT=$(SLICE_REPORTS)/$(4)/clock_$(3)_$$corner.txt \
	    $(call slice_pnr_script,flow/clock_report.tcl) > $(SLICE_REPORTS)/$(4)/clock_$(3)_$$corner.log 2>&1 \
	    || { tail -5 $(SLICE_REPORTS)/$(4)/clock_$(3)_$$corner.log; exit 1; }; \
	  grep -E '^(clk_core|hold)' $(SLICE_REPORTS)/$(4)/clock_$(3)_$$corner.txt; \
	done
endef

SLICE_TREE_FILES := flow/slice/clock_tree.tcl flow/slice/clock_balance.tcl flow/slice/clock_regions.tcl \
  flow/slice/clock_cells.tcl flow/slice/lane_insertion.tcl
SLICE_PLACE_FILES := flow/slice/config.mk flow/slice/clock_regions.tcl flow/slice/outline.tcl flow/slice/floorplan.tcl flow/slice/pins.tcl \
  flow/slice/scan_swap.tcl flow/slice/lanes.tcl flow/slice/regions.tcl flow/slice/pdn.tcl flow/slice/m7_reserve.tcl \
  flow/slice/grid_edges.tcl flow/slice/ir.tcl flow/slice/global_place.tcl flow/slice/scan_stitch.tcl flow/slice/spares.tcl \
  flow/spares/spares.tcl flow/slice/place_repair.tcl flow/slice/place_timing.tcl constraints/slice_func.sdc tools/slice-tools.mk

# Placement to GDS of one revision, each stage from the database that the
# one before saved. $(eval $(call slice_revision_rules,REVISION,FINAL_FOLDER))
define slice_revision_rules
$(SLICE_STAMPS)/$(1)_place: $(SLICE_NETLIST) FORCE
	$$(call stamp,$$@,$(SLICE_NETLIST) $(SLICE_PLACE_FILES) $(SLICE_LANE_LEF) $(SLICE_LANE_LIB),$(SLICE_DONT_USE) $(SLICE_THREADS))

$(call SLICE_RESULTS,$(1))/3_6_place_repair_timing.odb: $(SLICE_STAMPS)/$(1)_place
	$$(MAKE) --no-print-directory slice-floorplan SLICE_REVISION=$(1)
	$$(MAKE) --no-print-directory slice-place SLICE_REVISION=$(1)

# The tree starts from the placement after its setup repair.
$(SLICE_STAMPS)/$(1)_cts: $(call SLICE_RESULTS,$(1))/3_6_place_repair_timing.odb FORCE
	$$(call stamp,$$@,$(call SLICE_RESULTS,$(1))/3_6_place_repair_timing.odb $(SLICE_TREE_FILES) flow/slice/cts_repair.tcl flow/slice/stage_timing.tcl $(SLICE_LATE_FILES) $(SLICE_LANE_LIB_FAST) flow/clock_report.tcl,)

$(call SLICE_RESULTS,$(1))/4_cts.odb: $(SLICE_STAMPS)/$(1)_cts
	$$(slice_lane_views)
	mkdir -p $(SLICE_REPORTS)/$(1)
	cp $(call SLICE_RESULTS,$(1))/3_6_place_repair_timing.odb $(call SLICE_RESULTS,$(1))/3_place.odb
	$(call SLICE_ORFS_REVISION,$(1)) do-cts
	$$(call slice_stage_timing,$$@,placement,cts,$(1))
	$$(call slice_clock_report,$$@,placement,cts,$(1))

$(SLICE_STAMPS)/$(1)_grt: $(call SLICE_RESULTS,$(1))/4_cts.odb FORCE
	$$(call stamp,$$@,$(call SLICE_RESULTS,$(1))/4_cts.odb flow/slice/route_capacity.tcl flow/slice/route_repair.tcl $(SLICE_LATE_FILES),)

$(call SLICE_RESULTS,$(1))/5_1_grt.odb: $(SLICE_STAMPS)/$(1)_grt
	$(call SLICE_ORFS_REVISION,$(1)) do-grt
	grep -E 'Total|overflow' $(SLICE_BUILD)/orfs/logs/asap7/slice/$(1)/5_1_grt.log | tail -4
	$$(call slice_stage_timing,$$@,global_routing,grt,$(1))

$(SLICE_STAMPS)/$(1)_route: $(call SLICE_RESULTS,$(1))/5_1_grt.odb FORCE
	$$(call stamp,$$@,$(call SLICE_RESULTS,$(1))/5_1_grt.odb $(SLICE_ROUTE_ECO) flow/slice/signoff_repair.tcl flow/extract.tcl tools/extract.mk $(SLICE_LATE_FILES),)

$(call SLICE_RESULTS,$(1))/5_route.odb: $(SLICE_STAMPS)/$(1)_route
	$(call SLICE_ORFS_REVISION,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -E 'Number of violations|Total wire length' $(SLICE_BUILD)/orfs/logs/asap7/slice/$(1)/5_2_route.log | tail -3
	grep -E '^sign-off parasitics' $(SLICE_BUILD)/orfs/logs/asap7/slice/$(1)/5_2_route.log
	$$(call slice_extract,$$@,$(SLICE_REPORTS)/$(1)/route.spef)
	$$(call slice_stage_timing,$$@,$(SLICE_REPORTS)/$(1)/route.spef,route,$(1))

# The GDS holds the lane's own layout, which the lane's flow writes.
$(SLICE_STAMPS)/$(1)_final: $(call SLICE_RESULTS,$(1))/5_route.odb $(SLICE_LANE_GDS) FORCE
	$$(call stamp,$$@,$(call SLICE_RESULTS,$(1))/5_route.odb flow/slice/final_layers.tcl flow/slice/stage_timing.tcl flow/clock_report.tcl $(SLICE_LANE_GDS) $(SLICE_LATE_FILES),)

$(2)/tpmi_slice.def: $(SLICE_STAMPS)/$(1)_final
	$(call SLICE_ORFS_REVISION,$(1)) do-finish
	$(call SLICE_ORFS_REVISION,$(1)) do-gds
	mkdir -p $(2)
	cp $(call SLICE_RESULTS,$(1))/6_final.odb $(2)/tpmi_slice.odb
	cp $(call SLICE_RESULTS,$(1))/6_final.gds $(2)/tpmi_slice.gds
	cp $(call SLICE_RESULTS,$(1))/6_final.def $$@
	$$(call extract_layout,$$@,$(abspath $(SLICE_LANE_LEF)),$(2)/tpmi_slice.spef)
	$$(call slice_stage_timing,$(2)/tpmi_slice.odb,$(abspath $(2))/tpmi_slice.spef,final,$(1),func shift)
	$$(call slice_clock_report,$(2)/tpmi_slice.odb,$(abspath $(2))/tpmi_slice.spef,final,$(1))
endef

$(eval $(call slice_revision_rules,base,$(SLICE_FINAL)))

slice-cts: $(SLICE_BASE)/4_cts.odb
slice-grt: $(SLICE_BASE)/5_1_grt.odb
slice-route: $(SLICE_BASE)/5_route.odb
slice-final: $(SLICE_FINAL)/tpmi_slice.def

$(SLICE_LANE_GDS):
	@echo "slice: $@ is missing; the lane's flow writes it"; exit 1

# Whole sign-off of the slice. Only one whole run goes on the machine at a
# time: build/signoff.lock holds the process id of the run under way.
SLICE_SIGNOFF_LOCK := build/signoff.lock
# jobs of the slice's whole run; its DRC windows run one a job
SLICE_SIGNOFF_JOBS ?= 4
# SLICE_SIGNOFF_FLAGS=--record renews the slice's row in runs/signoff.csv.
SLICE_SIGNOFF_FLAGS ?=
slice-signoff: $(SLICE_FINAL)/tpmi_slice.def
	$(MAKE) --no-print-directory slice-power-sources-base
	while test -e $(SLICE_SIGNOFF_LOCK); do sleep 30; done
	echo $$$$ > $(SLICE_SIGNOFF_LOCK); status=0; \
	$(SIGNOFF) run signoff/slice.toml -j $(SLICE_SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SLICE_SIGNOFF_FLAGS) --out build/signoff/slice || status=$$?; \
	rm -f $(SLICE_SIGNOFF_LOCK); exit $$status

# The slice's LEF abstract for the chip: cover obstructions on M1 to M9 that
# leave only the pins and the reserved M7 tracks open.
SLICE_ABSTRACT := $(SLICE_BUILD)/abstract
SLICE_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: slice-abstract
slice-abstract: $(SLICE_FINAL)/tpmi_slice.def
	mkdir -p $(SLICE_ABSTRACT)
	SLICE_DATABASE=$(abspath $(SLICE_FINAL))/tpmi_slice.odb SLICE_ABSTRACT=$(SLICE_ABSTRACT)/tpmi_slice.lef \
	  $(call slice_pnr_script,flow/slice/write_abstract.tcl) > $(SLICE_ABSTRACT)/write.log 2>&1 \
	  || { tail -5 $(SLICE_ABSTRACT)/write.log; exit 1; }
	python3 flow/slice/cover_abstract.py $(SLICE_ABSTRACT)/tpmi_slice.lef $(SLICE_FINAL)/tpmi_slice.def $(SLICE_TECH_LEF)
	python3 flow/slice/check_abstract.py $(SLICE_ABSTRACT)/tpmi_slice.lef $(SLICE_FINAL)/tpmi_slice.def $(SLICE_TECH_LEF)
