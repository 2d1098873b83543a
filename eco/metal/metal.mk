# Metal-only change on a routed lane or slice: spares rewired, base layers kept

include tools/metal-layout.mk

METAL_LEVEL ?= lane
METAL_REHEARSAL ?= $(if $(filter slice,$(METAL_LEVEL)),top_sticky,lane_enable)
METAL_DESIGN = tpmi_$(METAL_LEVEL)
METAL_BUILD = build/eco/metal/$(METAL_REHEARSAL)
METAL_STAMPS = $(METAL_BUILD)/stamps
METAL_LAYOUT = $(METAL_BUILD)/layout
METAL_CHECKS = $(METAL_BUILD)/checks
METAL_PATCH ?= $(METAL_BUILD)/patch/patch.eco

# The base is the level's routed files in build/, made by the level's own
# rules. A base given on the command line is read as it is.
METAL_BASE_DEFAULT = $(if $(filter slice,$(METAL_LEVEL)),$(patsubst $(CURDIR)/%,%,$(SLICE_FINAL)),$(LANE_FINAL))
METAL_BASE ?= $(METAL_BASE_DEFAULT)
METAL_BASE_RULE = $(if $(filter $(METAL_BASE_DEFAULT),$(METAL_BASE)),$(METAL_BASE)/$(METAL_DESIGN).def)
METAL_BASE_FILE = $(METAL_BASE)/$(METAL_DESIGN).$(1)

# settings by level
ifeq ($(METAL_LEVEL),slice)
METAL_LAYERS := M2-M7 M4-M7 0.05
METAL_SDC := constraints/slice_func.sdc
METAL_MACRO_LEFS = $(abspath $(SLICE_LANE_LEF))
METAL_CORNERS := SS FF
METAL_TIMING_SCRIPTS := flow/slice/stage_timing.tcl
METAL_TOML := signoff/slice_metal_rehearsal.toml
else
METAL_LAYERS := M2-M6 M4-M6 0.25
METAL_SDC := constraints/lane_func.sdc
METAL_MACRO_LEFS = $(LANE_MACRO_LEFS)
METAL_CORNERS := SS FF
METAL_TIMING_SCRIPTS := flow/lane/report_stage.tcl flow/lane/corner.tcl
METAL_TOML := signoff/lane_metal_rehearsal.toml
endif
METAL_ORFS = $(METAL_BUILD)/orfs
METAL_RESULTS = $(METAL_ORFS)/results/asap7/$(METAL_LEVEL)/metal

# patch and route
$(METAL_STAMPS)/apply: $(METAL_PATCH) $(METAL_BASE_RULE) FORCE
	$(call stamp,$@,$(call METAL_BASE_FILE,odb) $(METAL_PATCH) eco/metal/apply.tcl tools/metal-layout.mk,$(METAL_LAYERS))

$(METAL_BUILD)/route/routed.odb: $(METAL_STAMPS)/apply
	rm -rf $(@D) && mkdir -p $(@D)
	METAL_DATABASE=$(abspath $(call METAL_BASE_FILE,odb)) METAL_PATCH=$(abspath $(METAL_PATCH)) METAL_OUT=$(abspath $(@D)) \
	  METAL_SIGNAL_LAYERS=$(word 1,$(METAL_LAYERS)) METAL_CLOCK_LAYERS=$(word 2,$(METAL_LAYERS)) \
	  METAL_LAYER_ADJUSTMENT=$(word 3,$(METAL_LAYERS)) \
	  $(call metal_layout_script,eco/metal/apply.tcl) > $(@D)/apply.log 2>&1 || { tail -20 $(@D)/apply.log; exit 1; }
	@grep -E '^(metal change|router violations)' $(@D)/apply.log

