# Baize-TPMI build

include tools/tools.mk
include tools/extract.mk

.DEFAULT_GOAL := lane-place

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

comma := ,
empty :=
space := $(empty) $(empty)

# Content stamps: a stage is redone when the bytes of its inputs change, not their dates.
# $(call stamp,STAMP_FILE,INPUT_FILES,SETTINGS)
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Sign-off's parasitics of a routed DEF, one extraction for every corner
# $(call extract_layout,DEF,LEFS,SPEF)
extract_layout = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_DEF=$(abspath $(1)) EXTRACT_LEFS="$(2)" \
  EXTRACT_SPEF=$(abspath $(3)) $(call extract_script,flow/extract.tcl) > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }

# ---------------------------------------------------------------- lane

LANE_BUILD := build/lane
LANE_REAL := $(realpath build)/lane
LANE_STAMPS := $(LANE_BUILD)/stamps

# The slice's rules can start lane stages too. One lock keeps two makes from writing the same stage at once.
LANE_LOCK = flock $(LANE_BUILD)/.lock
LANE_SDC := constraints/lane_func.sdc
LANE_SHIFT_SDC := constraints/lane_shift.sdc
LANE_RTL_TOP ?= rtl/tpmi_lane.sv
LANE_RTL ?= rtl/tpmi_pkg.sv rtl/tpmi_sync.sv rtl/tpmi_clock_gate.sv rtl/tpmi_sram_256x64.sv \
  rtl/tpmi_sram_128x64.sv $(sort $(wildcard rtl/tpmi_lane_*.sv)) $(LANE_RTL_TOP)

# synthesis
LANE_NETLIST := $(LANE_BUILD)/synth/tpmi_lane.v

$(LANE_STAMPS)/synth: FORCE
	$(call stamp,$@,$(LANE_RTL) $(LANE_SDC) tools/lane_synth.tcl tools/tools.mk,$(LANE_RTL))

$(LANE_NETLIST): $(LANE_STAMPS)/synth
	@mkdir -p $(@D)
	$(LANE_LOCK) $(call synthesize_lane,$(@D),$(LANE_SDC),$(LANE_RTL)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(@D)/synth.log

.PHONY: lane-synth
lane-synth: $(LANE_NETLIST)

# Cell counts at two and four ports a cycle, each from a copy of the package
LANE_SIZING := $(LANE_BUILD)/sizing

$(LANE_SIZING)/p%/tpmi_lane.v: $(LANE_STAMPS)/synth
	@mkdir -p $(@D)
	sed -E 's/(PORTS_PER_CYCLE = )[0-9]+/\1$*/' rtl/tpmi_pkg.sv > $(@D)/tpmi_pkg.sv
	$(call synthesize_lane,$(@D),$(LANE_SDC),$(@D)/tpmi_pkg.sv $(filter-out rtl/tpmi_pkg.sv,$(LANE_RTL))) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

.PHONY: lane-sizing
lane-sizing: $(LANE_SIZING)/p2/tpmi_lane.v $(LANE_SIZING)/p4/tpmi_lane.v
	@for p in 2 4; do echo "PORTS_PER_CYCLE=$$p"; grep -E '^(cells|registers|area|worst)' $(LANE_SIZING)/p$$p/synth.log; done

# floorplan and placement in the make flow of OpenROAD-flow-scripts
LANE_ORFS := $(LANE_BUILD)/orfs
LANE_RESULTS := $(LANE_ORFS)/results/asap7/lane/base
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
LANE_FLOW = $(LANE_LOCK) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
  LANE_NETLIST=$(CURDIR)/$(LANE_NETLIST) LANE_WORK=$(CURDIR)/$(LANE_ORFS) $(FLOW_TOOL_VARS) \
  "DONT_USE_CELLS=$(LANE_DONT_USE)"
LANE_FLOORPLAN_FILES := flow/lane/config.mk flow/lane/pins.tcl flow/lane/floorplan.tcl flow/lane/scan_swap.tcl \
  flow/lane/macros.tcl flow/lane/pdn.tcl tools/tools.mk

$(LANE_STAMPS)/floorplan: $(LANE_NETLIST) FORCE
	$(call stamp,$@,$(LANE_NETLIST) $(LANE_SDC) $(LANE_FLOORPLAN_FILES),$(LANE_DONT_USE))

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_STAMPS)/floorplan
	@mkdir -p $(@D)
	cp $(LANE_NETLIST) $(@D)/1_2_yosys.v
	cp $(LANE_SDC) $(@D)/1_2_yosys.sdc
	$(LANE_FLOW) do-1_synth do-floorplan > $(LANE_BUILD)/floorplan.log 2>&1 || { tail -20 $(LANE_BUILD)/floorplan.log; exit 1; }

