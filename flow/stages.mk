# Stages of the biwa_ncm flow, from the RTL to the placed DEF

FLOW_BUILD ?= build/flow
DESIGN_NAME = biwa_ncm
DESIGN_JSON ?= design.json
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
STAMPS = $(FLOW_BUILD)/stamps
FLOW_REPORTS = $(FLOW_BUILD)/reports

# Sources, from design.json
json_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))')
RTL_FILES ?= $(call json_list,files)
RTL_INCLUDES ?= $(call json_list,inc)
SYNTH_PARAMETERS ?=

FUNC_SDC = constraints/$(DESIGN_NAME)_func.sdc
SHIFT_SDC = constraints/$(DESIGN_NAME)_shift.sdc

# Libraries at the slow corner: LVT, then SLVT, then the SRAMs
SYNTH_VTS ?= LVT SLVT
slow_libs = $(foreach part,AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz \
  OA_$(1)_SS_nldm_211120.lib.gz SIMPLE_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(part))
SYNTH_LIB_FILES = $(foreach vt,$(SYNTH_VTS),$(call slow_libs,$(vt)))
MACROS = fakeram7_256x256 fakeram7_64x256 fakeram_256x64
SYNTH_MACRO_LIB_FILES = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_SL
SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_L

# Outputs
SYNTH_DIR = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
LAYOUT_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/$(DESIGN_NAME)/base
FLOORPLAN_DEF = $(FLOW_BUILD)/floorplan/$(DESIGN_NAME).def
PLACED_DIR = $(FLOW_BUILD)/place
PLACED_DEF = $(PLACED_DIR)/$(DESIGN_NAME).def
EQUIV_DIR = $(FLOW_BUILD)/equivalence
EARLY_DIR = $(FLOW_BUILD)/early

