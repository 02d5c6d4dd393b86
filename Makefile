# Biwa-NCM build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/biwa_ncm.toml
ECO_CONFIG := signoff/biwa_ncm_eco.toml

.PHONY: help bench eco-bench mutants mutant-unit-proofs mutant-unit-proofs-selftest coverage function test test-stages sincos signoff power-ratios power-ratios-selftest scan-shift-placed scan-shift-placed-selftest xcheck-placed

help:
	@echo "make bench      testbench on the RTL (sign-off groups lock, design, bench)"
	@echo "make mutants    bench plus mutants"
	@echo "make synth floorplan place equivalence early check-floorplan   flow stages"
	@echo "make cts global-route route final   clock tree, routing, GDS"
	@echo "make power      standard-cell power of the three workloads on the placed design"
	@echo "make coverage   bench coverage of the RTL"
	@echo "make mutant-unit-proofs mutant-unit-proofs-selftest   mutant survivors proved equal unit by unit, and the proof's self-test"
	@echo "make views      hand-off views of the final layout and its sign-off run: GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make views-check views-check-selftest   the views against the signed-off layout, and the check's self-test"
	@echo "make check-figures scan-shift xcheck power-ratios   the project's own checks of the final layout"
	@echo "make loads      the segment-load check on the RTL, and loads-selftest"
	@echo "make review-cases review-cases-selftest   the design review's directed cases, and their self-test"
	@echo "make eco-bench  the patched testbench on the patched RTL of release 1.3 (groups lock, design, bench)"
	@echo "make eco-mutants mutants of the DETECT and core reset changes, each of which the patched bench must fail"
	@echo "make eco        release 1.2's layout, then the DETECT ECO on it (release 1.3)"
	@echo "make signoff    release 1.2's layout and the ECO, the sign-off run and the project's own checks on the ECO"
	@echo "make test       what CI runs"

# Generated sine and cosine tables
sincos:
	python3 scripts/gen_sincos.py

# Testbench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# The patched testbench on the patched RTL, with the ECO's configuration
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# Line and branch coverage of the bench on the RTL
coverage:
	signoff run $(CONFIG) --only lock,design,bench,coverage --out build/signoff/coverage

# Mutant survivors proved equal unit by unit, and the self-test: patches that change an output must be
# shown to differ, and a control that changes none must be proved equal
UNIT_PROOF_CASES ?=
UNIT_PROOF_LIMIT_S ?= 1800
UNIT_PROOF_JOBS ?= 4

mutant-unit-proofs:
	python3 scripts/mutants/unit_proofs.py --out build/mutants/unit --limit-s $(UNIT_PROOF_LIMIT_S) \
	  --jobs $(UNIT_PROOF_JOBS) $(UNIT_PROOF_CASES)

mutant-unit-proofs-selftest:
	python3 scripts/mutants/unit_proofs.py --selftest --out build/mutants/unit_selftest --limit-s 900 --jobs 3

# Bench, coverage and mutants in one run, as CI runs them from RTL freeze on
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

include tools/flow.mk
include flow/stages.mk
include flow/stages_route.mk
include flow/stages_views.mk
include flow/stages_eco.mk
include tools/power.mk
include tools/scan.mk
include tools/xcheck.mk
include tools/loads.mk
include tools/review.mk
include tools/mutants.mk

# What CI runs, in order
TEST_STAGES = function synth floorplan place equivalence early check-floorplan check-floorplan-selftest \
  scan-shift-placed scan-shift-placed-selftest xcheck-placed check-figures-selftest power-ratios-selftest \
  loads loads-selftest review-cases review-cases-selftest pin-table-selftest mutant-unit-proofs-selftest eco-bench eco-frozen-except-selftest

test: $(TEST_STAGES)

# Scan shift through the chains of the placed netlist, and the check's self-test on it
scan-shift-placed: $(PLACED_DEF)
	$(MAKE) --no-print-directory scan-shift NETLIST=$(PLACED_DIR)/$(DESIGN_NAME).v SCAN_BUILD=$(FLOW_BUILD)/scan

# The four-state reset check on the RTL and the placed netlist, and its self-test
xcheck-placed: $(PLACED_DEF)
	$(MAKE) --no-print-directory xcheck xcheck-selftest NETLIST=$(PLACED_DIR)/$(DESIGN_NAME).v \
	  XCHECK_BUILD=$(FLOW_BUILD)/xcheck

scan-shift-placed-selftest: $(PLACED_DEF)
	$(MAKE) --no-print-directory scan-shift-selftest NETLIST=$(PLACED_DIR)/$(DESIGN_NAME).v \
	  SCAN_SELFTEST_BUILD=$(FLOW_BUILD)/scan_selftest

test-stages:
	@echo $(TEST_STAGES)

# Utilization, Vt mix and clock gating of the final layout (specification, Targets)
FIGURES_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: check-figures check-figures-selftest
check-figures:
	python3 scripts/check_figures.py --config flow/config.mk --floorplan $(FLOORPLAN_DEF) --final $(FINAL_DEF) \
	  $(addprefix --lef ,$(FIGURES_LEFS))

