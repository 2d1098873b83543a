# The scorer's job change, made on release 1.2's routed lane

LANE_BASE := $(LANE_BUILD)/base
LANE_ECO := $(LANE_BUILD)/eco
LANE_ECO_RESULTS := $(LANE_ORFS)/results/asap7/lane/eco
LANE_ECO_NETLIST := $(LANE_ECO)/synth/tpmi_lane.v
LANE_ECO_CHECKS := $(LANE_REPORTS)/eco
LANE_PLATFORM := $(FLOW_HOME)/platforms/asap7
LANE_ECO_LEFS := $(foreach vt,R L SL,$(LANE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(LANE_MACRO_LEFS)
LANE_ECO_LIBS := $(filter-out %fakeram_256x64.lib %fakeram7_128x64.lib,$(LANE_REF_LIBS))
LANE_ECO_ENV = PLATFORM_DIR=$(LANE_PLATFORM) ECO_SDC=$(CURDIR)/$(LANE_SDC) ADDITIONAL_LEFS="$(LANE_MACRO_LEFS)"

# release 1.2's routed lane, as its flow leaves it
$(LANE_BASE)/final/tpmi_lane.def: $(LANE_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(LANE_RESULTS)/6_final.odb $(@D)/tpmi_lane.odb
	cp $< $(@D)/tpmi_lane.gds
	cp $(LANE_RESULTS)/6_final.def $@

$(LANE_BASE)/final/tpmi_lane.v: $(LANE_BASE)/final/tpmi_lane.def flow/lane/write_netlist.tcl
	LANE_DB=$(CURDIR)/$(@D)/tpmi_lane.odb LANE_NETLIST_OUT=$(CURDIR)/$@ \
	  $(LANE_LOCK) $(call run_layout_script,flow/lane/write_netlist.tcl) > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(LANE_BASE)/final/tpmi_lane.spef: $(LANE_BASE)/final/tpmi_lane.def flow/extract.tcl
	$(call extract_layout,$<,$(LANE_MACRO_LEFS),$@)

# Its abstract, for the comparison of pins and obstructions
$(LANE_BASE)/views/tpmi_lane.lef: $(LANE_BASE)/final/tpmi_lane.spef flow/lane/final_views.tcl
	@mkdir -p $(@D)
	LANE_DB=$(CURDIR)/$(LANE_BASE)/final/tpmi_lane.odb LANE_SPEF=$(CURDIR)/$< LANE_SDC=$(CURDIR)/$(LANE_SDC) \
	  LANE_VIEWS=$(CURDIR)/$(@D) LANE_CORNER=SS \
	  $(LANE_LOCK) $(call run_layout_script,flow/lane/final_views.tcl) > $(@D)/final_SS.log 2>&1 || { tail -20 $(@D)/final_SS.log; exit 1; }

# The rebuild must equal the release run's files byte for byte.
.PHONY: lane-base-check
lane-base-check: $(LANE_BASE)/final/tpmi_lane.def $(LANE_BASE)/final/tpmi_lane.v $(LANE_NETLIST)
	@cd $(LANE_BUILD) && sha256sum base/final/tpmi_lane.def synth/tpmi_lane.v base/final/tpmi_lane.v | tee base/digests.txt
	@cd $(LANE_BUILD) && sha256sum -c $(CURDIR)/eco/lane/release-1.2.sha256

# synthesis of the changed RTL, with the lane's own script and settings
$(LANE_STAMPS)/eco_synth: FORCE
	$(call stamp,$@,$(LANE_ECO_RTL) $(LANE_SDC) tools/lane_synth.tcl tools/tools.mk,$(LANE_ECO_RTL))

$(LANE_ECO_NETLIST): $(LANE_STAMPS)/eco_synth
	@mkdir -p $(@D)
	$(call synthesize_lane,$(@D),$(LANE_SDC),$(LANE_ECO_RTL)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(@D)/synth.log

# The patch: changed, new and removed endpoints and the cones to copy, made on
# the routed database, placed, repaired on placement wires and routed. Endpoints
# are compared by simulation, which can miss a change that shows only in a rare
# state, so each round's netlist is proved register by register against the
# changed netlist, and the endpoints that differ join the next round's patch.
LANE_ECO_PAIRS := $(LANE_REAL)/eco-pairs
LANE_ECO_ROUNDS := 1 2 3 4 5

$(LANE_STAMPS)/eco_route: $(LANE_ECO_NETLIST) $(LANE_BASE)/final/tpmi_lane.v FORCE
	$(call stamp,$@,$(LANE_NETLIST) $(LANE_ECO_NETLIST) $(LANE_BASE)/final/tpmi_lane.v $(LANE_BASE)/final/tpmi_lane.odb $(LANE_SDC) \
	  eco/lane/patch.py eco/lane/netlist.py flow/lane/eco_patch.tcl flow/lane/eco_corners.tcl tools/lane_eco_pairs.yaml tools/lane_eco_differences.py,)

$(LANE_ECO)/patch/1_patch.odb: $(LANE_STAMPS)/eco_route
	rm -rf $(LANE_ECO_PAIRS) && mkdir -p $(LANE_ECO_PAIRS)/in
	: > $(LANE_ECO)/forced.txt
	tclsh flow/lane/drop_scan_out.tcl $(LANE_ECO_NETLIST) $(LANE_ECO_PAIRS)/in/golden.v
	sed -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(LANE_REF_LIBS)))|' tools/lane_eco_pairs.yaml > $(LANE_ECO_PAIRS)/pairs.yaml
	@for round in $(LANE_ECO_ROUNDS); do \
	  echo "patch round $$round"; \
	  python3 eco/lane/patch.py --force $(LANE_ECO)/forced.txt $(LANE_NETLIST) $(LANE_ECO_NETLIST) $(LANE_BASE)/final/tpmi_lane.v \
	    $(LANE_ECO)/patch.tcl $(LANE_ECO)/patch.txt $(LANE_ECO_LEFS) $(LANE_ECO_LIBS) || exit 1; \
	  rm -rf $(@D) && mkdir -p $(@D); \
	  $(LANE_ECO_ENV) ECO_DATABASE=$(CURDIR)/$(LANE_BASE)/final/tpmi_lane.odb ECO_PATCH=$(CURDIR)/$(LANE_ECO)/patch.tcl ECO_OUT=$(CURDIR)/$(@D) \
	    $(LANE_LOCK) $(call run_layout_script,flow/lane/eco_patch.tcl) > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }; \
	  LANE_DB=$(CURDIR)/$@ LANE_NETLIST_OUT=$(LANE_ECO_PAIRS)/patched_full.v \
	    $(call run_layout_script,flow/lane/write_netlist.tcl) > $(LANE_ECO_PAIRS)/netlist.log 2>&1 || exit 1; \
	  tclsh flow/lane/drop_scan_out.tcl $(LANE_ECO_PAIRS)/patched_full.v $(LANE_ECO_PAIRS)/in/cand.v; \
	  ( $(call check_equivalence,$(LANE_ECO_PAIRS)/pairs.yaml,$(LANE_ECO_PAIRS)) ) > $(LANE_ECO_PAIRS)/round_$$round.log 2>&1 || true; \
	  cp $(LANE_ECO_PAIRS)/pairs.json $(LANE_ECO_PAIRS)/round_$$round.json; \
	  status=0; python3 tools/lane_eco_differences.py $(LANE_ECO_PAIRS)/pairs.json $(LANE_ECO)/forced.txt || status=$$?; \
	  test $$status = 0 && break; \
	  test $$status = 1 || exit 1; \
	  test $$round = $(lastword $(LANE_ECO_ROUNDS)) && { echo "patch: still different after $$round rounds"; exit 1; }; \
	done
	@grep -v '^new flop' $(@D)/patch_report.txt
	@head -9 $(LANE_ECO)/patch.txt

# last repair on sign-off's parasitics, and fill, into the flow's finishing stage
$(LANE_STAMPS)/eco_repair: $(LANE_ECO)/patch/1_patch.odb FORCE
	$(call stamp,$@,$(LANE_ECO)/patch/1_patch.odb $(LANE_SDC) flow/lane/eco_repair.tcl flow/lane/eco_corners.tcl \
	  $(LANE_ROUTE_ECO) flow/slice/signoff_repair.tcl flow/extract.tcl tools/extract.mk,)

$(LANE_ECO_RESULTS)/6_1_fill.odb: $(LANE_STAMPS)/eco_repair
	rm -rf $(LANE_ECO)/repair && mkdir -p $(LANE_ECO)/repair $(@D)
	$(LANE_ECO_ENV) ECO_BUILD=$(CURDIR)/$(LANE_ECO)/repair ECO_DATABASE=$(CURDIR)/$(LANE_ECO)/patch/1_patch.odb ECO_NEW_CELLS=$(CURDIR)/$(LANE_ECO)/patch/new_cells.txt \
	  ECO_ROUTED_REPAIR=$(LANE_ROUTE_ECO) ECO_FILL_DATABASE=$(CURDIR)/$@ \
	  $(LANE_LOCK) $(call run_layout_script,flow/lane/eco_repair.tcl) > $(LANE_ECO)/repair/repair.log 2>&1 || { tail -20 $(LANE_ECO)/repair/repair.log; exit 1; }
	@grep -E '^sign-off parasitics' $(LANE_ECO)/repair/repair.log
	cp $(LANE_RESULTS)/5_route.sdc $(LANE_RESULTS)/6_1_fill.sdc $(@D)/

# The changed lane's synthesized netlist of record, which sign-off reads: release
# 1.2's synthesized netlist with the same patch at netlist level. Sign-off's
# proof of the layout against a fresh synthesis of the changed RTL leaves
# unchanged arithmetic undecided, since the two syntheses build it differently.
LANE_ECO_RECORD := $(LANE_ECO)/synth_patched/tpmi_lane.v

$(LANE_ECO)/patch.tcl: $(LANE_ECO)/patch/1_patch.odb ;

$(LANE_STAMPS)/eco_synth_patched: $(LANE_NETLIST) $(LANE_ECO)/patch.tcl FORCE
	$(call stamp,$@,$(LANE_NETLIST) $(LANE_ECO_NETLIST) $(LANE_BASE)/final/tpmi_lane.v $(LANE_ECO)/patch.tcl \
	  eco/lane/patch_netlist.py eco/lane/netlist.py,)

$(LANE_ECO_RECORD): $(LANE_STAMPS)/eco_synth_patched
	@mkdir -p $(@D)
	python3 eco/lane/patch_netlist.py $(LANE_NETLIST) $(LANE_ECO_NETLIST) $(LANE_BASE)/final/tpmi_lane.v $(LANE_ECO)/patch.tcl $@ \
	  $(LANE_ECO_LEFS) > $(@D)/patch.log || { cat $(@D)/patch.log; exit 1; }
	@cat $(@D)/patch.log

# Its proof against the changed RTL, as the lane's own check compares them. Most
# of its logic is release 1.2's synthesis, whose stages guide the search.
LANE_ECO_RECORD_EQUIV := $(LANE_REAL)/eco-record-equivalence

.PHONY: lane-eco-record lane-eco-record-equivalence
lane-eco-record: $(LANE_ECO_RECORD)

lane-eco-record-equivalence: $(LANE_ECO_RECORD)
	rm -rf $(LANE_ECO_RECORD_EQUIV) && mkdir -p $(LANE_ECO_RECORD_EQUIV)/in
	$(call reference_lane,$(LANE_ECO_RECORD_EQUIV)/in/ref.v,$(LANE_ECO_RTL)) > $(LANE_ECO_RECORD_EQUIV)/reference.log 2>&1
	tclsh flow/lane/drop_scan_out.tcl $(LANE_ECO_RECORD) $(LANE_ECO_RECORD_EQUIV)/in/placed.v
	cp -r $(LANE_BUILD)/synth/stages $(LANE_ECO_RECORD_EQUIV)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(LANE_REF_LIBS)))|' tools/lane_equivalence.yaml > $(LANE_ECO_RECORD_EQUIV)/lane.yaml
	$(call check_equivalence,$(LANE_ECO_RECORD_EQUIV)/lane.yaml,$(LANE_ECO_RECORD_EQUIV))

