# Hand-off views of the final layout: GDS, abstract LEF, timing models at SS, TT and FF, netlist,
# extracted parasitics and the constraints of both modes

VIEWS_DIR = $(FLOW_BUILD)/views
VIEW_CORNERS = SS TT FF
corner_libs = $(foreach vt,LVT SLVT,$(foreach part,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(part))) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: views
views: $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_GDS) $(LAYOUT_RESULTS)/6_final.spef $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS_DIR)/
	mv $(VIEWS_DIR)/6_final.spef $(VIEWS_DIR)/$(DESIGN_NAME).spef
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEWS_DIR)/model_func.sdc
	$(foreach corner,$(VIEW_CORNERS),HANDOFF_CORNER=$(corner) HANDOFF_LIBS="$(call corner_libs,$(corner))" \
	  HANDOFF_ODB=$(LAYOUT_RESULTS)/6_final.odb HANDOFF_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME).spef \
	  HANDOFF_SDC=$(VIEWS_DIR)/model_func.sdc HANDOFF_DIR=$(VIEWS_DIR) \
	  HANDOFF_FIRST=$(if $(filter $(corner),$(firstword $(VIEW_CORNERS))),1,0) \
	  $(LAYOUT_SCRIPT) flow/handoff.tcl > $(VIEWS_DIR)/$(corner).log 2>&1 || { tail $(VIEWS_DIR)/$(corner).log; exit 1; };)
	rm $(VIEWS_DIR)/model_func.sdc
	ls -l $(VIEWS_DIR)
