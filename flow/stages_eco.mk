# Release 1.3: the DETECT change as an ECO on release 1.2's routed database

ECO_DIR = build/eco
ECO_SOURCES = $(ECO_DIR)/src
ECO_DESIGN_JSON = $(ECO_SOURCES)/design.json
# Release 1.3's DETECT change, then release 1.4's mend of the core reset, each as RTL, model and bench
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch \
  $(filter $(wildcard eco/reset_*.patch),eco/reset_rtl.patch eco/reset_model.patch eco/reset_tb.patch)
ECO_FLOW_BUILD = $(ECO_DIR)/flow
ECO_NETLIST = $(ECO_FLOW_BUILD)/synth/$(DESIGN_NAME).v

.PHONY: eco-sources eco-synth

# Patched copies of the RTL, the SRAM models, the reference model and the testbench, with a design
# description that names them. The frozen files stay as they are.
eco-sources: $(ECO_DESIGN_JSON)

$(STAMPS)/eco_sources.sha256: FORCE
	$(call update_stamp,$(ECO_PATCHES) design.json $(wildcard rtl/*.sv models/*.sv model/*.sv tb/*.sv) flow/stages_eco.mk,)

$(ECO_DESIGN_JSON): $(STAMPS)/eco_sources.sha256
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl models model tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); prefix = "$(ECO_SOURCES)/"; \
	  design["files"] = [prefix + path for path in design["files"]]; \
	  design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open("$@", "w"), indent=2)'

# Synthesis of the patched copy, with the release's script and settings
eco-synth: $(ECO_DESIGN_JSON)
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON)

# ECO layout: the plan of the new cones, the ECO script on release 1.2's final database, then the final
# report, DEF, netlist and GDS of the stock flow on its result
ECO_LAYOUT_MAKE = $(ROUTE_LAYOUT_MAKE) WORK_HOME=$(abspath $(ECO_FLOW_BUILD))/orfs \
  FLOW_BUILD=$(abspath $(ECO_FLOW_BUILD)) READ_RVT=1
ECO_RESULTS = $(ECO_FLOW_BUILD)/orfs/results/asap7/$(DESIGN_NAME)/base
ECO_LOGS = $(ECO_FLOW_BUILD)/orfs/logs/asap7/$(DESIGN_NAME)/base
ECO_REPORTS = $(ECO_FLOW_BUILD)/reports
ECO_PLAN_DIR = $(ECO_FLOW_BUILD)/plan
ECO_EDITS = $(ECO_PLAN_DIR)/edits.tcl
ECO_FINAL_DIR = $(ECO_FLOW_BUILD)/final
ECO_FINAL_DEF = $(ECO_FINAL_DIR)/$(DESIGN_NAME).def
ECO_FINAL_GDS = $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds
ECO_SCRIPTS = flow/eco_detect.tcl scripts/eco/plan.py scripts/eco/netlist.py $(ROUTE_SCRIPTS)

# The release's registers whose always blocks the patch changes. The equivalence of the result with the
# patched netlist at sign-off shows that no other register's logic changed.
ECO_CHANGED_REGISTERS = u_tracking.timing_new* u_tracking.frequency_new* \
  u_tracking.engine_state* u_tracking.multiply_step* u_scheduler.seed_write[$$]* u_scheduler.seed_half* \
  u_config.byte_position* u_config.replica_request* u_ring.overrun*
# Changed registers whose clock gate enable the patch changes too, folded into their data inputs
ECO_FOLDED_REGISTERS = u_config.byte_position* u_tracking.multiply_step*
# Setup margin in ps of the ECO's repair: the release aims at +19 ps at sign-off, and sign-off read
# 1.6 ps more than the flow's extraction on release 1.2, so 25 ps leaves room for the new paths' spread.
ECO_DETECT_SETUP_MARGIN = 25
ECO_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_* $(PLATFORM_DIR)/lib/NLDM/fakeram*.lib

.PHONY: eco eco-plan eco-layout eco-image

eco: $(FINAL_GDS) $(ECO_DESIGN_JSON)
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON)
	$(MAKE) --no-print-directory eco-layout eco-image

$(STAMPS)/eco_plan.sha256: FORCE
	$(call update_stamp,$(SYNTH_NETLIST) $(ECO_NETLIST) $(FINAL_DIR)/$(DESIGN_NAME).v scripts/eco/plan.py \
	  scripts/eco/netlist.py,$(ECO_CHANGED_REGISTERS) | $(ECO_FOLDED_REGISTERS))

$(ECO_EDITS): $(STAMPS)/eco_plan.sha256
	mkdir -p $(ECO_PLAN_DIR)
	python3 scripts/eco/plan.py --released $(SYNTH_NETLIST) --patched $(ECO_NETLIST) \
	  --layout $(FINAL_DIR)/$(DESIGN_NAME).v --liberty $(ECO_LIBERTY) --changed $(ECO_CHANGED_REGISTERS) \
	  --fold $(ECO_FOLDED_REGISTERS) \
	  --out $@ --report $(ECO_PLAN_DIR)/plan.txt

eco-layout: $(ECO_FINAL_GDS)

$(STAMPS)/eco_layout.sha256: $(ECO_EDITS) FORCE
	$(call update_stamp,$(ECO_EDITS) $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.sdc $(FINAL_DIR)/scan_chains.txt \
	  $(ECO_SCRIPTS),$(NUM_CORES))

$(ECO_FINAL_GDS): $(STAMPS)/eco_layout.sha256
	rm -rf $(ECO_FLOW_BUILD)/orfs $(ECO_FINAL_DIR) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_FINAL_DIR)
	cp $(LAYOUT_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_0_start.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc
	@start=$$(date +%s); \
	ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_REPORTS=$(abspath $(ECO_REPORTS)) ECO_DETECT_SETUP_MARGIN=$(ECO_DETECT_SETUP_MARGIN) \
	ECO_CHAINS_IN=$(abspath $(FINAL_DIR))/scan_chains.txt ECO_CHAINS_OUT=$(abspath $(ECO_FINAL_DIR))/scan_chains.txt \
	$(ECO_LAYOUT_MAKE) RUN_SCRIPT=$(CURDIR)/flow/eco_detect.tcl RUN_LOG_NAME_STEM=eco_detect run > /dev/null && \
	grep -q '^result ' $(ECO_REPORTS)/eco_detect.txt && \
	cp $(ECO_RESULTS)/eco_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	cp $(ECO_RESULTS)/eco_0_start.sdc $(ECO_RESULTS)/6_final.sdc && \
	$(ECO_LAYOUT_MAKE) do-6_report && $(ECO_LAYOUT_MAKE) do-gds && \
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF) && \
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_DIR)/$(DESIGN_NAME).v && \
	cp $(ECO_RESULTS)/6_final.gds $@ && \
	echo "eco $$(( $$(date +%s) - $$start )) s" >> $(ECO_REPORTS)/stage_times.txt || \
	{ tail -30 $(ECO_LOGS)/eco_detect.log; exit 1; }
	@grep -v '^placed \|^clock of \|^scan: ' $(ECO_REPORTS)/eco_detect.txt

eco-image: $(ECO_REPORTS)/route.png

$(ECO_REPORTS)/route.png: $(ECO_FINAL_GDS) flow/layout_image.tcl
	IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(ECO_FINAL_DEF) IMAGE_FILE=$@ $(IMAGE_SCRIPT) flow/layout_image.tcl

# The [frozen] except list of the ECO's configuration, written from the ECO's reports, and its check
.PHONY: eco-frozen-except eco-frozen-except-write eco-frozen-except-selftest
eco-frozen-except:
	python3 scripts/eco/frozen_except.py --swept $(ECO_REPORTS)/eco_swept.txt --plan $(ECO_PLAN_DIR)/plan.txt \
	  --config $(ECO_CONFIG) --check

eco-frozen-except-write:
	python3 scripts/eco/frozen_except.py --swept $(ECO_REPORTS)/eco_swept.txt --plan $(ECO_PLAN_DIR)/plan.txt \
	  --config $(ECO_CONFIG)

# Picture of the changed region, the new cells of the patched cones highlighted
eco-image: $(ECO_REPORTS)/eco_region.png

$(ECO_REPORTS)/eco_region.png: $(ECO_FINAL_GDS) flow/eco_image.tcl
	IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(ECO_FINAL_DEF) IMAGE_CELLS=$(ECO_REPORTS)/eco_detect.txt IMAGE_FILE=$@ \
	  $(REGION_IMAGE_SCRIPT) flow/eco_image.tcl

# The except check must fail a list that lacks a swept cell, and pass the list that it writes itself
eco-frozen-except-selftest:
	@mkdir -p $(ECO_DIR)
	@if python3 scripts/eco/frozen_except.py --swept tests/cases/eco/swept.txt --plan tests/cases/eco/plan.txt \
	  --config tests/cases/eco/frozen_missing.toml --check; then \
	  echo "The except check passed a list that lacks a swept cell"; exit 1; fi
	@cp tests/cases/eco/frozen_missing.toml $(ECO_DIR)/frozen_selftest.toml
	@python3 scripts/eco/frozen_except.py --swept tests/cases/eco/swept.txt --plan tests/cases/eco/plan.txt \
	  --config $(ECO_DIR)/frozen_selftest.toml > /dev/null
	@python3 scripts/eco/frozen_except.py --swept tests/cases/eco/swept.txt --plan tests/cases/eco/plan.txt \
	  --config $(ECO_DIR)/frozen_selftest.toml --check
	@echo "The except check failed the short list and passed the written one, as it must"

# Mutants of the DETECT change and of the core reset change, each of which the patched bench must fail.
# The unmutated copy runs first and must pass.
ECO_MUTANT_JOBS ?= 3
ECO_MUTANT_LIMIT_S ?= 1800
ECO_MUTANTS ?=
.PHONY: eco-mutants
eco-mutants: $(ECO_DESIGN_JSON)
	python3 scripts/eco/mutants.py --source $(ECO_SOURCES) --cases tests/cases/eco_mutants --out $(ECO_DIR)/mutants \
	  --jobs $(ECO_MUTANT_JOBS) --limit-s $(ECO_MUTANT_LIMIT_S) $(ECO_MUTANTS)