# The changed lane's final files are the lane's final files.
$(LANE_FINAL)/tpmi_lane.def: $(LANE_ECO_RESULTS)/6_1_fill.odb
	$(LANE_FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds > $(LANE_ECO)/finish.log 2>&1 || { tail -20 $(LANE_ECO)/finish.log; exit 1; }
	@mkdir -p $(@D)
	cp $(LANE_ECO_RESULTS)/6_final.odb $(@D)/tpmi_lane.odb
	cp $(LANE_ECO_RESULTS)/6_final.gds $(@D)/tpmi_lane.gds
	cp $(LANE_ECO_RESULTS)/6_final.def $@

.PHONY: lane-eco
lane-eco: $(LANE_FINAL)/tpmi_lane.def

# Checks of the change: equivalence with the changed RTL, the difference from
# release 1.2 by name and master, and the abstract's pins and obstructions.
# The equivalence is proved in two steps, each of which must pass: the changed
# lane's netlist against the changed RTL's synthesized netlist, register by
# register, and that netlist against the RTL as the lane's own check does. A
# direct comparison of the routed netlist with the RTL found no relation
# between the registers within its 900 s.
LANE_ECO_EQUIV := $(LANE_REAL)/eco-equivalence

.PHONY: lane-eco-equivalence lane-eco-diff lane-eco-lef lane-eco-check
lane-eco-equivalence: $(LANE_FINAL)/tpmi_lane.def $(LANE_ECO_NETLIST)
	rm -rf $(LANE_ECO_EQUIV) && mkdir -p $(LANE_ECO_EQUIV)/routed/in $(LANE_ECO_EQUIV)/synthesized/in
	LANE_DB=$(CURDIR)/$(LANE_FINAL)/tpmi_lane.odb LANE_NETLIST_OUT=$(LANE_ECO_EQUIV)/routed_full.v \
	  $(call run_layout_script,flow/lane/write_netlist.tcl) > $(LANE_ECO_EQUIV)/netlist.log 2>&1
	tclsh flow/lane/drop_scan_out.tcl $(LANE_ECO_EQUIV)/routed_full.v $(LANE_ECO_EQUIV)/routed/in/cand.v
	tclsh flow/lane/drop_scan_out.tcl $(LANE_ECO_NETLIST) $(LANE_ECO_EQUIV)/routed/in/golden.v
	sed -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(LANE_REF_LIBS)))|' tools/lane_eco_pairs.yaml > $(LANE_ECO_EQUIV)/routed/pairs.yaml
	$(call check_equivalence,$(LANE_ECO_EQUIV)/routed/pairs.yaml,$(LANE_ECO_EQUIV)/routed)
	$(call reference_lane,$(LANE_ECO_EQUIV)/synthesized/in/ref.v,$(LANE_ECO_RTL)) > $(LANE_ECO_EQUIV)/reference.log 2>&1
	cp $(LANE_ECO_EQUIV)/routed/in/golden.v $(LANE_ECO_EQUIV)/synthesized/in/placed.v
	cp -r $(LANE_ECO)/synth/stages $(LANE_ECO_EQUIV)/synthesized/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(LANE_REF_LIBS)))|' tools/lane_equivalence.yaml > $(LANE_ECO_EQUIV)/synthesized/lane.yaml
	$(call check_equivalence,$(LANE_ECO_EQUIV)/synthesized/lane.yaml,$(LANE_ECO_EQUIV)/synthesized)

