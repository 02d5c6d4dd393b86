# Directed cases of the design review: Poppy runs each case on the RTL, and on faulty copies for the self-test

REVIEW_BUILD ?= build/review
REVIEW_TIMEOUT_S ?= 300
REVIEW_CELLS = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
REVIEW_RUN = REVIEW_THREADS=$(or $(NUM_CORES),4) python3 scripts/review/run_cases.py --simulate tools/review_sim.sh \
  --cell-models $(REVIEW_CELLS) --models $(wildcard models/*.sv) --timeout-s $(REVIEW_TIMEOUT_S)

.PHONY: review-cases review-cases-selftest

review-cases:
	$(REVIEW_RUN) --out $(REVIEW_BUILD)/rtl

review-cases-selftest:
	$(REVIEW_RUN) --selftest --out $(REVIEW_BUILD)/selftest
