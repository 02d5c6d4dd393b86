# Hand-off views of the final layout and its sign-off run: GDS, abstract LEF, timing models at SS, TT
# and FF, the signed-off netlist and parasitics, and the constraints of both modes

VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)
VIEWS_ODB = $(LAYOUT_RESULTS)/6_final.odb
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
lower = $(shell echo $(1) | tr A-Z a-z)
corner_libs = $(foreach vt,LVT SLVT RVT,$(foreach part,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(part))) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
VIEWS_INPUTS = $(VIEWS_ODB) $(FINAL_GDS) $(VIEWS_SIGNOFF)/layout/final.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_SIGNOFF)/parasitics/$(corner).spef)

.PHONY: views views-write views-check views-check-run views-check-selftest views-check-selftest-run

# The views of release 1.3 are written from the ECO's database and its sign-off run.
views: eco
	$(MAKE) --no-print-directory views-write $(ECO_OVERRIDES)

views-check:
	$(MAKE) --no-print-directory views-check-run $(ECO_OVERRIDES)

views-check-selftest:
	$(MAKE) --no-print-directory views-check-selftest-run $(ECO_OVERRIDES)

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
	  HANDOFF_BUFFERS="BUF* HB*" HANDOFF_INVERTERS="INV* CKINV*" HANDOFF_CLOCK_GATES="ICG*" \
	  HANDOFF_OUT=$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc \
	  $(LAYOUT_SCRIPT) flow/handoff_sdc.tcl > $(VIEWS_DIR)/logs/sdc_$(mode).log 2>&1 || \
	  { tail $(VIEWS_DIR)/logs/sdc_$(mode).log; exit 1; };)
	grep -v '^set_driving_cell' $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc > $(VIEWS_DIR)/logs/model_func.sdc
	$(foreach corner,$(VIEW_CORNERS),HANDOFF_CORNER=$(corner) HANDOFF_LIBS="$(call corner_libs,$(corner))" \
	  HANDOFF_ODB=$(VIEWS_ODB) HANDOFF_SPEF=$(VIEWS_SIGNOFF)/parasitics/$(corner).spef \
	  HANDOFF_SDC=$(VIEWS_DIR)/logs/model_func.sdc HANDOFF_DIR=$(VIEWS_DIR) \
	  HANDOFF_FIRST=$(if $(filter $(corner),$(firstword $(VIEW_CORNERS))),1,0) HANDOFF_SUPPLY_LAYER=M9 \
	  HANDOFF_RETIME=scripts/views/retime_arcs.py \
	  $(LAYOUT_SCRIPT) flow/handoff.tcl > $(VIEWS_DIR)/logs/$(corner).log 2>&1 && \
	  python3 scripts/views/derate_arcs.py $(VIEWS_DIR)/$(DESIGN_NAME)_$(call lower,$(corner)).lib \
	    $(VIEWS_DIR)/logs/model_func.sdc || { tail $(VIEWS_DIR)/logs/$(corner).log; exit 1; };)
	ls -l $(VIEWS_DIR)

# ---------------------------------------------------------------------------------------------------
# The views check: timing models against flat timing of the routed database, the LEF against the DEF,
# the netlist against the sign-off run and the RTL, and the SDC in a fresh timer session

VIEWS_CHECK_DIR ?= $(VIEWS_DIR)_check
VIEWS_CHECK_CORNERS = SS TT FF
VIEWS_TIMER = $(call tool_path,sta) -no_init -no_splash -exit
VIEWS_CHECK_ARGUMENTS = --config $(CONFIG) --flow $(FLOW_BUILD) --model-sdc $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc \
  --clock-port clk=clk --clock-port ring_clk=ring_clk \
  $(foreach corner,$(VIEWS_CHECK_CORNERS),--liberty $(corner)=$(VIEWS_DIR)/$(DESIGN_NAME)_$(call lower,$(corner)).lib) \
  --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef --def $(FINAL_DEF) --gds $(VIEWS_DIR)/$(DESIGN_NAME).gds \
  --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v --signed-netlist $(VIEWS_SIGNOFF)/layout/final.v \
  --signed-def $(VIEWS_SIGNOFF)/layout/final.def --equivalence $(VIEWS_EQUIV_DIR)/status