# Final database, DEF and GDS by the flow's finishing steps. The flow reads
# the level's own constraints as the routed stage's.
$(METAL_LAYOUT)/$(METAL_DESIGN).def: $(METAL_BUILD)/route/routed.odb $(METAL_SDC)
	rm -rf $(METAL_ORFS) && mkdir -p $(METAL_RESULTS) $(@D)
	cp $< $(METAL_RESULTS)/6_1_fill.odb
	cp $(METAL_SDC) $(METAL_RESULTS)/5_route.sdc
	cp $(METAL_SDC) $(METAL_RESULTS)/6_1_fill.sdc
	$(if $(filter slice,$(METAL_LEVEL)),$(call metal_finish_slice,$(METAL_ORFS)),$(call metal_finish_lane,$(METAL_ORFS),$(call METAL_BASE_FILE,v))) \
	  > $(METAL_BUILD)/finish.log 2>&1 || { tail -20 $(METAL_BUILD)/finish.log; exit 1; }
	cp $(METAL_RESULTS)/6_final.odb $(@D)/$(METAL_DESIGN).odb
	cp $(METAL_RESULTS)/6_final.gds $(@D)/$(METAL_DESIGN).gds
	cp $(METAL_RESULTS)/6_final.v $(@D)/$(METAL_DESIGN).v
	cp $(METAL_RESULTS)/6_final.def $@

.PHONY: metal-eco-layout
metal-eco-layout: $(METAL_LAYOUT)/$(METAL_DESIGN).def

# Checks. Each writes a short report under checks/ and fails on a miss.
# METAL_CHECK_BASE and METAL_CHECK_LAYOUT name the folders compared, so that
# the fault runs can point them at planted copies.
METAL_CHECK_BASE ?= $(METAL_BASE)
METAL_CHECK_LAYOUT ?= $(METAL_LAYOUT)
METAL_CHECK_REPORTS ?= $(METAL_CHECKS)
METAL_CHECK_SDC ?= $(METAL_SDC)
METAL_LAYOUT_RULE = $(if $(filter $(METAL_LAYOUT),$(METAL_CHECK_LAYOUT)),$(METAL_LAYOUT)/$(METAL_DESIGN).def)

.PHONY: metal-eco-instances metal-eco-base-layers metal-eco-nets metal-eco-timing metal-eco-decks metal-eco-checks
metal-eco-instances: $(METAL_LAYOUT_RULE)
	@mkdir -p $(METAL_CHECK_REPORTS)
	python3 eco/metal/check_instances.py $(METAL_CHECK_BASE)/$(METAL_DESIGN).def $(METAL_CHECK_LAYOUT)/$(METAL_DESIGN).def \
	  $(METAL_CHECK_REPORTS)/instances.txt > /dev/null || { grep -v '^FAIL: ' $(METAL_CHECK_REPORTS)/instances.txt; \
	  grep -m 5 '^FAIL: ' $(METAL_CHECK_REPORTS)/instances.txt; exit 1; }
	@cat $(METAL_CHECK_REPORTS)/instances.txt

metal-eco-base-layers: $(METAL_LAYOUT_RULE)
	@mkdir -p $(METAL_CHECK_REPORTS)
	$(PYTHON_EXE) eco/metal/xor_base_layers.py --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  $(METAL_CHECK_BASE)/$(METAL_DESIGN).gds $(METAL_CHECK_LAYOUT)/$(METAL_DESIGN).gds $(METAL_CHECK_REPORTS)/base_layers.txt

metal-eco-nets: $(METAL_LAYOUT_RULE)
	@mkdir -p $(METAL_CHECK_REPORTS)
	python3 eco/metal/check_nets.py $(METAL_CHECK_BASE)/$(METAL_DESIGN).def $(METAL_CHECK_LAYOUT)/$(METAL_DESIGN).def \
	  $(METAL_BUILD)/route/nets_patched.txt $(METAL_CHECK_REPORTS)/nets.txt $(METAL_CHECK_REPORTS)/nets_routed_again.txt

