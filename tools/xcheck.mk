# Four-state reset check: Poppy runs tb/xcheck on the RTL and on a netlist, from an all-X start or random start states

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
XCHECK_BUILD ?= build/xcheck
XCHECK_TIMEOUT_S ?= 1800

# NETLIST is shared with tools/power.mk, where it is empty by default, so the default is taken here.
XCHECK_NETLIST = $(or $(NETLIST),$(or $(FLOW_BUILD),build/flow)/final/biwa_ncm.v)

XCHECK_SIMULATE = tools/xcheck_sim.sh
XCHECK_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_RUN = XCHECK_THREADS=$(NUM_CORES) python3 scripts/xcheck/run_xcheck.py --simulate "$(XCHECK_SIMULATE)" \
  --cell-models $(XCHECK_CELLS) --models $(wildcard models/*.sv) --timeout-s $(XCHECK_TIMEOUT_S) \
  --design $(or $(DESIGN_JSON),design.json)

# From an all-X start, ring_late leaves the core's write register unknown until the ring reset (a
# listed miss), so it runs from random start states of the netlist instead, where it is judged in full.
XCHECK_ORDERS ?= core_first ring_first core_early
XCHECK_RANDOM_ORDERS ?= core_first ring_first core_early ring_late
XCHECK_RANDOM_SEEDS ?= 1 2 3

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-selftest xcheck-selftest-cut xcheck-selftest-sample

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(XCHECK_RUN) --rtl --out $(XCHECK_BUILD)/rtl --release $(XCHECK_ORDERS)

xcheck-netlist:
	$(XCHECK_RUN) --netlist $(XCHECK_NETLIST) --out $(XCHECK_BUILD)/netlist --release $(XCHECK_ORDERS) \
	  --random-release $(XCHECK_RANDOM_ORDERS) --random-seeds $(XCHECK_RANDOM_SEEDS)

xcheck-selftest: xcheck-selftest-cut xcheck-selftest-sample

# The same check on a copy of the netlist in which the flop behind cmd_ready holds itself, so it never
# takes its reset value. The check must fail on it with cmd_ready unknown after the reset.
xcheck-selftest-cut:
	python3 scripts/xcheck/cut_reset.py --netlist $(XCHECK_NETLIST) --output cmd_ready \
	  --out $(XCHECK_BUILD)/selftest/biwa_ncm_cut.v
	$(XCHECK_RUN) --netlist $(XCHECK_BUILD)/selftest/biwa_ncm_cut.v --out $(XCHECK_BUILD)/selftest \
	  --release core_first --expect-unknown cmd_ready

# The check on the RTL with the RUN left out, so no report arrives. It must fail for want of a sample
# of rpt_data, not pass on none.
xcheck-selftest-sample:
	$(XCHECK_RUN) --rtl --out $(XCHECK_BUILD)/selftest_sample --release core_first \
	  --expect-no-sample rpt_data +run=0
