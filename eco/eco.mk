# Ceded-strip revision, an engineering change on the base revision's routed slice

ECO_BUILD := $(CURDIR)/build/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_FINAL := $(ECO_BUILD)/final
ECO_REPORTS := $(SLICE_REPORTS)/ceded
ECO_RESULTS := $(ECO_BUILD)/orfs/results/asap7/slice/ceded
ECO_SCRIPT_ENV = $(SLICE_SCRIPT_ENV) SLICE_LANE_LIB_FAST=$(abspath $(SLICE_LANE_LIB_FAST)) ECO_BUILD=$(ECO_BUILD)

# The base revision's database is read, never written. Its make rules are
# the base revision's own.
ECO_START := $(SLICE_FINAL)/tpmi_slice.odb
ECO_LOAD_FILES := eco/load.tcl constraints/slice_func.sdc $(SLICE_LANE_LIB) $(SLICE_LANE_LIB_FAST)

# outline, grid, pins, band cells and the routes of the nets they touch
$(ECO_STAMPS)/route: $(SLICE_FINAL)/tpmi_slice.def FORCE
	$(call stamp,$@,$(ECO_START) $(ECO_LOAD_FILES) eco/ceded.tcl flow/slice/outline.tcl flow/slice/pdn.tcl \
	  flow/slice/m7_reserve.tcl flow/slice/grid_edges.tcl flow/slice/route_capacity.tcl,$(SLICE_THREADS))

$(ECO_BUILD)/3_route.odb: $(ECO_STAMPS)/route
	mkdir -p $(ECO_BUILD)
	$(ECO_SCRIPT_ENV) ECO_DATABASE=$(abspath $(ECO_START)) \
	  $(call slice_pnr_script,eco/ceded.tcl) > $(ECO_BUILD)/ceded.log 2>&1 || { tail -20 $(ECO_BUILD)/ceded.log; exit 1; }
	grep -E '^(cede|band|north pins|nets to|grid shapes cut|band cells)|Number of violations' $(ECO_BUILD)/ceded.log | tail -8

# The ceded floorplan: the new outline, grid and pins, written before any
# cell moves. The ceded power sources are derived from it.
$(ECO_BUILD)/1_outline.odb: $(ECO_BUILD)/3_route.odb

# repair on extracted wires and fill, into the finishing stage of the flow
$(ECO_STAMPS)/repair: $(ECO_BUILD)/3_route.odb FORCE
	$(call stamp,$@,$(ECO_BUILD)/3_route.odb $(ECO_LOAD_FILES) eco/repair.tcl $(SLICE_ROUTE_ECO) flow/slice/signoff_repair.tcl \
	  flow/extract.tcl tools/extract.mk,$(SLICE_THREADS))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/repair
	mkdir -p $(ECO_RESULTS)
	$(ECO_SCRIPT_ENV) ECO_DATABASE=$(ECO_BUILD)/3_route.odb ECO_ROUTED_REPAIR=$(SLICE_ROUTE_ECO) ECO_FILL_DATABASE=$@ \
	  $(call slice_pnr_script,eco/repair.tcl) > $(ECO_BUILD)/repair.log 2>&1 || { tail -20 $(ECO_BUILD)/repair.log; exit 1; }
	cp $(SLICE_BASE)/5_route.sdc $(SLICE_BASE)/6_1_fill.sdc $(ECO_RESULTS)/

# final database, DEF and merged GDS by the flow's finishing steps
ECO_ORFS = $(call SLICE_ORFS_REVISION,ceded) WORK_HOME=$(ECO_BUILD)/orfs

$(ECO_FINAL)/tpmi_slice.def: $(ECO_RESULTS)/6_1_fill.odb $(SLICE_LANE_GDS)
	mkdir -p $(ECO_REPORTS) $(ECO_FINAL)
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/tpmi_slice.odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/tpmi_slice.gds
	cp $(ECO_RESULTS)/6_final.def $@
	$(call extract_layout,$@,$(abspath $(SLICE_LANE_LEF)),$(ECO_FINAL)/tpmi_slice.spef)
	$(call slice_stage_timing,$(ECO_FINAL)/tpmi_slice.odb,$(abspath $(ECO_FINAL))/tpmi_slice.spef,final,ceded,func shift)
	$(call slice_clock_report,$(ECO_FINAL)/tpmi_slice.odb,$(abspath $(ECO_FINAL))/tpmi_slice.spef,final,ceded)

.PHONY: eco-ceded
eco-ceded: $(ECO_FINAL)/tpmi_slice.def

# Whole sign-off of the ceded revision, one whole run on the machine at a
# time as for the base revision. The power sources are derived first.
CEDED_SIGNOFF_FLAGS ?=

.PHONY: ceded-signoff scan-shift-ceded flat-timing-ceded
ceded-signoff: $(ECO_FINAL)/tpmi_slice.def
	$(MAKE) --no-print-directory slice-power-sources-ceded
	while test -e $(SLICE_SIGNOFF_LOCK); do sleep 30; done
	echo $$$$ > $(SLICE_SIGNOFF_LOCK); status=0; \
	$(SIGNOFF) run signoff/slice_ceded.toml -j $(SLICE_SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(CEDED_SIGNOFF_FLAGS) \
	  --out build/signoff/slice_ceded || status=$$?; \
	rm -f $(SLICE_SIGNOFF_LOCK); exit $$status

# scan shift and flat timing on the ceded revision's routed netlist
scan-shift-ceded: $(ECO_FINAL)/tpmi_slice.def
	$(MAKE) --no-print-directory scan-shift-slice SCAN_SLICE_LAYOUT=$(ECO_RESULTS) SCAN_BUILD=build/scan-ceded

flat-timing-ceded: $(ECO_FINAL)/tpmi_slice.def
	$(MAKE) --no-print-directory flat-timing SCAN_SLICE_LAYOUT=$(ECO_RESULTS) FLAT_SLICE_SPEF=$(ECO_FINAL)/tpmi_slice.spef \
	  FLAT_BUILD=build/flat-timing-ceded
