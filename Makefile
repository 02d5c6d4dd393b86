# Biwa-NCM build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/biwa_ncm.toml

.PHONY: help lint bench mutants test sincos

help:
	@echo "make bench      testbench on the RTL (sign-off groups lock, design, bench)"
	@echo "make mutants    bench plus mutants"
	@echo "make synth floorplan place equivalence early check-floorplan   flow stages"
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

test: mutants synth floorplan place equivalence early check-floorplan check-floorplan-selftest