# Setup and hold before and after, each layout extracted once as sign-off
# extracts it and timed by the level's stage timing script
METAL_TIMING = $(METAL_BUILD)/timing

$(METAL_STAMPS)/extract_%: FORCE
	$(call stamp,$@,$(if $(filter base,$*),$(call METAL_BASE_FILE,def),$(METAL_LAYOUT)/$(METAL_DESIGN).def) flow/extract.tcl tools/extract.mk,$(METAL_MACRO_LEFS))

$(METAL_TIMING)/base/$(METAL_DESIGN).spef: $(METAL_STAMPS)/extract_base $(METAL_BASE_RULE)
	@mkdir -p $(@D)
	$(call extract_layout,$(call METAL_BASE_FILE,def),$(METAL_MACRO_LEFS),$@)

$(METAL_TIMING)/changed/$(METAL_DESIGN).spef: $(METAL_STAMPS)/extract_changed $(METAL_LAYOUT)/$(METAL_DESIGN).def
	@mkdir -p $(@D)
	$(call extract_layout,$(METAL_LAYOUT)/$(METAL_DESIGN).def,$(METAL_MACRO_LEFS),$@)

# $(call metal_timing,DATABASE,SPEF,SDC,REPORTS)
# The slice's script reads constraints/slice_func.sdc under PROJECT_ROOT, so
# an SDC elsewhere must lie in a folder named constraints.
ifeq ($(METAL_LEVEL),slice)
define metal_timing
	@mkdir -p $(4)
	for corner in $(METAL_CORNERS); do \
	  case $$corner in SS) lib=$(SLICE_LANE_LIB);; FF) lib=$(SLICE_LANE_LIB_FAST);; esac; \
	  $(SLICE_SCRIPT_ENV) PROJECT_ROOT=$(abspath $(dir $(3))..) SLICE_DATABASE=$(abspath $(1)) SLICE_PARASITICS=$(abspath $(2)) \
	    SLICE_CORNER=$$corner SLICE_MODE=func \
	    SLICE_LANE_LIB_CORNER=$(abspath $$lib) SLICE_REPORT=$(abspath $(4))/summary_$$corner.txt \
	    $(call metal_layout_script,flow/slice/stage_timing.tcl) > $(4)/$$corner.log 2>&1 || { tail -5 $(4)/$$corner.log; exit 1; }; \
	done
endef
else
define metal_timing
	@mkdir -p $(4)
	for corner in $(METAL_CORNERS); do \
	  LANE_DB=$(abspath $(1)) LANE_SDC=$(abspath $(3)) LANE_REPORTS=$(abspath $(4)) LANE_CORNER=$$corner LANE_TAG=$$corner \
	    LANE_WIRES=$(abspath $(2)) $(call metal_layout_script,flow/lane/report_stage.tcl) > $(4)/$$corner.log 2>&1 \
	    || { tail -5 $(4)/$$corner.log; exit 1; }; \
	done
endef
endif

$(METAL_TIMING)/base/summary.txt: $(METAL_TIMING)/base/$(METAL_DESIGN).spef $(METAL_SDC) $(METAL_TIMING_SCRIPTS)
	$(call metal_timing,$(call METAL_BASE_FILE,odb),$<,$(METAL_SDC),$(@D))
	cat $(foreach corner,$(METAL_CORNERS),$(@D)/summary_$(corner).txt) > $@

$(METAL_TIMING)/changed/summary.txt: $(METAL_TIMING)/changed/$(METAL_DESIGN).spef $(METAL_SDC) $(METAL_TIMING_SCRIPTS)
	$(call metal_timing,$(METAL_LAYOUT)/$(METAL_DESIGN).odb,$<,$(METAL_SDC),$(@D))
	cat $(foreach corner,$(METAL_CORNERS),$(@D)/summary_$(corner).txt) > $@

