# Setup loss between routed layouts of the slice: worst paths, the same
# endpoints at every stage, and clock arrivals by region and branch
#
#   make setup-loss SETUP_LOSS_LAYOUTS="1.0=FOLDER 1.1=FOLDER"
#
# Each FOLDER is a build folder of the base revision (lane/ and slice/).

include tools/analysis.mk

SETUP_LOSS_LAYOUTS ?= current=build
SETUP_LOSS_OUT ?= build/setup-loss
SETUP_LOSS_NAMES := $(foreach layout,$(SETUP_LOSS_LAYOUTS),$(firstword $(subst =, ,$(layout))))
setup_loss_folder = $(abspath $(word 2,$(subst =, ,$(filter $(1)=%,$(SETUP_LOSS_LAYOUTS)))))

SETUP_LOSS_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_ROOT=$(CURDIR) ANALYSIS_STARTS=res_ready \
  ANALYSIS_ENDPOINTS=$(abspath $(SETUP_LOSS_OUT))/endpoints.txt

# stage databases, their wires and clocks
SETUP_LOSS_STAGES := place_SS cts_SS cts_FF grt_SS grt_FF route_SS route_FF
setup_loss_database = $(call setup_loss_folder,$(1))/slice/orfs/results/asap7/slice/base/$(setup_loss_$(2)_database)
setup_loss_place_database := 3_6_place_repair_timing.odb
setup_loss_cts_database := 4_cts.odb
setup_loss_grt_database := 5_1_grt.odb
setup_loss_route_database := 5_route.odb
setup_loss_place_wires := ANALYSIS_PARASITICS=placement ANALYSIS_CLOCKS=ideal
setup_loss_cts_wires := ANALYSIS_PARASITICS=placement ANALYSIS_CLOCKS=propagated
setup_loss_grt_wires := ANALYSIS_PARASITICS=global_routing ANALYSIS_CLOCKS=propagated
setup_loss_route_wires := ANALYSIS_PARASITICS=extracted ANALYSIS_CLOCKS=propagated

setup_loss_lane_lib = $(call setup_loss_folder,$(1))/lane/views/tpmi_lane_$(if $(filter FF,$(2)),ff,ss).lib

.PHONY: setup-loss setup-loss-final
setup-loss: $(SETUP_LOSS_OUT)/tables.rst
setup-loss-final: $(foreach name,$(SETUP_LOSS_NAMES),$(SETUP_LOSS_OUT)/$(name)/final_SS/summary.tsv \
  $(SETUP_LOSS_OUT)/$(name)/final_FF/summary.tsv)

# $(eval $(call setup_loss_rules,NAME))
define setup_loss_rules
$(SETUP_LOSS_OUT)/$(1)/tpmi_slice.spef: $(call setup_loss_folder,$(1))/slice/final/tpmi_slice.def
	mkdir -p $$(@D)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_LEFS=$(call setup_loss_folder,$(1))/lane/views/tpmi_lane.lef \
	  EXTRACT_DEF=$$< EXTRACT_SPEF=$$(abspath $$@) \
	  $$(call extract_script,flow/extract.tcl) > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }

# The routed layout's worst 300 paths a group, from which the tables take
# the ten worst and the other layout's endpoints.
$(SETUP_LOSS_OUT)/$(1)/final_%/summary.tsv: $(SETUP_LOSS_OUT)/$(1)/tpmi_slice.spef
	$(SETUP_LOSS_ENV) ANALYSIS_CORNER=$$* ANALYSIS_LANE_LIB=$$(call setup_loss_lane_lib,$(1),$$*) \
	  ANALYSIS_DEF=$(call setup_loss_folder,$(1))/slice/final/tpmi_slice.def \
	  ANALYSIS_LANE_LEF=$(call setup_loss_folder,$(1))/lane/views/tpmi_lane.lef \
	  ANALYSIS_PARASITICS=spef ANALYSIS_SPEF=$$(abspath $$<) ANALYSIS_CLOCKS=propagated ANALYSIS_PATH_COUNT=300 \
	  ANALYSIS_OUT=$$(abspath $$(@D)) \
	  $$(call analysis_signoff_timing,flow/analysis/path_timing.tcl) > $$(@D).log 2>&1 || { tail -5 $$(@D).log; exit 1; }
	head -5 $$@

$(foreach stage,$(SETUP_LOSS_STAGES),$(SETUP_LOSS_OUT)/$(1)/$(stage)/summary.tsv): $(SETUP_LOSS_OUT)/$(1)/%/summary.tsv: $(SETUP_LOSS_OUT)/endpoints.txt
	$(SETUP_LOSS_ENV) ANALYSIS_CORNER=$$(lastword $$(subst _, ,$$*)) \
	  ANALYSIS_LANE_LIB=$$(call setup_loss_lane_lib,$(1),$$(lastword $$(subst _, ,$$*))) \
	  ANALYSIS_DATABASE=$$(call setup_loss_database,$(1),$$(firstword $$(subst _, ,$$*))) \
	  $$(setup_loss_$$(firstword $$(subst _, ,$$*))_wires) ANALYSIS_PATH_COUNT=10 ANALYSIS_OUT=$$(abspath $$(@D)) \
	  $$(call analysis_stage_timing,flow/analysis/path_timing.tcl) > $$(@D).log 2>&1 || { tail -5 $$(@D).log; exit 1; }
	head -5 $$@
endef
$(foreach name,$(SETUP_LOSS_NAMES),$(eval $(call setup_loss_rules,$(name))))

$(SETUP_LOSS_OUT)/endpoints.txt: $(foreach name,$(SETUP_LOSS_NAMES),$(SETUP_LOSS_OUT)/$(name)/final_SS/summary.tsv)
	python3 flow/analysis/setup_loss.py endpoints $(SETUP_LOSS_OUT) $(SETUP_LOSS_NAMES) > $@

$(SETUP_LOSS_OUT)/tables.rst: setup-loss-final \
  $(foreach name,$(SETUP_LOSS_NAMES),$(foreach stage,$(SETUP_LOSS_STAGES),$(SETUP_LOSS_OUT)/$(name)/$(stage)/summary.tsv))
	python3 flow/analysis/setup_loss.py tables $(SETUP_LOSS_OUT) \
	  $(foreach name,$(SETUP_LOSS_NAMES),$(name)=$(call setup_loss_folder,$(name))) > $@
