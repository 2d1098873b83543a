# Command lines of the metal-only change's layout steps, on the router (tools/README.rst)

# layout scripts: $(call metal_layout_script,SCRIPT)
metal_layout_script = $(PNR_EXE) -threads $(TOOL_THREADS) -exit $(1)

# The flow's finishing steps on a changed database, FLOW_VARIANT metal.
# $(call metal_finish_lane,WORK_HOME,NETLIST)
metal_finish_lane = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
  LANE_NETLIST=$(abspath $(2)) LANE_WORK=$(abspath $(1)) $(FLOW_TOOL_VARS) FLOW_VARIANT=metal \
  do-6_final.sdc do-6_report do-gds

# The slice keeps its base revision's outline settings under the new variant.
# $(call metal_finish_slice,WORK_HOME)
metal_finish_slice = $(call SLICE_ORFS_REVISION,base) FLOW_VARIANT=metal WORK_HOME=$(abspath $(1)) \
  do-6_final.sdc do-6_report do-gds
