# Four-state reset check: Poppy runs tb/xcheck on the RTL and on a netlist from an all-X start

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
XCHECK_BUILD ?= build/xcheck
XCHECK_TIMEOUT_S ?= 1800

# NETLIST is shared with tools/power.mk, where it is empty by default, so the default is taken here.
XCHECK_NETLIST = $(or $(NETLIST),$(or $(FLOW_BUILD),build/flow)/final/biwa_ncm.v)

XCHECK_SIMULATE = tools/xcheck_sim.sh
XCHECK_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_RUN = XCHECK_THREADS=$(NUM_CORES) python3 scripts/xcheck/run_xcheck.py --simulate "$(XCHECK_SIMULATE)" \
  --cell-models $(XCHECK_CELLS) --models $(wildcard models/*.sv) --timeout-s $(XCHECK_TIMEOUT_S)

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-selftest

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(XCHECK_RUN) --rtl --out $(XCHECK_BUILD)/rtl

xcheck-netlist:
	$(XCHECK_RUN) --netlist $(XCHECK_NETLIST) --out $(XCHECK_BUILD)/netlist

# The same check on a copy of the netlist in which the flop behind cmd_ready holds itself, so it never
# takes its reset value. The check must fail on it with cmd_ready unknown after the reset.
xcheck-selftest:
	python3 scripts/xcheck/cut_reset.py --netlist $(XCHECK_NETLIST) --output cmd_ready \
	  --out $(XCHECK_BUILD)/selftest/biwa_ncm_cut.v
	$(XCHECK_RUN) --netlist $(XCHECK_BUILD)/selftest/biwa_ncm_cut.v --out $(XCHECK_BUILD)/selftest \
	  --release core_first --expect-unknown cmd_ready