$(LANE_STAMPS)/global_place: $(LANE_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$@,$(LANE_RESULTS)/2_floorplan.odb flow/lane/config.mk flow/lane/global_place.tcl flow/lane/scan_stitch.tcl \
	  flow/lane/spares.tcl flow/spares/spares.tcl,)

$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_STAMPS)/global_place
	$(LANE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $(LANE_BUILD)/global_place.log 2>&1 || { tail -20 $(LANE_BUILD)/global_place.log; exit 1; }

$(LANE_STAMPS)/place: $(LANE_RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,$@,$(LANE_RESULTS)/3_3_place_gp.odb flow/lane/config.mk flow/lane/repair.tcl flow/lane/scan_enable.tcl,)

$(LANE_RESULTS)/3_place.odb: $(LANE_STAMPS)/place
	$(LANE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc > $(LANE_BUILD)/place.log 2>&1 || { tail -20 $(LANE_BUILD)/place.log; exit 1; }

LANE_PLACE_REPORTS := $(LANE_BUILD)/reports/place

$(LANE_STAMPS)/place_report: $(LANE_RESULTS)/3_place.odb FORCE
	$(call stamp,$@,$(LANE_RESULTS)/3_place.odb $(LANE_SDC) flow/lane/report_place.tcl flow/lane/corner.tcl flow/lane/check_targets.tcl \
	  flow/spares/check_spares.tcl signoff/lane.limits.toml,)

$(LANE_PLACE_REPORTS)/summary.txt: $(LANE_STAMPS)/place_report
	@mkdir -p $(@D)
	LANE_DB=$(CURDIR)/$(LANE_RESULTS)/3_place.odb LANE_SDC=$(CURDIR)/$(LANE_SDC) LANE_REPORTS=$(CURDIR)/$(@D) \
	  $(LANE_LOCK) $(call run_layout_script,flow/lane/report_place.tcl) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	LANE_DB=$(CURDIR)/$(LANE_RESULTS)/3_place.odb LANE_REPORTS=$(CURDIR)/$(@D) \
	  $(call run_layout_script,flow/lane/check_targets.tcl) > $(@D)/targets.log 2>&1 || { grep FAIL $(@D)/targets.log; exit 1; }

# DEF copies for readers of the layout other than the router
LANE_DEFS := $(LANE_BUILD)/defs

$(LANE_DEFS)/%.def: $(LANE_RESULTS)/%.odb flow/lane/write_def.tcl
	@mkdir -p $(@D)
	LANE_DB=$(CURDIR)/$< LANE_DEF_OUT=$(CURDIR)/$@ $(LANE_LOCK) $(call run_layout_script,flow/lane/write_def.tcl) > $@.log 2>&1

.PHONY: lane-place
lane-place: $(LANE_PLACE_REPORTS)/summary.txt $(LANE_DEFS)/3_place.def
	@cat $<
	@tail -1 $(LANE_PLACE_REPORTS)/targets.log

# views of the placed lane for the slice, one corner a session
LANE_VIEWS := $(LANE_BUILD)/views
LANE_CORNERS := SS TT FF

$(LANE_STAMPS)/views: $(LANE_RESULTS)/3_place.odb FORCE
	$(call stamp,$@,$(LANE_RESULTS)/3_place.odb $(LANE_SDC) flow/lane/views_tree.tcl flow/lane/views.tcl flow/lane/corner.tcl,$(LANE_CORNERS))

# The placed lane has ideal clocks, so a trial tree, kept only here, gives the views an estimated insertion delay.
$(LANE_VIEWS)/tpmi_lane.lef: $(LANE_STAMPS)/views
	@mkdir -p $(@D)
	LANE_DB=$(CURDIR)/$(LANE_RESULTS)/3_place.odb LANE_SDC=$(CURDIR)/$(LANE_SDC) LANE_VIEWS=$(CURDIR)/$(@D) \
	  $(LANE_LOCK) $(call run_layout_script,flow/lane/views_tree.tcl) > $(@D)/trial_tree.log 2>&1 || { tail -20 $(@D)/trial_tree.log; exit 1; }
	for corner in $(LANE_CORNERS); do \
	  LANE_SDC=$(CURDIR)/$(LANE_SDC) LANE_VIEWS=$(CURDIR)/$(@D) LANE_CORNER=$$corner \
	    $(LANE_LOCK) $(call run_layout_script,flow/lane/views.tcl) > $(@D)/$$corner.log 2>&1 || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done

.PHONY: lane-views
lane-views: $(LANE_VIEWS)/tpmi_lane.lef
	@ls $(LANE_VIEWS)/*.lef $(LANE_VIEWS)/*.lib

# clock tree, hold and setup repair at both corners
$(LANE_STAMPS)/cts: $(LANE_RESULTS)/3_place.odb FORCE
	$(call stamp,$@,$(LANE_RESULTS)/3_place.odb $(LANE_SDC) $(LANE_SHIFT_SDC) flow/lane/config.mk flow/lane/clock_tree.tcl flow/lane/post_tree.tcl flow/lane/scan_enable.tcl tools/tools.mk,)

$(LANE_RESULTS)/4_cts.odb: $(LANE_STAMPS)/cts
	$(LANE_FLOW) $(LANE_TREE_VARS) do-cts > $(LANE_BUILD)/cts.log 2>&1 || { tail -20 $(LANE_BUILD)/cts.log; exit 1; }

# global route, with the flow's repairs on its wires
$(LANE_STAMPS)/global_route: $(LANE_RESULTS)/4_cts.odb FORCE
	$(call stamp,$@,$(LANE_RESULTS)/4_cts.odb $(LANE_SDC) flow/lane/config.mk flow/lane/global_route.tcl,)

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_STAMPS)/global_route
	$(LANE_FLOW) do-5_1_grt > $(LANE_BUILD)/global_route.log 2>&1 || { tail -20 $(LANE_BUILD)/global_route.log; exit 1; }

# detailed route and filler
$(LANE_STAMPS)/route: $(LANE_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$@,$(LANE_RESULTS)/5_1_grt.odb $(LANE_SDC) flow/lane/config.mk flow/lane/detail_route.tcl,)

$(LANE_RESULTS)/5_route.odb: $(LANE_STAMPS)/route
	$(LANE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(LANE_BUILD)/route.log 2>&1 || { tail -20 $(LANE_BUILD)/route.log; exit 1; }

# final database, DEF before extraction, and the GDS streamed with the platform's layer map
$(LANE_STAMPS)/finish: $(LANE_RESULTS)/5_route.odb FORCE
	$(call stamp,$@,$(LANE_RESULTS)/5_route.odb flow/lane/config.mk,)

$(LANE_RESULTS)/6_final.gds: $(LANE_STAMPS)/finish
	$(LANE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(LANE_BUILD)/finish.log 2>&1 || { tail -20 $(LANE_BUILD)/finish.log; exit 1; }

# timing of each stage, one corner a session, the finished lane in each mode
LANE_REPORTS := $(LANE_BUILD)/reports
LANE_STAGE_CORNERS := SS FF
lane_stage_db = $(if $(filter cts,$(1)),$(LANE_RESULTS)/4_cts.odb,$(if $(filter global_route,$(1)),$(LANE_RESULTS)/5_1_grt.odb,$(LANE_FINAL)/tpmi_lane.odb))
lane_stage_wires = $(if $(filter cts,$(1)),placement,$(if $(filter global_route,$(1)),global_routing,$(CURDIR)/$(LANE_FINAL)/tpmi_lane.spef))
lane_stage_modes = $(if $(filter finish,$(1)),func shift,func)

$(LANE_REPORTS)/%/summary.txt: $(LANE_STAMPS)/% flow/lane/report_stage.tcl flow/lane/corner.tcl $(LANE_SDC) $(LANE_SHIFT_SDC)
	@mkdir -p $(@D)
	for mode in $(call lane_stage_modes,$*); do \
	  for corner in $(LANE_STAGE_CORNERS); do \
	    tag=$$corner; test $$mode = func || tag=$${mode}_$$corner; \
	    LANE_DB=$(CURDIR)/$(call lane_stage_db,$*) LANE_SDC=$(CURDIR)/constraints/lane_$$mode.sdc LANE_REPORTS=$(CURDIR)/$(@D) \
	      LANE_CORNER=$$corner LANE_TAG=$$tag LANE_WIRES=$(call lane_stage_wires,$*) \
	      $(LANE_LOCK) $(call run_layout_script,flow/lane/report_stage.tcl) > $(@D)/$$tag.log 2>&1 || { tail -20 $(@D)/$$tag.log; exit 1; }; \
	  done; \
	done
	cat $(foreach mode,$(call lane_stage_modes,$*),$(foreach corner,$(LANE_STAGE_CORNERS),$(@D)/summary_$(if $(filter func,$(mode)),,$(mode)_)$(corner).txt)) > $@

$(LANE_REPORTS)/cts/summary.txt: $(LANE_RESULTS)/4_cts.odb
$(LANE_REPORTS)/global_route/summary.txt: $(LANE_RESULTS)/5_1_grt.odb

.PHONY: lane-cts lane-grt lane-route
lane-cts: $(LANE_REPORTS)/cts/summary.txt
	@cat $<

lane-grt: $(LANE_REPORTS)/global_route/summary.txt
	@cat $<
	@grep -E 'overflow|Total' $(LANE_ORFS)/logs/asap7/lane/base/5_1_grt.log | tail -3

lane-route: $(LANE_RESULTS)/5_route.odb

# the lane's final files, where sign-off and the slice read them
LANE_FINAL := $(LANE_BUILD)/final

# The slice's make include keeps its own rule for the GDS, which only reports it missing, so the DEF
# stands for all three.
$(LANE_FINAL)/tpmi_lane.def: $(LANE_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(LANE_RESULTS)/6_final.odb $(@D)/tpmi_lane.odb
	cp $< $(@D)/tpmi_lane.gds
	cp $(LANE_RESULTS)/6_final.def $@

# sign-off's parasitics of the routed lane, which the flow's timing of it reads
LANE_MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef

$(LANE_STAMPS)/extract: $(LANE_FINAL)/tpmi_lane.def FORCE
	$(call stamp,$@,$(LANE_FINAL)/tpmi_lane.def flow/extract.tcl tools/extract.mk,$(LANE_MACRO_LEFS))

$(LANE_FINAL)/tpmi_lane.spef: $(LANE_STAMPS)/extract
	$(call extract_layout,$(LANE_FINAL)/tpmi_lane.def,$(LANE_MACRO_LEFS),$@)

$(LANE_REPORTS)/finish/summary.txt: $(LANE_FINAL)/tpmi_lane.spef

.PHONY: lane-final
lane-final: $(LANE_FINAL)/tpmi_lane.def $(LANE_REPORTS)/finish/summary.txt
	@cat $(LANE_REPORTS)/finish/summary.txt

# The routed lane against the floorplan and scan targets, with its utilization measured, not estimated
LANE_ROUTED_CHECKS := $(LANE_REPORTS)/routed

.PHONY: lane-routed-check
lane-routed-check: $(LANE_FINAL)/tpmi_lane.def
	@mkdir -p $(LANE_ROUTED_CHECKS)
	@status=0; \
	LANE_STAGE=routed LANE_DB=$(CURDIR)/$(LANE_FINAL)/tpmi_lane.odb LANE_REPORTS=$(CURDIR)/$(LANE_ROUTED_CHECKS) \
	  $(LANE_LOCK) $(call run_layout_script,flow/lane/check_targets.tcl) > $(LANE_ROUTED_CHECKS)/targets.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)|Error' $(LANE_ROUTED_CHECKS)/targets.log || status=1; \
	exit $$status

# Clock tree figures of the routed lane at SS and FF, one corner a session
LANE_CLOCK_REPORTS := $(LANE_REPORTS)/clock

.PHONY: lane-clock-report
lane-clock-report: $(LANE_FINAL)/tpmi_lane.spef
	@mkdir -p $(LANE_CLOCK_REPORTS)
	@for corner in SS FF; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLOCK_DATABASE=$(CURDIR)/$(LANE_FINAL)/tpmi_lane.odb CLOCK_PARASITICS=$(CURDIR)/$(LANE_FINAL)/tpmi_lane.spef \
	    CLOCK_CORNER=$$corner CLOCK_SDC=$(CURDIR)/$(LANE_SDC) CLOCK_REPORT=$(CURDIR)/$(LANE_CLOCK_REPORTS)/clock_final_$$corner.txt \
	    CLOCK_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" \
	    $(call run_layout_script,flow/clock_report.tcl) > $(LANE_CLOCK_REPORTS)/clock_final_$$corner.log 2>&1 \
	    || { tail -5 $(LANE_CLOCK_REPORTS)/clock_final_$$corner.log; exit 1; }; \
	  cat $(LANE_CLOCK_REPORTS)/clock_final_$$corner.txt; \
	done

# views of the routed lane for the slice, one corner a session, on sign-off's parasitics and the real tree
$(LANE_STAMPS)/final_views: $(LANE_FINAL)/tpmi_lane.spef FORCE
	$(call stamp,$@,$(LANE_FINAL)/tpmi_lane.odb $(LANE_FINAL)/tpmi_lane.spef $(LANE_SDC) flow/lane/final_views.tcl flow/lane/corner.tcl,$(LANE_CORNERS))

$(LANE_VIEWS)/tpmi_lane_ss.lib: $(LANE_STAMPS)/final_views
	@mkdir -p $(@D)
	for corner in $(LANE_CORNERS); do \
	  LANE_DB=$(CURDIR)/$(LANE_FINAL)/tpmi_lane.odb LANE_SPEF=$(CURDIR)/$(LANE_FINAL)/tpmi_lane.spef \
	    LANE_SDC=$(CURDIR)/$(LANE_SDC) LANE_VIEWS=$(CURDIR)/$(@D) LANE_CORNER=$$corner \
	    $(LANE_LOCK) $(call run_layout_script,flow/lane/final_views.tcl) > $(@D)/final_$$corner.log 2>&1 || { tail -20 $(@D)/final_$$corner.log; exit 1; }; \
	done

.PHONY: lane-final-views
lane-final-views: $(LANE_VIEWS)/tpmi_lane_ss.lib
	@ls $(LANE_VIEWS)/tpmi_lane.lef $(foreach corner,ss tt ff,$(LANE_VIEWS)/tpmi_lane_$(corner).lib)

# The routed lane's abstract keeps release 1.8's size, pins and obstructions, on which the slice's
# floorplan and pin plan stand.
LANE_REFERENCE_LEF := flow/lane/reference/tpmi_lane_1.8.lef

.PHONY: lane-lef-check
lane-lef-check: $(LANE_VIEWS)/tpmi_lane_ss.lib
	@mkdir -p $(LANE_ROUTED_CHECKS)
	python3 flow/lane/compare_lef.py $(LANE_REFERENCE_LEF) $(LANE_VIEWS)/tpmi_lane.lef | tee $(LANE_ROUTED_CHECKS)/lef_compare.txt

# The routed netlist, spare cells included, against the RTL
LANE_FINAL_EQUIV := $(LANE_REAL)/final-equivalence

.PHONY: lane-final-equivalence
lane-final-equivalence: $(LANE_FINAL)/tpmi_lane.def $(LANE_NETLIST)
	rm -rf $(LANE_FINAL_EQUIV) && mkdir -p $(LANE_FINAL_EQUIV)/in
	$(call reference_lane,$(LANE_FINAL_EQUIV)/in/ref.v,$(LANE_RTL)) > $(LANE_FINAL_EQUIV)/reference.log 2>&1
	LANE_DB=$(CURDIR)/$(LANE_FINAL)/tpmi_lane.odb LANE_NETLIST_OUT=$(LANE_FINAL_EQUIV)/in/routed_full.v \
	  $(call run_layout_script,flow/lane/write_netlist.tcl) > $(LANE_FINAL_EQUIV)/netlist.log 2>&1
	tclsh flow/lane/drop_scan_out.tcl $(LANE_FINAL_EQUIV)/in/routed_full.v $(LANE_FINAL_EQUIV)/in/placed.v
	rm $(LANE_FINAL_EQUIV)/in/routed_full.v
	cp -r $(LANE_BUILD)/synth/stages $(LANE_FINAL_EQUIV)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(LANE_REF_LIBS)))|' tools/lane_equivalence.yaml > $(LANE_FINAL_EQUIV)/lane.yaml
	$(call check_equivalence,$(LANE_FINAL_EQUIV)/lane.yaml,$(LANE_FINAL_EQUIV))

# The routed lane's own checks in make signoff
.PHONY: lane-check
lane-check: lane-lef-check lane-final-equivalence lane-routed-check

# Whole sign-off of the routed lane. build/signoff.lock holds the run's process id while it goes.
# LANE_SIGNOFF_FLAGS=--record renews the lane's row in runs/signoff.csv.
LANE_SIGNOFF_FLAGS ?=

.PHONY: lane-signoff
# jobs of the lane's whole run
LANE_SIGNOFF_JOBS ?= 4
lane-signoff: $(LANE_FINAL)/tpmi_lane.def
	@while [ -e build/signoff.lock ]; do echo "lane-signoff: waiting for the run of process $$(cat build/signoff.lock)"; sleep 60; done
	echo $$$$ > build/signoff.lock; status=0; \
	$(SIGNOFF) run signoff/lane.toml -j $(LANE_SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(LANE_SIGNOFF_FLAGS) --out build/signoff/lane || status=$$?; \
	rm -f build/signoff.lock; exit $$status

# CI: the flow through global placement, held to the constraints and the floorplan and scan targets
LANE_CHECKS := $(LANE_BUILD)/reports/checks

.PHONY: lane-gpl-check
lane-gpl-check: $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_DEFS)/3_3_place_gp.def
	@mkdir -p $(LANE_CHECKS)
	@status=0; \
	for sdc in $(LANE_SDC) $(LANE_SHIFT_SDC); do \
	  LANE_DB=$(CURDIR)/$< LANE_SDC=$(CURDIR)/$$sdc LANE_REPORTS=$(CURDIR)/$(LANE_CHECKS) \
	    $(call run_layout_script,flow/lane/check_constraints.tcl) > $(LANE_CHECKS)/$$(basename $$sdc .sdc).log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)|Error' $(LANE_CHECKS)/$$(basename $$sdc .sdc).log || status=1; \
	done; \
	LANE_DB=$(CURDIR)/$< LANE_REPORTS=$(CURDIR)/$(LANE_CHECKS) \
	  $(call run_layout_script,flow/lane/check_targets.tcl) > $(LANE_CHECKS)/targets.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|NOTE)|Error' $(LANE_CHECKS)/targets.log || status=1; \
	exit $$status

# CI: the netlist at global placement against the RTL
LANE_EQUIV := $(LANE_REAL)/equivalence
LANE_REF_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

.PHONY: lane-equivalence
lane-equivalence: $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_NETLIST)
	rm -rf $(LANE_EQUIV) && mkdir -p $(LANE_EQUIV)/in
	$(call reference_lane,$(LANE_EQUIV)/in/ref.v,$(LANE_RTL)) > $(LANE_EQUIV)/reference.log 2>&1
	LANE_DB=$(CURDIR)/$< LANE_NETLIST_OUT=$(LANE_EQUIV)/in/placed_full.v \
	  $(call run_layout_script,flow/lane/write_netlist.tcl) > $(LANE_EQUIV)/netlist.log 2>&1
	tclsh flow/lane/drop_scan_out.tcl $(LANE_EQUIV)/in/placed_full.v $(LANE_EQUIV)/in/placed.v
	cp -r $(LANE_BUILD)/synth/stages $(LANE_EQUIV)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(LANE_REF_LIBS)))|' tools/lane_equivalence.yaml > $(LANE_EQUIV)/lane.yaml
	$(call check_equivalence,$(LANE_EQUIV)/lane.yaml,$(LANE_EQUIV))

# ---------------------------------------------------------------- slice

# The slice's targets live in its own make include.
include flow/slice/slice.mk
include eco/eco.mk
include eco/metal/patch.mk
include eco/metal/metal.mk
include flow/handoff/handoff.mk
include flow/die/die.mk
include flow/ceded/checks.mk
include flow/analysis/analysis.mk
include tools/probe-routed-repair.mk
include ci.mk