lane-eco-diff: $(LANE_FINAL)/tpmi_lane.def $(LANE_BASE)/final/tpmi_lane.def
	@mkdir -p $(LANE_ECO_CHECKS)
	python3 eco/netlist_diff.py --list $(LANE_ECO_CHECKS)/netlist_diff_list.txt $(LANE_BASE)/final/tpmi_lane.def $< \
	  | tee $(LANE_ECO_CHECKS)/netlist_diff.txt
	@{ echo "nets routed again by the patch: $$(grep -c . $(LANE_ECO)/patch/nets_routed_again.txt)"; \
	   grep -h 'nets to route again' $(LANE_ECO)/repair/repair.log || echo 'sign-off parasitics: no pass routed again'; } | tee $(LANE_ECO_CHECKS)/nets_routed_again.txt

lane-eco-lef: $(LANE_VIEWS)/tpmi_lane_ss.lib $(LANE_BASE)/views/tpmi_lane.lef
	@mkdir -p $(LANE_ECO_CHECKS)
	python3 eco/lane/compare_lef.py $(LANE_BASE)/views/tpmi_lane.lef $(LANE_VIEWS)/tpmi_lane.lef | tee $(LANE_ECO_CHECKS)/lef_compare.txt

lane-eco-check: lane-base-check lane-eco-equivalence lane-eco-record-equivalence lane-eco-diff lane-eco-lef lane-routed-check

