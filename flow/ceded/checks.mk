# Checks of the ceded-strip revision against the base revision

# The ceded revision's routed folder under build, with tpmi_slice.odb, .def and .gds
CEDED_FINAL ?= build/eco/final
CEDED_LAYOUT = $(patsubst build/%,%,$(patsubst $(CURDIR)/%,%,$(CEDED_FINAL)))
CEDED_CHECKS := build/ceded-checks
CEDED_STEPS := ceded-lanes ceded-die ceded-targets ceded-equivalence ceded-netlist-diff ceded-spares

.PHONY: ceded-checks $(CEDED_STEPS)

# Every step runs, so that one miss does not hide the others.
ceded-checks:
	@status=0; \
	for step in $(CEDED_STEPS); do \
	  $(MAKE) --no-print-directory $$step CEDED_FINAL=$(CEDED_FINAL) || { echo "ceded-checks: $$step failed"; status=1; }; \
	done; \
	exit $$status

ceded_inputs = @test "$(CEDED_LAYOUT)" != "$(patsubst $(CURDIR)/%,%,$(CEDED_FINAL))" || { echo "ceded: CEDED_FINAL must lie under build/"; exit 1; }; \
  for file in $(CEDED_FINAL)/tpmi_slice.odb $(CEDED_FINAL)/tpmi_slice.def $(CEDED_FINAL)/tpmi_slice.gds $(SLICE_FINAL)/tpmi_slice.def; do \
    test -f $$file || { echo "ceded: $$file is missing"; exit 1; }; \
  done

# lane files and lane layout, the same in both revisions
ceded-lanes:
	$(ceded_inputs)
	$(SIGNOFF) validate signoff/slice_ceded.toml
	python3 flow/ceded/check_lanes.py signoff/slice.toml signoff/slice_ceded.toml -D ceded:layout=$(CEDED_LAYOUT)

# no shape outside the die, in the DEF, the database and the GDS
ceded-die:
	$(ceded_inputs)
	$(call die_check,ceded,$(CEDED_FINAL),tpmi_slice,$(DIE_LEFS_slice))

# targets of the routed revision, its pins against the base revision's, and
# its drop from the bump array that its sign-off configuration names
ceded-targets:
	$(ceded_inputs)
	$(slice_lane_views)
	mkdir -p $(CEDED_CHECKS)/targets $(CEDED_CHECKS)/ir
	@status=0; \
	$(SLICE_SCRIPT_ENV) SLICE_REPORTS=$(abspath $(CEDED_CHECKS))/targets SLICE_REVISION=ceded \
	  SLICE_DATABASE=$(abspath $(CEDED_FINAL))/tpmi_slice.odb \
	  $(call slice_pnr_script,flow/slice/check_targets.tcl) > $(CEDED_CHECKS)/targets/targets.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|Error|[0-9]+ passed)' $(CEDED_CHECKS)/targets/targets.log || status=1; \
	python3 flow/ceded/check_pins.py $(SLICE_FINAL)/tpmi_slice.def $(CEDED_FINAL)/tpmi_slice.def || status=1; \
	$(SLICE_SCRIPT_ENV) SLICE_REPORTS=$(abspath $(CEDED_CHECKS))/ir SLICE_REVISION=ceded \
	  SLICE_DATABASE=$(abspath $(CEDED_FINAL))/tpmi_slice.odb SLICE_POWER_FILE=signoff/slice_ceded_power.toml \
	  $(call slice_pnr_script,flow/slice/bumps.tcl) > $(CEDED_CHECKS)/ir/bumps.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|Error|\[ERROR|[0-9]+ passed)' $(CEDED_CHECKS)/ir/bumps.log || status=1; \
	if cmp -s $(CEDED_CHECKS)/ir/power_sources.toml signoff/slice_ceded_power.toml; \
	then echo "PASS sources/derived: signoff/slice_ceded_power.toml equals the bump points of the routed ceded revision"; \
	else echo "FAIL sources/derived: signoff/slice_ceded_power.toml differs from the bump points of the routed ceded revision"; status=1; fi; \
	rm -f $(CEDED_CHECKS)/ir/ir.txt; \
	$(SLICE_SCRIPT_ENV) SLICE_REPORTS=$(abspath $(CEDED_CHECKS))/ir \
	  SLICE_DATABASE=$(abspath $(CEDED_FINAL))/tpmi_slice.odb \
	  $(call slice_pnr_script,flow/ceded/ir.tcl) > $(CEDED_CHECKS)/ir/ir.log 2>&1 || status=1; \
	cat $(CEDED_CHECKS)/ir/ir.txt || status=1; \
	exit $$status

# the ceded top netlist against the base one, lanes compared at their pins
CEDED_EQUIV = $(realpath build)/ceded-checks/equivalence
CEDED_EQUIV_LIBS = $(filter-out %fakeram_256x64.lib %fakeram7_128x64.lib,$(LANE_REF_LIBS)) $(abspath $(realpath $(SLICE_LANE_LIB)))

ceded-equivalence:
	$(ceded_inputs)
	rm -rf $(CEDED_EQUIV) && mkdir -p $(CEDED_EQUIV)/in
	$(call write_scan_netlist,$(abspath $(SLICE_FINAL))/tpmi_slice.odb,$(CEDED_EQUIV)/in/base.v) > $(CEDED_EQUIV)/base.log 2>&1
	$(call write_scan_netlist,$(abspath $(CEDED_FINAL))/tpmi_slice.odb,$(CEDED_EQUIV)/in/ceded.v) > $(CEDED_EQUIV)/ceded.log 2>&1
	sed -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(CEDED_EQUIV_LIBS)))|' tools/ceded_equivalence.yaml > $(CEDED_EQUIV)/ceded.yaml
	$(call check_equivalence,$(CEDED_EQUIV)/ceded.yaml,$(CEDED_EQUIV)) > $(CEDED_EQUIV)/run.log 2>&1 \
	  || { tail -5 $(CEDED_EQUIV)/equivalence.log; echo "FAIL equivalence: the ceded top netlist differs from the base one"; exit 1; }
	@echo "PASS equivalence: the ceded top netlist equals the base one, register by register ($(CEDED_EQUIV)/equivalence.log)"

# what the change did to the top's cells, by name, master and place
ceded-netlist-diff:
	$(ceded_inputs)
	mkdir -p $(CEDED_CHECKS)
	python3 eco/netlist_diff.py $(SLICE_FINAL)/tpmi_slice.def $(CEDED_FINAL)/tpmi_slice.def | tee $(CEDED_CHECKS)/netlist_diff.txt

# the spare cells that the change placed again below the new edge
ceded-spares:
	$(ceded_inputs)
	mkdir -p $(CEDED_CHECKS)
	python3 flow/ceded/spares_moved.py $(SLICE_FINAL)/tpmi_slice.def $(CEDED_FINAL)/tpmi_slice.def | tee $(CEDED_CHECKS)/spares_moved.txt
