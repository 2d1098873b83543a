# Layout pictures for the README and the run records, drawn by OpenROAD from DEF

PICTURE_PLATFORM_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
PICTURE_SRAM_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram7_128x64.lef)
draw_picture = PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) PICTURE_PNG=$(3) PICTURE_UM_PER_PIXEL=$(4) \
  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > build/$(notdir $(3)).log 2>&1

SLICE_PLACED_DEF := $(SLICE_BUILD)/pictures/3_place.def

$(SLICE_PLACED_DEF): $(call SLICE_RESULTS,base)/3_place.odb flow/slice/write_def.tcl
	mkdir -p $(@D)
	SLICE_DATABASE=$< SLICE_DEF=$@ $(call slice_pnr_script,flow/slice/write_def.tcl) > $@.log 2>&1

.PHONY: pictures
pictures: $(LANE_DEFS)/3_place.def $(SLICE_PLACED_DEF)
	$(call draw_picture,$(PICTURE_PLATFORM_LEFS) $(PICTURE_SRAM_LEFS),$(LANE_DEFS)/3_place.def,runs/lane-placed.png,0.25)
	$(call draw_picture,$(PICTURE_PLATFORM_LEFS) $(SLICE_LANE_LEF),$(SLICE_PLACED_DEF),runs/slice-placed.png,0.8)

.PHONY: pictures-routed
pictures-routed: build/lane/final/tpmi_lane.def build/slice/final/tpmi_slice.def
	$(call draw_picture,$(PICTURE_PLATFORM_LEFS) $(PICTURE_SRAM_LEFS),build/lane/final/tpmi_lane.def,runs/lane-routed.png,0.25)
	$(call draw_picture,$(PICTURE_PLATFORM_LEFS) $(SLICE_LANE_LEF),build/slice/final/tpmi_slice.def,runs/slice-routed.png,0.8)

.PHONY: pictures-ceded
pictures-ceded: build/eco/final/tpmi_slice.def
	$(call draw_picture,$(PICTURE_PLATFORM_LEFS) $(SLICE_LANE_LEF),build/eco/final/tpmi_slice.def,runs/slice-ceded-routed.png,0.8)