FLOW_SCRIPTS = $(filter-out $(ROUTE_SCRIPTS) flow/eco_detect.tcl flow/eco_image.tcl,$(wildcard flow/*.tcl)) flow/config.mk tools/flow.mk flow/stages.mk
comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

.PHONY: synth floorplan place equivalence early check-floorplan check-floorplan-selftest FORCE
FORCE:

# Content stamps
# A stamp holds the sha256 of a stage's inputs and settings and is rewritten only when that text
# changes, so its date moves only then and a stage is redone on a change of content alone.
define update_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sha256: FORCE
	$(if $(strip $(RTL_FILES)),,$(error No RTL: $(DESIGN_JSON) lists no files))
	$(call update_stamp,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(SYNTH_LIB_FILES) $(SYNTH_MACRO_LIB_FILES), \
	  $(SYNTH_PARAMETERS) | $(RTL_INCLUDES) | $(SYNTH_DONT_USE) | $(SYNTH_CLOCK_GATE) | $(NUM_CORES))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) $(FLOW_REPORTS)
	@start=$$(date +%s); \
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(SYNTH_DIR) SYNTH_REPORT_DIR=$(FLOW_REPORTS) NUM_CORES=$(NUM_CORES) \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" SYNTH_MACRO_LIB_FILES="$(SYNTH_MACRO_LIB_FILES)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_SDC=$(FUNC_SDC) SCAN_ENABLE_FREE=1 \
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - $$start )) s" >> $(FLOW_REPORTS)/stage_times.txt
	@grep -E '^(cells|registers|area|worst|total)' $(FLOW_REPORTS)/synth_results.txt

# Floorplan: outline, pins, macros, taps, grid, scan swap
floorplan: $(FLOORPLAN_DEF)

$(STAMPS)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call update_stamp,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_SCRIPTS),$(NUM_CORES))

$(FLOORPLAN_DEF): $(STAMPS)/floorplan.sha256
	mkdir -p $(LAYOUT_RESULTS) $(dir $@)
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	@start=$$(date +%s); \
	$(LAYOUT_MAKE) do-1_synth do-floorplan && \
	VIEW_ODB=$(LAYOUT_RESULTS)/2_floorplan.odb VIEW_DEF=$@ $(LAYOUT_SCRIPT) flow/write_views.tcl && \
	echo "floorplan $$(( $$(date +%s) - $$start )) s" >> $(FLOW_REPORTS)/stage_times.txt

# Placement: scan stitching, global and detailed placement, the placed DEF and netlists
place: $(PLACED_DEF)

$(STAMPS)/place.sha256: $(FLOORPLAN_DEF) FORCE
	$(call update_stamp,$(FLOORPLAN_DEF) $(LAYOUT_RESULTS)/2_floorplan.odb $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_SCRIPTS),$(NUM_CORES))

$(PLACED_DEF): $(STAMPS)/place.sha256
	mkdir -p $(PLACED_DIR)
	@start=$$(date +%s); \
	$(LAYOUT_MAKE) do-place && \
	VIEW_ODB=$(LAYOUT_RESULTS)/3_place.odb VIEW_DEF=$@ VIEW_NETLIST=$(PLACED_DIR)/$(DESIGN_NAME).v \
	VIEW_EQUIV_NETLIST=$(PLACED_DIR)/$(DESIGN_NAME)_no_scan_out.v $(LAYOUT_SCRIPT) flow/write_views.tcl && \
	cp $(FLOW_REPORTS)/scan_chains.txt $(PLACED_DIR)/scan_chains.txt && \
	echo "place $$(( $$(date +%s) - $$start )) s" >> $(FLOW_REPORTS)/stage_times.txt
	@cat $(FLOW_REPORTS)/place_global_place_timing.txt $(FLOW_REPORTS)/place_detail_place_timing.txt

# Equivalence of the placed netlist, scan inserted, with the RTL
equivalence: $(STAMPS)/equivalence.pass

$(STAMPS)/equivalence.sha256: $(PLACED_DEF) FORCE
	$(call update_stamp,$(PLACED_DIR)/$(DESIGN_NAME)_no_scan_out.v $(RTL_FILES) $(EQUIV_JOB) tools/flow.mk, \
	  $(SYNTH_PARAMETERS) | $(RTL_INCLUDES))

# The checker refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one level below.
$(STAMPS)/equivalence.pass: $(STAMPS)/equivalence.sha256
	rm -f $@
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@start=$$(date +%s); \
	$(EQUIV_REFERENCE) --top $(DESIGN_NAME) $(addprefix --lib ,$(SYNTH_LIB_FILES) $(SYNTH_MACRO_LIB_FILES)) \
	  $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -G ,$(SYNTH_PARAMETERS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) && \
	cp $(PLACED_DIR)/$(DESIGN_NAME)_no_scan_out.v $(EQUIV_DIR)/in/net.v && \
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints && \
	sed -e 's|@TOP@|$(DESIGN_NAME)|' -e 's|@THREADS@|$(NUM_CORES)|' \
	  -e "s|@LIBS@|$(call quoted_list,$(SYNTH_LIB_FILES) $(SYNTH_MACRO_LIB_FILES))|" \
	  $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml && \
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_CHECK) job.yaml > run.log 2>&1; status=$$?; cd $(CURDIR); \
	tail -5 $(EQUIV_DIR)/run.log; \
	echo "equivalence $$(( $$(date +%s) - $$start )) s, exit $$status" >> $(FLOW_REPORTS)/stage_times.txt; \
	test $$status -eq 0
	touch $@

# Early sign-off: constraints and taps on the placed DEF
early: $(STAMPS)/early.pass

$(STAMPS)/early.sha256: $(PLACED_DEF) FORCE
	$(call update_stamp,$(PLACED_DEF) $(FUNC_SDC) $(SHIFT_SDC) $(wildcard signoff/*.toml) $(DESIGN_JSON) $(RTL_FILES),)

$(STAMPS)/early.pass: $(STAMPS)/early.sha256
	rm -f $@
	@start=$$(date +%s); \
	$(SIGNOFF_EARLY) signoff/$(DESIGN_NAME).toml --early $(PLACED_DEF) --out $(EARLY_DIR); status=$$?; \
	echo "early $$(( $$(date +%s) - $$start )) s, exit $$status" >> $(FLOW_REPORTS)/stage_times.txt; \
	test $$status -eq 0
	touch $@

# Floorplan and scan targets, on the floorplan and the placed design
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
	  $(addprefix --lef ,$(wildcard $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef))

# The check must fail on a floorplan that breaks its targets, with failures that it names, not a crash
check-floorplan-selftest:
	@mkdir -p $(FLOW_BUILD)
	@if python3 scripts/check_floorplan.py --config flow/config.mk --floorplan tests/cases/floorplan_bad.def \
	  --placed tests/cases/floorplan_bad.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(foreach macro,$(MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) > $(FLOW_BUILD)/check_floorplan_selftest.log 2>&1; then \
	  cat $(FLOW_BUILD)/check_floorplan_selftest.log; echo "The floorplan check passed a bad floorplan"; exit 1; \
	elif grep -q '^FAILED: [1-9]' $(FLOW_BUILD)/check_floorplan_selftest.log; then \
	  grep '^FAIL' $(FLOW_BUILD)/check_floorplan_selftest.log; echo "The floorplan check failed the bad floorplan, as it must"; \
	else \
	  cat $(FLOW_BUILD)/check_floorplan_selftest.log; echo "The floorplan check did not run on the bad floorplan"; exit 1; \
	fi