# Sign-off reads the netlist of record, which this file defines after the lane's rules.
lane-signoff: $(LANE_ECO_RECORD)

# Probe: which step of the patch moves cells of release 1.2's lane. A copy of
# the patch stage reports them after each step and stops before routing; the
# last round's patch is used, as the stage used it.
LANE_ECO_PROBE := $(LANE_REAL)/eco-moved-probe

.PHONY: lane-eco-moved-probe
lane-eco-moved-probe: $(LANE_ECO)/patch/1_patch.odb
	rm -rf $(LANE_ECO_PROBE) && mkdir -p $(LANE_ECO_PROBE)/out
	python3 eco/lane/moved_probe.py flow/lane/eco_patch.tcl $(LANE_ECO_PROBE)/probe.tcl
	$(LANE_ECO_ENV) ECO_DATABASE=$(CURDIR)/$(LANE_BASE)/final/tpmi_lane.odb ECO_PATCH=$(CURDIR)/$(LANE_ECO)/patch.tcl \
	  ECO_OUT=$(LANE_ECO_PROBE)/out $(call run_layout_script,$(LANE_ECO_PROBE)/probe.tcl) > $(LANE_ECO_PROBE)/probe.log 2>&1 \
	  || { tail -20 $(LANE_ECO_PROBE)/probe.log; exit 1; }
	grep '^PROBE' $(LANE_ECO_PROBE)/probe.log > $(LANE_ECO_PROBE)/moved.txt
	grep -c '^PROBE after_second_legalisation' $(LANE_ECO_PROBE)/moved.txt
	grep '^PROBE [a-z]' $(LANE_ECO_PROBE)/moved.txt
