# Metal-only change, netlist side: the smallest patch of a rehearsal's RTL on a routed base, placed on spare cells

include tools/metal-patch.mk

METAL_LEVEL ?= lane
METAL_REHEARSAL ?= $(if $(filter slice,$(METAL_LEVEL)),top_sticky,lane_enable)
METAL_BASE ?= $(if $(filter slice,$(METAL_LEVEL)),$(patsubst $(CURDIR)/%,%,$(SLICE_FINAL)),$(LANE_FINAL))

# METAL_PATCH_ROOT moves the patch's folder out of build/ for trial runs.
METAL_PATCH_ROOT ?= build
METAL_PATCH_TOP := tpmi_$(METAL_LEVEL)
METAL_PATCH_DIR := $(METAL_PATCH_ROOT)/eco/metal/$(METAL_REHEARSAL)/patch
METAL_PATCH_STAMPS := $(METAL_PATCH_DIR)/stamps
# The equivalence checker refuses a path through the build link.
METAL_PATCH_REAL := $(realpath $(METAL_PATCH_ROOT))/eco/metal/$(METAL_REHEARSAL)/patch

# RTL: the level's files, with the rehearsal's copies in place of those of the same name
METAL_REHEARSAL_DIR := eco/metal/rehearsals/$(METAL_REHEARSAL)
METAL_REHEARSAL_RTL := $(wildcard $(METAL_REHEARSAL_DIR)/*.sv)
METAL_BASE_RTL = $(if $(filter slice,$(METAL_LEVEL)),$(SLICE_RTL),$(LANE_RTL))
METAL_CHANGED_RTL = $(foreach file,$(METAL_BASE_RTL),$(or $(filter %/$(notdir $(file)),$(METAL_REHEARSAL_RTL)),$(file)))
METAL_STRAY_RTL = $(filter-out $(METAL_CHANGED_RTL),$(METAL_REHEARSAL_RTL))

# libraries and cell sizes
METAL_PATCH_LIBS = $(if $(filter slice,$(METAL_LEVEL)),$(filter-out %fakeram_256x64.lib %fakeram7_128x64.lib,$(LANE_REF_LIBS)) \
  $(abspath $(SLICE_LANE_LIB)),$(LANE_REF_LIBS))
METAL_PATCH_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
METAL_SYNTHESIZE = $(if $(filter slice,$(METAL_LEVEL)),metal_synthesize_slice,metal_synthesize_lane)
METAL_SYNTH_INPUTS = $(if $(filter slice,$(METAL_LEVEL)),constraints/slice_func.sdc tools/slice-synth.tcl $(SLICE_LANE_LIB) $(SLICE_LANE_LEF),\
  $(LANE_SDC) tools/lane_synth.tcl)

# inputs held as the level's equivalence jobs hold them
METAL_HELD = scan_en=0 $(if $(filter slice,$(METAL_LEVEL)),scan_mode=0)

# The base's netlist is the one in its folder, or else one written from its database.
METAL_BASE_NETLIST = $(or $(wildcard $(METAL_BASE)/$(METAL_PATCH_TOP).v),$(METAL_PATCH_DIR)/base/$(METAL_PATCH_TOP).v)
METAL_BASE_DEF = $(METAL_BASE)/$(METAL_PATCH_TOP).def

$(METAL_PATCH_STAMPS)/base_netlist: FORCE
	$(call stamp,$@,$(METAL_BASE)/$(METAL_PATCH_TOP).odb scripts/write_netlist.tcl tools/metal-patch.mk,)

$(METAL_PATCH_DIR)/base/$(METAL_PATCH_TOP).v: $(METAL_PATCH_STAMPS)/base_netlist
	@mkdir -p $(@D)
	$(call metal_write_netlist,$(METAL_BASE)/$(METAL_PATCH_TOP).odb,$@) > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# synthesis of the changed RTL, whose stages also guide the equivalence checker
$(METAL_PATCH_STAMPS)/changed_synth: FORCE
	@test -z "$(METAL_STRAY_RTL)" || { echo "metal patch: $(METAL_STRAY_RTL) replaces no file of the $(METAL_LEVEL)"; exit 1; }
	$(call stamp,$@,$(METAL_CHANGED_RTL) $(METAL_SYNTH_INPUTS) tools/tools.mk tools/metal-patch.mk,$(METAL_CHANGED_RTL))

$(METAL_PATCH_DIR)/changed/$(METAL_PATCH_TOP).v: $(METAL_PATCH_STAMPS)/changed_synth
	rm -rf $(@D) && mkdir -p $(@D)
	$(call $(METAL_SYNTHESIZE),$(@D),$(METAL_CHANGED_RTL)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers)' $(@D)/synth.log

# The patch as logic over base nets: compare points that differ, and the gates of
# the changed netlist above the nets that a SAT solver proves equal to base nets
$(METAL_PATCH_STAMPS)/logic: $(METAL_PATCH_DIR)/changed/$(METAL_PATCH_TOP).v $(METAL_BASE_NETLIST) FORCE
	$(call stamp,$@,$(METAL_PATCH_DIR)/changed/$(METAL_PATCH_TOP).v $(METAL_BASE_NETLIST) eco/metal/find_patch.py \
	  eco/metal/logic.py eco/metal/netlist.py tools/metal-patch.mk,$(METAL_PATCH_LIBS) $(METAL_HELD))

$(METAL_PATCH_DIR)/logic/patch_logic.v: $(METAL_PATCH_STAMPS)/logic
	rm -rf $(@D) && mkdir -p $(@D)
	python3 eco/metal/find_patch.py $(METAL_BASE_NETLIST) $(METAL_PATCH_DIR)/changed/$(METAL_PATCH_TOP).v $(@D) \
	  $(foreach lib,$(METAL_PATCH_LIBS),--lib $(lib)) --ignore-port scan_out $(foreach port,$(METAL_HELD),--hold $(port)) \
	  --sat "$(METAL_SAT)" > $(@D)/find.log 2>&1 \
	  || { tail -20 $(@D)/find.log; exit 1; }
	@grep -E '^(compare points|  differs|  new|cut|patch size)' $(@D)/find.log

# the same logic in the spare cells' functions
$(METAL_PATCH_STAMPS)/map: $(METAL_PATCH_DIR)/logic/patch_logic.v FORCE
	$(call stamp,$@,$(METAL_PATCH_DIR)/logic/patch_logic.v tools/metal_map.tcl tools/metal-patch.mk,)

$(METAL_PATCH_DIR)/logic/mapped.json: $(METAL_PATCH_STAMPS)/map
	$(call metal_map,$(METAL_PATCH_DIR)/logic/patch_logic.v,$@) > /dev/null || { tail -20 $@.log; exit 1; }

# each gate on the nearest free spare of its function, written as the patch file
METAL_PATCH_FILE := $(METAL_PATCH_DIR)/patch.eco

$(METAL_PATCH_STAMPS)/spares: $(METAL_PATCH_DIR)/logic/mapped.json FORCE
	$(call stamp,$@,$(METAL_PATCH_DIR)/logic/mapped.json $(METAL_PATCH_DIR)/logic/patch_logic.json $(METAL_BASE_NETLIST) \
	  $(METAL_BASE_DEF) eco/metal/assign_spares.py eco/metal/netlist.py,$(METAL_PATCH_LIBS))

$(METAL_PATCH_FILE): $(METAL_PATCH_STAMPS)/spares
	python3 eco/metal/assign_spares.py $(METAL_BASE_NETLIST) $(METAL_BASE_DEF) $(METAL_PATCH_DIR)/logic/patch_logic.json \
	  $(METAL_PATCH_DIR)/logic/mapped.json $@.new $(foreach lib,$(METAL_PATCH_LIBS),--lib $(lib)) \
	  $(foreach lef,$(METAL_PATCH_LEFS),--lef $(lef)) --title "$(METAL_REHEARSAL) on $(METAL_BASE)" \
	  > $(METAL_PATCH_DIR)/spares.txt || { cat $(METAL_PATCH_DIR)/spares.txt; exit 1; }
	mv $@.new $@
	@cat $(METAL_PATCH_DIR)/spares.txt

.PHONY: metal-patch
metal-patch: $(METAL_PATCH_FILE)

# The base netlist with the patch
METAL_PATCHED := $(METAL_PATCH_DIR)/patched/$(METAL_PATCH_TOP).v

$(METAL_PATCH_STAMPS)/patched: $(METAL_PATCH_FILE) FORCE
	$(call stamp,$@,$(METAL_PATCH_FILE) $(METAL_BASE_NETLIST) eco/metal/apply_patch.py eco/metal/netlist.py,$(METAL_PATCH_LIBS))

$(METAL_PATCHED): $(METAL_PATCH_STAMPS)/patched
	@mkdir -p $(@D)
	python3 eco/metal/apply_patch.py $(METAL_BASE_NETLIST) $(METAL_PATCH_FILE) $@ $(foreach lib,$(METAL_PATCH_LIBS),--lib $(lib))

.PHONY: metal-patch-netlist
metal-patch-netlist: $(METAL_PATCHED)

# Its proof against the changed RTL, with scan_out taken off and scan_en held at 0,
# in two steps that must both pass: the patched netlist against the changed
# synthesized netlist, and that netlist against the RTL as the level's own check
# proves it. A direct proof of the patched top against its RTL found no relation
# between the registers within its budget.
METAL_CHANGED_NETLIST := $(METAL_PATCH_DIR)/changed/$(METAL_PATCH_TOP).v
METAL_JOB_LIBS = $(subst $(space),$(comma)$(space),$(strip $(METAL_PATCH_LIBS)))

# $(call metal_netlist_proof,FOLDER,APPLY_OPTIONS)
define metal_netlist_proof
	rm -rf $(1) && mkdir -p $(1)/in
	python3 eco/metal/apply_patch.py $(METAL_BASE_NETLIST) $(METAL_PATCH_FILE) $(1)/in/patched.v --drop-output scan_out \
	  $(foreach lib,$(METAL_PATCH_LIBS),--lib $(lib)) $(2)
	python3 eco/metal/drop_output.py $(METAL_CHANGED_NETLIST) $(1)/in/golden.v scan_out
	sed -e 's|@LIBS@|$(METAL_JOB_LIBS)|' $(METAL_NETLIST_JOB_$(METAL_LEVEL)) > $(1)/job.yaml
	status=0; ( $(call check_equivalence,$(1)/job.yaml,$(1)) ) > $(1)/run.log 2>&1 || status=$$?; \
	$(call metal_equivalence_verdict,$(1)); echo $$status > $(1)/status
endef

METAL_PROOF_INPUTS = $(METAL_PATCH_FILE) $(METAL_CHANGED_NETLIST) $(METAL_BASE_NETLIST)

$(METAL_PATCH_STAMPS)/proof: $(METAL_PROOF_INPUTS) FORCE
	$(call stamp,$@,$(METAL_PROOF_INPUTS) $(METAL_CHANGED_RTL) eco/metal/apply_patch.py eco/metal/drop_output.py eco/metal/netlist.py \
	  $(METAL_NETLIST_JOB_$(METAL_LEVEL)) $(METAL_EQUIVALENCE_JOB_$(METAL_LEVEL)) tools/metal-patch.mk,$(METAL_PATCH_LIBS))

# Only a proof passes: a difference, no answer within the budget or a refused input fails.
$(METAL_PATCH_DIR)/equivalence/passed.txt: $(METAL_PATCH_STAMPS)/proof
	rm -rf $(METAL_PATCH_REAL)/equivalence
	$(call metal_netlist_proof,$(METAL_PATCH_REAL)/equivalence/netlists,)
	test $$(cat $(@D)/netlists/status) = 0 || { echo "FAIL metal patch: the patched $(METAL_LEVEL) netlist is not proved" \
	  "equal to the changed synthesized netlist (exit $$(cat $(@D)/netlists/status))"; exit 1; }
	mkdir -p $(@D)/rtl/in
	python3 eco/metal/drop_output.py $(METAL_CHANGED_NETLIST) $(@D)/rtl/in/placed.v scan_out
	$(call metal_reference,$(METAL_PATCH_TOP),$(METAL_PATCH_LIBS),$(METAL_PATCH_REAL)/equivalence/rtl/in/ref.v,$(METAL_CHANGED_RTL)) \
	  > $(@D)/rtl/reference.log 2>&1 || { tail -5 $(@D)/rtl/reference.log; exit 1; }
	cp -r $(METAL_PATCH_DIR)/changed/stages $(@D)/rtl/in/stages
	sed -e 's|@LIBS@|$(METAL_JOB_LIBS)|' $(METAL_EQUIVALENCE_JOB_$(METAL_LEVEL)) > $(@D)/rtl/job.yaml
	status=0; ( $(call check_equivalence,$(METAL_PATCH_REAL)/equivalence/rtl/job.yaml,$(METAL_PATCH_REAL)/equivalence/rtl) ) \
	  > $(@D)/rtl/run.log 2>&1 || status=$$?; \
	$(call metal_equivalence_verdict,$(@D)/rtl); \
	test $$status = 0 || { echo "FAIL metal patch: the changed synthesized netlist is not proved equal to $(METAL_REHEARSAL)'s RTL (exit $$status)"; exit 1; }
	echo "PASS metal patch: the patched $(METAL_LEVEL) netlist equals $(METAL_REHEARSAL)'s RTL" | tee $@

.PHONY: metal-patch-equivalence
metal-patch-equivalence: $(METAL_PATCH_DIR)/equivalence/passed.txt

# The first step with one patch input moved to another net must end in a difference.
.PHONY: metal-patch-wrong
metal-patch-wrong: $(METAL_PROOF_INPUTS)
	$(call metal_netlist_proof,$(METAL_PATCH_REAL)/wrong,--wrong-connection)
	test $$(cat $(METAL_PATCH_REAL)/wrong/status) = 1 || { echo "FAIL metal patch: a wrong connection was not found" \
	  "different (exit $$(cat $(METAL_PATCH_REAL)/wrong/status))"; exit 1; }
	echo "PASS metal patch: the wrong connection is found different"

.PHONY: metal-patch-check
metal-patch-check: metal-patch-equivalence metal-patch-wrong
