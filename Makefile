# Biwa-NCM build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/biwa_ncm.toml

.PHONY: help bench mutants test test-stages sincos

help:
	@echo "make bench      testbench on the RTL (sign-off groups lock, design, bench)"
	@echo "make mutants    bench plus mutants"
	@echo "make synth floorplan place equivalence early check-floorplan   flow stages"
	@echo "make cts global-route route final   clock tree, routing, GDS"
	@echo "make power      standard-cell power of the three workloads on the placed design"
	@echo "make test       what CI runs"

# Generated sine and cosine tables
sincos:
	python3 scripts/gen_sincos.py

# Testbench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

include tools/flow.mk
include flow/stages.mk
include flow/stages_route.mk
include tools/power.mk

# What CI runs, in order
TEST_STAGES = mutants synth floorplan place equivalence early check-floorplan check-floorplan-selftest

test: $(TEST_STAGES)

test-stages:
	@echo $(TEST_STAGES)
