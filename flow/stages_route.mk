# Stages of the biwa_ncm flow from the placed design to the routed DEF and GDS

ROUTE_CONFIG = flow/config_route.mk
ROUTE_SCRIPTS = $(ROUTE_CONFIG) flow/parasitics.tcl flow/route_report.tcl flow/lane_report.tcl flow/cts_prepare.tcl flow/cts.tcl \
  flow/scan_reorder.tcl flow/global_route.tcl flow/detail_route.tcl flow/eco.tcl flow/leakage.tcl flow/final_timing.tcl \
  flow/final_report.tcl flow/stages_route.mk
CTS_DEF = $(FLOW_BUILD)/cts/$(DESIGN_NAME).def
GLOBAL_ROUTE_DEF = $(FLOW_BUILD)/global_route/$(DESIGN_NAME).def
ROUTED_DEF = $(FLOW_BUILD)/route/$(DESIGN_NAME).def
ECO_DEF = $(FLOW_BUILD)/eco/$(DESIGN_NAME).def
LEAKAGE_DEF = $(FLOW_BUILD)/leakage/$(DESIGN_NAME).def
FINAL_DIR = $(FLOW_BUILD)/final
FINAL_DEF = $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_NAME).gds
LAYOUT_LOGS = $(FLOW_BUILD)/orfs/logs/asap7/$(DESIGN_NAME)/base
IMAGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: cts global-route route eco leakage final layout-image

# Clock tree, with timing repaired at both corners
cts: $(CTS_DEF)

$(STAMPS)/cts.sha256: $(PLACED_DEF) FORCE
	$(call update_stamp,$(LAYOUT_RESULTS)/3_place.odb $(FUNC_SDC) $(ROUTE_SCRIPTS),$(NUM_CORES))

$(CTS_DEF): $(STAMPS)/cts.sha256
	@start=$$(date +%s); \
	$(ROUTE_LAYOUT_MAKE) do-cts && \
	VIEW_ODB=$(LAYOUT_RESULTS)/4_cts.odb VIEW_DEF=$@ $(LAYOUT_SCRIPT) flow/write_views.tcl && \
	echo "cts $$(( $$(date +%s) - $$start )) s" >> $(FLOW_REPORTS)/stage_times.txt
	@cat $(FLOW_REPORTS)/cts_tree_timing.txt $(FLOW_REPORTS)/cts_timing.txt

# Global routing, with repair on its estimate
global-route: $(GLOBAL_ROUTE_DEF)

$(STAMPS)/global_route.sha256: $(CTS_DEF) FORCE
	$(call update_stamp,$(LAYOUT_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS),$(NUM_CORES))

$(GLOBAL_ROUTE_DEF): $(STAMPS)/global_route.sha256
	@start=$$(date +%s); \
	$(ROUTE_LAYOUT_MAKE) do-grt && \
	VIEW_ODB=$(LAYOUT_RESULTS)/5_1_grt.odb VIEW_DEF=$@ $(LAYOUT_SCRIPT) flow/write_views.tcl && \
	echo "global-route $$(( $$(date +%s) - $$start )) s" >> $(FLOW_REPORTS)/stage_times.txt
	@sed -n '/Final congestion report/,/^Total/p;/Tightest area/p' $(LAYOUT_LOGS)/5_1_grt.log \
	  > $(FLOW_REPORTS)/global_route_congestion.txt; \
	cat $(FLOW_REPORTS)/global_route_congestion.txt $(FLOW_REPORTS)/global_route_timing.txt

# Detailed routing and fill
route: $(ROUTED_DEF)

$(STAMPS)/route.sha256: $(GLOBAL_ROUTE_DEF) FORCE
	$(call update_stamp,$(LAYOUT_RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS),$(NUM_CORES))

