# No shape outside the die: the routed lane, both slice revisions and any
# abstract

DIE_CHECKS := build/die-checks
DIE_KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
DIE_LEFS_lane = $(DIE_KIT_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
DIE_LEFS_slice = $(DIE_KIT_LEFS) $(abspath $(SLICE_LANE_LEF))

.PHONY: die-checks die-lane die-base die-ceded die-layout

# Each layout is read three ways: the DEF with the LEFs, the database, and
# the GDS against the DEF's die.
# $(call die_check,NAME,FOLDER,DESIGN,LEFS)
define die_check
	@for file in $(2)/$(3).def $(2)/$(3).odb $(2)/$(3).gds; do \
	  test -f $$file || { echo "FAIL die/read: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(DIE_CHECKS)/$(1) && mkdir -p $(DIE_CHECKS)/$(1)
	@status=0; \
	for layout in $(3).def $(3).odb; do \
	  CHECK_LEFS="$(4)" CHECK_LAYOUT=$(abspath $(2))/$$layout CHECK_REPORT=$(abspath $(DIE_CHECKS))/$(1)/outside_$$layout.txt \
	    $(call slice_pnr_script,flow/die/outside_die.tcl) > $(DIE_CHECKS)/$(1)/outside_$$layout.log 2>&1 || status=1; \
	  echo "$(1) $$layout:"; grep -E '^(PASS|FAIL)|ERROR|Error' $(DIE_CHECKS)/$(1)/outside_$$layout.log || status=1; \
	done; \
	echo "$(1) $(3).gds:"; \
	python3 flow/die/gds_die.py $(2)/$(3).gds $(2)/$(3).def || status=1; \
	exit $$status
endef

# Every level runs, so that one miss does not hide the others.
die-checks:
	@status=0; \
	for level in die-lane die-base die-ceded; do \
	  $(MAKE) --no-print-directory $$level || { echo "die-checks: $$level failed"; status=1; }; \
	done; \
	exit $$status

die-lane:
	$(call die_check,lane,$(LANE_FINAL),tpmi_lane,$(DIE_LEFS_lane))

die-base:
	$(call die_check,base,$(SLICE_FINAL),tpmi_slice,$(DIE_LEFS_slice))

die-ceded:
	$(call die_check,ceded,$(CEDED_FINAL),tpmi_slice,$(DIE_LEFS_slice))

# Any routed slice folder: make die-layout DIE_FOLDER=DIR DIE_NAME=NAME
die-layout:
	@test -n "$(DIE_FOLDER)" -a -n "$(DIE_NAME)" || { echo "die-layout: set DIE_FOLDER and DIE_NAME"; exit 1; }
	$(call die_check,$(DIE_NAME),$(DIE_FOLDER),tpmi_slice,$(DIE_LEFS_slice))