# The check must fail each target on a layout that breaks it
check-figures-selftest:
	@mkdir -p $(FLOW_BUILD)
	@python3 scripts/check_figures.py --config flow/config.mk --floorplan tests/cases/figures_bad.def \
	  --final tests/cases/figures_bad.def $(addprefix --lef ,$(FIGURES_LEFS)) > $(FLOW_BUILD)/check_figures_selftest.log 2>&1; \
	status=$$?; cat $(FLOW_BUILD)/check_figures_selftest.log; \
	for item in utilization slvt_share gated_flops; do \
	  grep -q "^FAIL $$item: [0-9]" $(FLOW_BUILD)/check_figures_selftest.log || { echo "The figures check did not fail $$item on the bad layout"; exit 1; }; \
	done; \
	test $$status -eq 1 && echo "The figures check failed the bad layout on each target, as it must"

# Pin table of the integration notes, from the final DEF and the abstract LEF of make views
PIN_TABLE_LABEL ?= the final layout
.PHONY: pin-table pin-table-check pin-table-selftest
pin-table:
	python3 scripts/integration/pin_table.py --def $(FINAL_DEF) --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef \
	  --label "$(PIN_TABLE_LABEL)" --write doc/integration.rst

pin-table-check:
	python3 scripts/integration/pin_table.py --def $(FINAL_DEF) --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef \
	  --label "$(PIN_TABLE_LABEL)" --check doc/integration.rst

pin-table-selftest:
	python3 scripts/integration/selftest.py

# ---------------------------------------------------------------------------------------------------
# Sign-off of release 1.3: release 1.2's layout to GDS, the ECO on it, the whole sign-off run on the
# ECO's layout, then the project's own checks on it. A failed check whose key stands in signoff/pending is
# open, and any other fails the target.
SIGNOFF_OUT = build/signoff/$(DESIGN_NAME)
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS = check-figures scan-shift xcheck power-ratios eco-frozen-except
ECO_OVERRIDES = FLOW_BUILD=$(ECO_FLOW_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON) CONFIG=$(ECO_CONFIG) \
  FLOORPLAN_DEF=$(FLOORPLAN_DEF)

signoff: eco
	@signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D flow=$(ECO_FLOW_BUILD) -D release=$(FLOW_BUILD) $(ECO_CONFIG) \
	  --out $(SIGNOFF_OUT) | tee $(ECO_FLOW_BUILD)/signoff.log; \
	status=$${PIPESTATUS[0]}; failed=0; \
	for check in $(OWN_CHECKS); do \
	  key=$$(echo $$check | tr - _); \
	  if $(MAKE) --no-print-directory $$check $(ECO_OVERRIDES) > $(ECO_FLOW_BUILD)/$$check.log 2>&1; then \
	    echo "PASS  $$key (own check, $(ECO_FLOW_BUILD)/$$check.log)"; \
	  elif grep -q "^$$key " signoff/pending 2>/dev/null; then \
	    echo "OPEN  $$key (own check, listed in signoff/pending)"; \
	  else \
	    echo "FAIL  $$key (own check, $(ECO_FLOW_BUILD)/$$check.log)"; failed=1; \
	  fi; \
	done; \
	test $$status -eq 0 -a $$failed -eq 0

# The power check's judgement must fail both ratios on figures that miss them at both corners, and fail
# partial load alone on release 1.1's figures, which meet both limits at TT and miss partial load at SS.
power-ratios-selftest:
	@mkdir -p $(FLOW_BUILD)
	@python3 scripts/power/run_power.py --judge tests/cases/power_bad_summary.json > $(FLOW_BUILD)/power_selftest.log 2>&1; \
	status=$$?; cat $(FLOW_BUILD)/power_selftest.log; \
	grep -q "FAIL idle / full load is 20.0% at TT" $(FLOW_BUILD)/power_selftest.log && \
	grep -q "FAIL partial load / full load is 50.0% at TT" $(FLOW_BUILD)/power_selftest.log && \
	grep -q "FAIL idle / full load is 27.8% at SS" $(FLOW_BUILD)/power_selftest.log && \
	grep -q "FAIL partial load / full load is 55.6% at SS" $(FLOW_BUILD)/power_selftest.log && test $$status -eq 1 && \
	echo "The power check failed both ratios at both corners, as it must"
	@python3 scripts/power/run_power.py --judge tests/cases/power_ss_only_summary.json > $(FLOW_BUILD)/power_selftest_ss.log 2>&1; \
	status=$$?; cat $(FLOW_BUILD)/power_selftest_ss.log; \
	grep -q "FAIL partial load / full load is 41.6% at SS, over 40%" $(FLOW_BUILD)/power_selftest_ss.log && \
	test $$(grep -c FAIL $(FLOW_BUILD)/power_selftest_ss.log) -eq 1 && test $$status -eq 1 && \
	echo "The power check failed partial load at SS alone, as it must"

# Power ratios of the three workloads on the final netlist, with the sign-off run's typical extraction
power-ratios:
	$(MAKE) --no-print-directory power DEF=$(FINAL_DEF) SPEF=$(SIGNOFF_OUT)/parasitics/TT.spef \
	  POWER_BUILD=$(FLOW_BUILD)/power
