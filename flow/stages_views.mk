# Hand-off views of the final layout and its sign-off run: GDS, abstract LEF, timing models at SS, TT
# and FF, the signed-off netlist and parasitics, and the constraints of both modes

VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)
VIEWS_ODB = $(LAYOUT_RESULTS)/6_final.odb
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
lower = $(shell echo $(1) | tr A-Z a-z)
corner_libs = $(foreach vt,LVT SLVT,$(foreach part,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(part))) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
VIEWS_INPUTS = $(VIEWS_ODB) $(FINAL_GDS) $(VIEWS_SIGNOFF)/layout/final.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_SIGNOFF)/parasitics/$(corner).spef)

.PHONY: views views-write views-check views-check-selftest

views: $(FINAL_GDS)
	$(MAKE) --no-print-directory views-write

# The views of a finished layout and sign-off run, which may lie in another build (FLOW_BUILD, VIEWS_SIGNOFF)
views-write:
	@for file in $(VIEWS_INPUTS); do \
	  test -f $$file || { echo "views: $$file is missing; the views need the final layout and its sign-off run"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(DESIGN_NAME).gds
	cp $(VIEWS_SIGNOFF)/layout/final.v $(VIEWS_DIR)/$(DESIGN_NAME).v
	$(foreach corner,$(VIEW_CORNERS),cp $(VIEWS_SIGNOFF)/parasitics/$(corner).spef \
	  $(VIEWS_DIR)/$(DESIGN_NAME)_$(call lower,$(corner)).spef &&) true
	$(foreach mode,$(VIEW_MODES),env -u SCAN_ENABLE_FREE HANDOFF_CORNERS="$(VIEW_CORNERS)" \
	  $(foreach corner,$(VIEW_CORNERS),HANDOFF_LIBS_$(corner)="$(call corner_libs,$(corner))" \
	    HANDOFF_SPEF_$(corner)=$(VIEWS_SIGNOFF)/parasitics/$(corner).spef) \
	  HANDOFF_ODB=$(VIEWS_ODB) HANDOFF_MODE_SDC=constraints/$(DESIGN_NAME)_$(mode).sdc \
	  HANDOFF_OUT=$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc \
	  $(LAYOUT_SCRIPT) flow/handoff_sdc.tcl > $(VIEWS_DIR)/logs/sdc_$(mode).log 2>&1 || \
	  { tail $(VIEWS_DIR)/logs/sdc_$(mode).log; exit 1; };)
	grep -v '^set_driving_cell' $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc > $(VIEWS_DIR)/logs/model_func.sdc
	$(foreach corner,$(VIEW_CORNERS),HANDOFF_CORNER=$(corner) HANDOFF_LIBS="$(call corner_libs,$(corner))" \
	  HANDOFF_ODB=$(VIEWS_ODB) HANDOFF_SPEF=$(VIEWS_SIGNOFF)/parasitics/$(corner).spef \
	  HANDOFF_SDC=$(VIEWS_DIR)/logs/model_func.sdc HANDOFF_DIR=$(VIEWS_DIR) \
	  HANDOFF_FIRST=$(if $(filter $(corner),$(firstword $(VIEW_CORNERS))),1,0) HANDOFF_SUPPLY_LAYER=M9 \
	  $(LAYOUT_SCRIPT) flow/handoff.tcl > $(VIEWS_DIR)/logs/$(corner).log 2>&1 && \
	  python3 scripts/views/derate_arcs.py $(VIEWS_DIR)/$(DESIGN_NAME)_$(call lower,$(corner)).lib \
	    $(VIEWS_DIR)/logs/model_func.sdc || { tail $(VIEWS_DIR)/logs/$(corner).log; exit 1; };)
	ls -l $(VIEWS_DIR)