# Each port is timed twice at each corner: behind the SDC's driving cells, and then with ramps of the
# slews that those gave, which is the boundary that the timing model assumes. The setup of each input
# is timed once more with the other inputs at the model's slew limits, as the model takes them.
views-check-run:
	rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)
	$(MAKE) --no-print-directory views-equivalence || echo "views-check: the equivalence run failed, see $(VIEWS_EQUIV_DIR)"
	python3 scripts/views/measure_sdc.py $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc $(VIEWS_CHECK_DIR)/driver.sdc
	$(foreach corner,$(VIEWS_CHECK_CORNERS),PORT_LIBS="$(call corner_libs,$(corner))" PORT_ODB=$(VIEWS_ODB) \
	  PORT_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(call lower,$(corner)).spef PORT_SDC=$(VIEWS_CHECK_DIR)/driver.sdc \
	  PORT_REPORT=$(VIEWS_CHECK_DIR)/driver_$(corner).txt \
	  $(LAYOUT_SCRIPT) scripts/views/port_timing.tcl > $(VIEWS_CHECK_DIR)/driver_$(corner).log 2>&1 && \
	python3 scripts/views/measure_sdc.py $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc $(VIEWS_CHECK_DIR)/ramp_$(corner).sdc \
	  --ramps $(VIEWS_CHECK_DIR)/driver_$(corner).txt \
	  --siblings $(VIEWS_DIR)/$(DESIGN_NAME)_$(call lower,$(corner)).lib $(VIEWS_CHECK_DIR)/siblings_$(corner).tcl && \
	PORT_LIBS="$(call corner_libs,$(corner))" PORT_ODB=$(VIEWS_ODB) \
	  PORT_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(call lower,$(corner)).spef PORT_SDC=$(VIEWS_CHECK_DIR)/ramp_$(corner).sdc \
	  PORT_REPORT=$(VIEWS_CHECK_DIR)/ports_$(corner).txt \
	  $(LAYOUT_SCRIPT) scripts/views/port_timing.tcl > $(VIEWS_CHECK_DIR)/ports_$(corner).log 2>&1 && \
	PORT_LIBS="$(call corner_libs,$(corner))" PORT_ODB=$(VIEWS_ODB) \
	  PORT_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(call lower,$(corner)).spef PORT_SDC=$(VIEWS_CHECK_DIR)/ramp_$(corner).sdc \
	  PORT_SIBLINGS=$(VIEWS_CHECK_DIR)/siblings_$(corner).tcl PORT_REPORT=$(VIEWS_CHECK_DIR)/siblings_$(corner).txt \
	  $(LAYOUT_SCRIPT) scripts/views/port_timing.tcl > $(VIEWS_CHECK_DIR)/siblings_$(corner).log 2>&1 || \
	  { tail $(VIEWS_CHECK_DIR)/*_$(corner).log; exit 1; };)
	$(MAKE) --no-print-directory views-sdc-sessions VIEWS_SDC_DIR=$(VIEWS_CHECK_DIR) VIEWS_SDC_UNDER=$(VIEWS_DIR)
	python3 scripts/views/check_views.py $(VIEWS_CHECK_ARGUMENTS) --table $(VIEWS_CHECK_DIR)/arcs.tsv \
	  $(foreach corner,$(VIEWS_CHECK_CORNERS),--ports $(corner)=$(VIEWS_CHECK_DIR)/ports_$(corner).txt \
	    --driver-ports $(corner)=$(VIEWS_CHECK_DIR)/driver_$(corner).txt \
	    --sibling-ports $(corner)=$(VIEWS_CHECK_DIR)/siblings_$(corner).txt) \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),--sdc-log $(VIEWS_CHECK_DIR)/$(mode)_$(corner).log)) \
	  | tee $(VIEWS_CHECK_DIR)/views_check.txt; test $${PIPESTATUS[0]} -eq 0

# Each mode's SDC at each corner in a fresh session of its own, three at a time
VIEWS_SDC_DIR ?= $(VIEWS_CHECK_DIR)
VIEWS_SDC_UNDER ?= $(VIEWS_DIR)
VIEWS_SDC_SESSIONS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_SDC_DIR)/$(mode)_$(corner).log))

# Equivalence of the handed-off netlist, its scan outputs taken off, with the RTL. The checker refuses
# paths through links and inputs in its working folder, so it runs in the real folder with its inputs
# one level below, and its status names the netlist that it proved.
VIEWS_EQUIV_DIR ?= $(VIEWS_DIR)_equivalence

.PHONY: views-equivalence
views-equivalence:
	rm -rf $(VIEWS_EQUIV_DIR) && mkdir -p $(VIEWS_EQUIV_DIR)/in
	$(EQUIV_REFERENCE) --top $(DESIGN_NAME) $(addprefix --lib ,$(call corner_libs,SS)) \
	  $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -G ,$(SYNTH_PARAMETERS)) --remove-port scan_out \
	  --findings $(VIEWS_EQUIV_DIR)/in/ref.findings -o $(VIEWS_EQUIV_DIR)/in/ref.v $(RTL_FILES)
	python3 scripts/views/drop_ports.py --port scan_out $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(VIEWS_EQUIV_DIR)/in/hints
	sed -e 's|@TOP@|$(DESIGN_NAME)|' -e 's|@THREADS@|$(NUM_CORES)|' \
	  -e "s|@LIBS@|$(call quoted_list,$(call corner_libs,SS))|" \
	  $(EQUIV_JOB) > $(VIEWS_EQUIV_DIR)/job.yaml
	@cd $$(realpath $(VIEWS_EQUIV_DIR)) && $(EQUIV_CHECK) job.yaml > run.log 2>&1; status=$$?; cd $(CURDIR); \
	tail -5 $(VIEWS_EQUIV_DIR)/run.log; \
	echo "exit $$status netlist $$(sha256sum < $(VIEWS_DIR)/$(DESIGN_NAME).v | cut -d' ' -f1)" > $(VIEWS_EQUIV_DIR)/status; \
	cat $(VIEWS_EQUIV_DIR)/status; test $$status -eq 0

.PHONY: views-sdc-sessions
views-sdc-sessions:
	$(MAKE) --no-print-directory -j 3 $(VIEWS_SDC_SESSIONS)

$(VIEWS_SDC_DIR)/%.log:
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); lower=$$(echo $$corner | tr A-Z a-z); \
	libs="$(call corner_libs,SS)"; libs=$${libs//_SS_/_$${corner}_}; \
	VIEWS_LIBS="$$libs" VIEWS_NETLIST=$(VIEWS_SDC_UNDER)/$(DESIGN_NAME).v VIEWS_TOP=$(DESIGN_NAME) \
	VIEWS_SPEF=$(VIEWS_SDC_UNDER)/$(DESIGN_NAME)_$$lower.spef VIEWS_SDC=$(VIEWS_SDC_UNDER)/$(DESIGN_NAME)_$$mode.sdc \
	$(VIEWS_TIMER) scripts/views/read_sdc.tcl > $@ 2>&1; true

# The check must fail a raised Liberty arc, a LEF pin on the wrong edge, an edited netlist, an SDC with
# an unknown port and an output without delay, and a missing report, each for its own reason. It
# damages copies of the views of the last views-check run.
VIEWS_SELFTEST_DIR ?= $(VIEWS_DIR)_selftest

views-check-selftest-run:
	python3 scripts/views/selftest.py --views $(VIEWS_DIR) --check-dir $(VIEWS_CHECK_DIR) --out $(VIEWS_SELFTEST_DIR) \
	  --def $(FINAL_DEF) --config $(CONFIG) --flow $(FLOW_BUILD) --signed-netlist $(VIEWS_SIGNOFF)/layout/final.v \
	  --signed-def $(VIEWS_SIGNOFF)/layout/final.def --equivalence $(VIEWS_EQUIV_DIR)/status \
	  --timer "$(VIEWS_TIMER)" --timer-libs "$(call corner_libs,SS)"
