# Hand-off folders for chip integration, one a revision

HANDOFF_BUILD ?= build/handoff
HANDOFF_STAMPS := $(HANDOFF_BUILD)/stamps
HANDOFF_SCRIPTS := flow/handoff/handoff.mk flow/handoff/libraries.tcl flow/handoff/netlist.tcl flow/extract.tcl \
  flow/handoff/constraints.tcl flow/handoff/timing_model.tcl flow/handoff/read_back.tcl \
  flow/slice/write_abstract.tcl flow/slice/cover_abstract.py flow/slice/check_abstract.py flow/die/lef_die.py flow/handoff/spare_list.py
HANDOFF_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

# Physical views that the extraction reads beside the kit's cells, as
# sign-off does: the SRAMs in the lane, the lane's abstract in the slice.
HANDOFF_LEFS_lane := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
HANDOFF_LEFS_slice := $(HANDOFF_LEFS_lane) $(abspath $(LANE_VIEWS))/tpmi_lane.lef

# Final folder of each revision's routed slice. These, like the lane's files,
# are read as they stand and never rebuilt from here, so that no hand-off
# target starts a layout flow: make slice-final, or the engineering change
# for the ceded revision, comes first.
HANDOFF_FINAL_base := $(SLICE_FINAL)
HANDOFF_FINAL_ceded := build/eco/final
HANDOFF_WRITER_base := make slice-final
HANDOFF_WRITER_ceded := the engineering change

# $(call handoff_inputs,FILES,WHAT_WRITES_THEM)
handoff_inputs = for file in $(1); do test -f $$file || { echo "handoff: $$file is missing; $(2) writes it"; exit 1; }; done

.PHONY: handoff handoff-base handoff-ceded handoff-read-back
handoff: handoff-base handoff-ceded

# lane
# Both revisions carry the same lane files. The netlist and parasitics are
# written once here, the rest are the lane's own routed views.
HANDOFF_LANE := $(HANDOFF_BUILD)/lane
HANDOFF_LANE_VIEWS := $(LANE_VIEWS)/tpmi_lane.lef $(foreach corner,ss tt ff,$(LANE_VIEWS)/tpmi_lane_$(corner).lib) \
  $(LANE_FINAL)/tpmi_lane.gds

$(HANDOFF_STAMPS)/lane: FORCE
	@$(call handoff_inputs,$(LANE_FINAL)/tpmi_lane.odb $(HANDOFF_LANE_VIEWS),make lane-final lane-final-views)
	$(call stamp,$@,$(LANE_FINAL)/tpmi_lane.odb $(LANE_FINAL)/tpmi_lane.def flow/handoff/netlist.tcl flow/extract.tcl,)

$(HANDOFF_LANE)/tpmi_lane.spef: $(HANDOFF_STAMPS)/lane
	mkdir -p $(@D)
	rm -f $@ $(@D)/tpmi_lane.v
	$(HANDOFF_ENV) HANDOFF_DATABASE=$(abspath $(LANE_FINAL))/tpmi_lane.odb HANDOFF_NETLIST=$(abspath $(@D))/tpmi_lane.v \
	  $(call slice_pnr_script,flow/handoff/netlist.tcl) > $(@D)/netlist.log 2>&1 || { tail -5 $(@D)/netlist.log; exit 1; }
	$(HANDOFF_ENV) EXTRACT_DEF=$(abspath $(LANE_FINAL))/tpmi_lane.def EXTRACT_LEFS="$(HANDOFF_LEFS_lane)" EXTRACT_SPEF=$(abspath $@) \
	  $(call extract_script,flow/extract.tcl) > $(@D)/extract.log 2>&1 || { tail -5 $(@D)/extract.log; exit 1; }

# read-back
# Each level of a folder is read in sessions of one corner, the slice in
# each mode. $(call handoff_read_back,FOLDER,LOG_FOLDER)
HANDOFF_SESSIONS := slice:func:SS slice:func:TT slice:func:FF slice:shift:SS slice:shift:TT slice:shift:FF lane::SS lane::TT lane::FF

define handoff_read_back
	mkdir -p $(2)
	status=0; \
	for session in $(HANDOFF_SESSIONS); do \
	  IFS=: read level mode corner <<< "$$session"; \
	  log=$(2)/read_back_$$level$${mode:+_$$mode}_$$corner.log; \
	  $(HANDOFF_ENV) HANDOFF_FOLDER=$(abspath $(1)) HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    $(call slice_pnr_script,flow/handoff/read_back.tcl) > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO)' $$log || { tail -3 $$log; status=1; }; \
	  grep -q '^PASS .* messages:' $$log || status=1; \
	done; \
	exit $$status
endef