$(ROUTED_DEF): $(STAMPS)/route.sha256
	@start=$$(date +%s); \
	$(ROUTE_LAYOUT_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	VIEW_ODB=$(LAYOUT_RESULTS)/5_route.odb VIEW_DEF=$@ $(LAYOUT_SCRIPT) flow/write_views.tcl && \
	echo "route $$(( $$(date +%s) - $$start )) s" >> $(FLOW_REPORTS)/stage_times.txt
	@cat $(FLOW_REPORTS)/detail_route_drc.txt

# ECO on the routed database: repair from extraction and new routes for the touched nets, or the
# routed database unchanged when nothing fails. The script runs through a pipe, so its report must end
# with a result line for the stage to pass.
eco: $(ECO_DEF)

$(STAMPS)/eco.sha256: $(ROUTED_DEF) FORCE
	$(call update_stamp,$(LAYOUT_RESULTS)/5_3_fillcell.odb $(FUNC_SDC) $(ROUTE_SCRIPTS),$(NUM_CORES))

$(ECO_DEF): $(STAMPS)/eco.sha256
	mkdir -p $(dir $@)
	rm -f $(FLOW_REPORTS)/eco_changes.txt
	@start=$$(date +%s); \
	$(ROUTE_LAYOUT_MAKE) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run > /dev/null && \
	grep -q '^result ' $(FLOW_REPORTS)/eco_changes.txt && \
	VIEW_ODB=$(LAYOUT_RESULTS)/5_4_eco.odb VIEW_DEF=$@ $(LAYOUT_SCRIPT) flow/write_views.tcl && \
	echo "eco $$(( $$(date +%s) - $$start )) s" >> $(FLOW_REPORTS)/stage_times.txt || \
	{ tail -20 $(LAYOUT_LOGS)/5_4_eco.log; exit 1; }
	@grep -v '^cell \|^net ' $(FLOW_REPORTS)/eco_changes.txt

# Leakage recovery: threshold-voltage swaps by slack on the routed database (flow/leakage.tcl). It and
# the final stage read the RVT libraries as well, since only they hold RVT cells.
leakage: $(LEAKAGE_DEF)

$(STAMPS)/leakage.sha256: $(ECO_DEF) FORCE
	$(call update_stamp,$(LAYOUT_RESULTS)/5_4_eco.odb $(FUNC_SDC) $(ROUTE_SCRIPTS),$(NUM_CORES))

$(LEAKAGE_DEF): $(STAMPS)/leakage.sha256
	mkdir -p $(dir $@)
	rm -f $(FLOW_REPORTS)/leakage_changes.txt
	@start=$$(date +%s); \
	$(ROUTE_LAYOUT_MAKE) READ_RVT=1 RUN_SCRIPT=$(CURDIR)/flow/leakage.tcl \
	  RUN_LOG_NAME_STEM=5_5_leakage run > /dev/null && \
	grep -q '^result ' $(FLOW_REPORTS)/leakage_changes.txt && \
	VIEW_ODB=$(LAYOUT_RESULTS)/5_route.odb VIEW_DEF=$@ $(LAYOUT_SCRIPT) flow/write_views.tcl && \
	echo "leakage $$(( $$(date +%s) - $$start )) s" >> $(FLOW_REPORTS)/stage_times.txt || \
	{ tail -20 $(LAYOUT_LOGS)/5_5_leakage.log; exit 1; }
	@grep -v '^cell ' $(FLOW_REPORTS)/leakage_changes.txt

# Extraction, final timing, the final DEF and the GDS merged with the cells' layouts, and a picture
final: $(FINAL_GDS) layout-image

$(STAMPS)/final.sha256: $(LEAKAGE_DEF) FORCE
	$(call update_stamp,$(LAYOUT_RESULTS)/5_route.odb $(FUNC_SDC) $(ROUTE_SCRIPTS),$(NUM_CORES))

$(FINAL_GDS): $(STAMPS)/final.sha256
	mkdir -p $(FINAL_DIR)
	@start=$$(date +%s); \
	$(ROUTE_LAYOUT_MAKE) READ_RVT=1 do-finish && $(ROUTE_LAYOUT_MAKE) READ_RVT=1 do-gds && \
	cp $(LAYOUT_RESULTS)/6_final.def $(FINAL_DEF) && \
	cp $(LAYOUT_RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN_NAME).v && \
	cp $(LAYOUT_RESULTS)/6_final.gds $@ && \
	cp $(FLOW_REPORTS)/scan_chains.txt $(FINAL_DIR)/scan_chains.txt && \
	echo "final $$(( $$(date +%s) - $$start )) s" >> $(FLOW_REPORTS)/stage_times.txt
	@cat $(FLOW_REPORTS)/final_timing.txt

layout-image: $(FLOW_REPORTS)/route.png

$(FLOW_REPORTS)/route.png: $(FINAL_GDS) flow/layout_image.tcl
	IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$@ $(IMAGE_SCRIPT) flow/layout_image.tcl