# The check itself. A constraint other than the level's own (METAL_CHECK_SDC)
# times the changed layout again in a folder of its own.
METAL_CHANGED_TIMING = $(if $(filter $(METAL_SDC),$(METAL_CHECK_SDC)),$(METAL_TIMING)/changed,$(METAL_CHECK_REPORTS)/timing)

metal-eco-timing: $(METAL_TIMING)/base/summary.txt $(METAL_TIMING)/changed/summary.txt
	@mkdir -p $(METAL_CHECK_REPORTS)
	$(if $(filter $(METAL_SDC),$(METAL_CHECK_SDC)),,$(call metal_timing,$(METAL_LAYOUT)/$(METAL_DESIGN).odb,$(METAL_TIMING)/changed/$(METAL_DESIGN).spef,$(METAL_CHECK_SDC),$(METAL_CHANGED_TIMING)))
	python3 eco/metal/check_timing.py --corners "$(METAL_CORNERS)" $(METAL_TIMING)/base $(METAL_CHANGED_TIMING) $(METAL_CHECK_REPORTS)/timing.txt

# DRC and LVS by the sign-off command, in a folder of the change's own, on
# the files that the other checks read
METAL_SIGNOFF_OUT ?= $(METAL_BUILD)/signoff
METAL_SIGNOFF_VARS = -D layout=$(METAL_CHECK_LAYOUT) -D base=$(METAL_CHECK_BASE)

metal-eco-decks: $(METAL_LAYOUT_RULE)
	@mkdir -p $(METAL_CHECK_REPORTS)
	$(SIGNOFF) validate $(METAL_TOML)
	status=0; $(SIGNOFF) run $(METAL_TOML) -j 4 --only drc,lvs $(METAL_SIGNOFF_VARS) --out $(METAL_SIGNOFF_OUT) \
	  > $(METAL_CHECK_REPORTS)/decks.log 2>&1 || status=$$?; \
	{ grep -E '^[A-Z/]+ +(drc|lvs) |^SIGNOFF' $(METAL_CHECK_REPORTS)/decks.log || true; } | tee $(METAL_CHECK_REPORTS)/decks.txt; \
	test $$status = 0 && grep -q '^SIGNOFF PARTIAL' $(METAL_CHECK_REPORTS)/decks.log || { tail -20 $(METAL_CHECK_REPORTS)/decks.log; exit 1; }

metal-eco-checks: metal-eco-instances metal-eco-base-layers metal-eco-nets metal-eco-timing metal-eco-decks

# the two rehearsals
.PHONY: metal-eco-lane metal-eco-top
metal-eco-lane:
	$(MAKE) --no-print-directory METAL_LEVEL=lane metal-eco-layout
	$(MAKE) --no-print-directory -k METAL_LEVEL=lane metal-eco-checks

metal-eco-top:
	$(MAKE) --no-print-directory METAL_LEVEL=slice metal-eco-layout
	$(MAKE) --no-print-directory -k METAL_LEVEL=slice metal-eco-checks

# Fault runs: each check on a scratch copy with a fault planted, which it
# must fail. The run passes only if every check fails on its fault.
METAL_FAULTS = $(METAL_BUILD)/faults

.PHONY: metal-eco-faults
metal-eco-faults: $(METAL_LAYOUT)/$(METAL_DESIGN).def $(METAL_TIMING)/base/summary.txt $(METAL_TIMING)/changed/summary.txt
	rm -rf $(METAL_FAULTS) && mkdir -p $(METAL_FAULTS)
	$(PYTHON_EXE) eco/metal/faults/plant.py --design $(METAL_DESIGN) --sdc $(METAL_SDC) $(METAL_LAYOUT) $(METAL_FAULTS)
	METAL_MAKE="$(MAKE) --no-print-directory METAL_LEVEL=$(METAL_LEVEL) METAL_REHEARSAL=$(METAL_REHEARSAL) METAL_BASE=$(METAL_BASE)" \
	  bash eco/metal/faults/run.sh $(METAL_FAULTS) | tee $(METAL_FAULTS)/summary.txt