# Any folder, read back alone: make handoff-read-back HANDOFF_FOLDER=DIR
handoff-read-back:
	@test -n "$(HANDOFF_FOLDER)" || { echo "handoff-read-back: set HANDOFF_FOLDER"; exit 1; }
	$(call handoff_read_back,$(HANDOFF_FOLDER),$(HANDOFF_BUILD)/logs/$(notdir $(abspath $(HANDOFF_FOLDER))))

# one revision
# The folder is written under a new name, read back there, and takes its
# own name only once every check has passed.
# $(eval $(call handoff_revision,REVISION))
define handoff_revision
$(HANDOFF_STAMPS)/$(1): $(HANDOFF_LANE)/tpmi_lane.spef FORCE
	@$$(call handoff_inputs,$(addprefix $(HANDOFF_FINAL_$(1))/tpmi_slice.,odb def gds),$(HANDOFF_WRITER_$(1)))
	$$(call stamp,$$@,$(addprefix $(HANDOFF_FINAL_$(1))/tpmi_slice.,odb def gds) $(HANDOFF_LANE_VIEWS) \
	  $(HANDOFF_LANE)/tpmi_lane.spef $(HANDOFF_LANE)/tpmi_lane.v $(HANDOFF_SCRIPTS) constraints/slice_func.sdc constraints/slice_shift.sdc,)

$(HANDOFF_BUILD)/$(1)/SHA256SUMS: $(HANDOFF_STAMPS)/$(1)
	$$(call handoff_folder,$(1),$(abspath $(HANDOFF_FINAL_$(1))),$(abspath $(HANDOFF_BUILD)/$(1).new),$(HANDOFF_BUILD)/logs/$(1))

handoff-$(1): $(HANDOFF_BUILD)/$(1)/SHA256SUMS
	@grep -hE '^(PASS|FAIL)|insertion' $(HANDOFF_BUILD)/logs/$(1)/read_back_*.log
endef

