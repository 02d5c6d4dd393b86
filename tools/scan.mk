# Scan shift simulation of a routed netlist through every chain, in Poppy

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

# NETLIST is empty by default in tools/power.mk, so the final netlist is the default here. The flow
# keeps each stage's chain report beside its netlist, since the chains are reordered after the tree.
SCAN_NETLIST = $(or $(NETLIST),$(or $(FLOW_BUILD),build/flow)/final/biwa_ncm.v)
SCAN_CHAINS_REPORT ?= $(dir $(SCAN_NETLIST))scan_chains.txt
SCAN_BUILD ?= build/scan
SCAN_SELFTEST_BUILD ?= build/scan_selftest
SCAN_SEED ?= 1
SCAN_TIMEOUT_S ?= 600

SCAN_CHECK = python3 scripts/scan/scan_shift.py --simulate tools/scan_sim.sh \
  --cell-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --models $(wildcard models/*.sv) \
  --testbench tb/scan/tb_scan_shift.sv --seed $(SCAN_SEED) --threads $(NUM_CORES) --timeout $(SCAN_TIMEOUT_S)

.PHONY: scan-shift scan-shift-selftest
scan-shift:
	$(SCAN_CHECK) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS_REPORT) --out $(SCAN_BUILD)

# The check must fail on a netlist with a broken chain link and on bad reports, each for its reason
scan-shift-selftest:
	python3 scripts/scan/selftest.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS_REPORT) \
	  --out $(SCAN_SELFTEST_BUILD) --check "$(SCAN_CHECK)"