# $(call handoff_folder,REVISION,FINAL_FOLDER,NEW_FOLDER,LOG_FOLDER)
define handoff_folder
	rm -rf $(3) $(4)
	mkdir -p $(3) $(4)

	# layout and abstract
	cp $(2)/tpmi_slice.gds $(3)/
	SLICE_DATABASE=$(2)/tpmi_slice.odb SLICE_ABSTRACT=$(3)/tpmi_slice.lef \
	  $(call slice_pnr_script,flow/slice/write_abstract.tcl) > $(4)/abstract.log 2>&1 || { tail -5 $(4)/abstract.log; exit 1; }
	python3 flow/slice/cover_abstract.py $(3)/tpmi_slice.lef $(2)/tpmi_slice.def $(SLICE_TECH_LEF) > $(4)/abstract_cover.txt
	python3 flow/slice/check_abstract.py $(3)/tpmi_slice.lef $(2)/tpmi_slice.def $(SLICE_TECH_LEF) | tee $(4)/abstract_check.txt

	# netlist and parasitics
	# The parasitics are extracted from the DEF that sign-off reads, with its
	# extractor and settings. The kit has one set of extraction rules, which
	# sign-off uses at every corner, so the three SPEF files are one extraction.
	$(HANDOFF_ENV) HANDOFF_DATABASE=$(2)/tpmi_slice.odb HANDOFF_NETLIST=$(3)/tpmi_slice.v \
	  $(call slice_pnr_script,flow/handoff/netlist.tcl) > $(4)/netlist.log 2>&1 || { tail -5 $(4)/netlist.log; exit 1; }
	$(HANDOFF_ENV) EXTRACT_DEF=$(2)/tpmi_slice.def EXTRACT_LEFS="$(HANDOFF_LEFS_slice)" EXTRACT_SPEF=$(3)/tpmi_slice_ss.spef \
	  $(call extract_script,flow/extract.tcl) > $(4)/extract.log 2>&1 || { tail -5 $(4)/extract.log; exit 1; }
	cp $(3)/tpmi_slice_ss.spef $(3)/tpmi_slice_tt.spef
	cp $(3)/tpmi_slice_ss.spef $(3)/tpmi_slice_ff.spef

	# stand-alone constraints of each mode
	for mode in func shift; do \
	  $(HANDOFF_ENV) HANDOFF_REVISION=$(1) HANDOFF_DATABASE=$(2)/tpmi_slice.odb HANDOFF_SPEF=$(3)/tpmi_slice_ss.spef \
	    $(foreach corner,ss tt ff,HANDOFF_LANE_LIB_$(corner)=$(abspath $(LANE_VIEWS))/tpmi_lane_$(corner).lib) \
	    HANDOFF_SDC=$(CURDIR)/constraints/slice_$$mode.sdc HANDOFF_SDC_OUT=$(3)/tpmi_slice_$$mode.sdc \
	    $(call slice_pnr_script,flow/handoff/constraints.tcl) > $(4)/constraints_$$mode.log 2>&1 \
	    || { tail -5 $(4)/constraints_$$mode.log; exit 1; }; \
	done

	# timing models, one mode and corner a session
	for view in func:SS func:TT func:FF shift:SS shift:TT shift:FF; do \
	  IFS=: read mode corner <<< "$$view"; \
	  tag=$$(tr A-Z a-z <<< $$corner); \
	  $(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DATABASE=$(2)/tpmi_slice.odb \
	    HANDOFF_SPEF=$(3)/tpmi_slice_$$tag.spef HANDOFF_LANE_LIB=$(abspath $(LANE_VIEWS))/tpmi_lane_$$tag.lib \
	    HANDOFF_SDC=$(3)/tpmi_slice_$$mode.sdc HANDOFF_MODEL_SDC=$(abspath $(4))/model_$${mode}_$$tag.sdc \
	    HANDOFF_LIB_OUT=$(3)/tpmi_slice_$${mode}_$$tag.lib \
	    $(call slice_pnr_script,flow/handoff/timing_model.tcl) > $(4)/model_$${mode}_$$tag.log 2>&1 \
	    || { tail -5 $(4)/model_$${mode}_$$tag.log; exit 1; }; \
	done

	# lane
	cp $(HANDOFF_LANE_VIEWS) $(HANDOFF_LANE)/tpmi_lane.v $(3)/
	for corner in ss tt ff; do cp $(HANDOFF_LANE)/tpmi_lane.spef $(3)/tpmi_lane_$$corner.spef; done

	# spare cells of both levels, for the chip's metal-only changes
	python3 flow/handoff/spare_list.py $(2)/tpmi_slice.def $(3)/tpmi_slice_spares.csv | tee $(4)/spares.txt
	python3 flow/handoff/spare_list.py $(LANE_FINAL)/tpmi_lane.def $(3)/tpmi_lane_spares.csv | tee -a $(4)/spares.txt

	# both abstracts, pins and obstructions inside their boxes
	python3 flow/die/lef_die.py $(3)/tpmi_slice.lef $(3)/tpmi_lane.lef | tee $(4)/abstract_die.txt

	$(call handoff_read_back,$(3),$(4))
	cd $(3) && sha256sum * > SHA256SUMS
	rm -rf $(HANDOFF_BUILD)/$(1)
	mv $(3) $(HANDOFF_BUILD)/$(1)
endef

$(eval $(call handoff_revision,base))
$(eval $(call handoff_revision,ceded))

# A folder's slice parasitics against those of a sign-off run of the same
# revision, by class of net:
#   make handoff-compare-base HANDOFF_SIGNOFF=OUT   (OUT of signoff run --only timing)
handoff-compare-%:
	@test -n "$(HANDOFF_SIGNOFF)" || { echo "handoff-compare: set HANDOFF_SIGNOFF to a sign-off run's folder"; exit 1; }
	python3 flow/handoff/compare_spef.py $(HANDOFF_BUILD)/$*/tpmi_slice_ss.spef $(HANDOFF_SIGNOFF)/parasitics/SS.spef \
	  $(HANDOFF_FINAL_$*)/tpmi_slice.def

# The lane's own Liberty views against views written the same way on the
# hand-off SPEF, arc by arc, at SS and FF
HANDOFF_VIEWS_COMPARE := $(HANDOFF_BUILD)/lane-views-on-spef

.PHONY: handoff-lane-views-compare
handoff-lane-views-compare: $(HANDOFF_LANE)/tpmi_lane.spef $(LANE_VIEWS)/tpmi_lane_ss.lib
	rm -rf $(HANDOFF_VIEWS_COMPARE) && mkdir -p $(HANDOFF_VIEWS_COMPARE)
	@status=0; \
	for corner in SS FF; do \
	  tag=$$(tr A-Z a-z <<< $$corner); \
	  LANE_DB=$(CURDIR)/$(LANE_FINAL)/tpmi_lane.odb LANE_SDC=$(CURDIR)/$(LANE_SDC) LANE_VIEWS=$(abspath $(HANDOFF_VIEWS_COMPARE)) \
	    LANE_CORNER=$$corner LANE_SPEF=$(abspath $(HANDOFF_LANE))/tpmi_lane.spef \
	    $(call run_layout_script,flow/lane/views_on_spef.tcl) > $(HANDOFF_VIEWS_COMPARE)/$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_VIEWS_COMPARE)/$$corner.log; status=1; continue; }; \
	  echo "$$corner:"; \
	  python3 flow/lane/compare_views.py $(LANE_VIEWS)/tpmi_lane_$$tag.lib $(HANDOFF_VIEWS_COMPARE)/tpmi_lane_$$tag.lib \
	    | tee $(HANDOFF_VIEWS_COMPARE)/compare_$$tag.txt || status=1; \
	done; \
	exit $$status
