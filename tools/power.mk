# Power of the three workloads: Poppy runs the testbench on the netlist, laypnr reports the power

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
POWER_BUILD ?= build/power
POWER_PLATFORM = $(FLOW_HOME)/platforms/asap7

# Design under analysis: a layout's DEF (the placed design by default), or NETLIST with DEF empty
DEF ?= build/flow/place/biwa_ncm.def
NETLIST ?=
SPEF ?=
POWER_WORKLOADS ?= workload idle partial

power_tool = $(or $(shell command -v $(1)),$(error $(1) is not installed))
POWER_SIMULATE = tools/power_sim.sh
POWER_ANALYZE = $(call power_tool,laypnr) -exit -no_init -no_splash -threads $(NUM_CORES)

# Libraries: LVT, SLVT and RVT cells at each corner, then the SRAMs, which have a typical view only
POWER_MACROS = fakeram7_256x256 fakeram7_64x256 fakeram_256x64
POWER_MACRO_LIBS = $(foreach macro,$(POWER_MACROS),$(POWER_PLATFORM)/lib/NLDM/$(macro).lib)
power_libs = $(foreach vt,LVT SLVT RVT,$(foreach part,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib, \
  $(POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_$(part))) $(POWER_MACRO_LIBS)
POWER_LEFS = $(POWER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(POWER_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(POWER_MACROS),$(POWER_PLATFORM)/lef/$(macro).lef)

# The scan chains drive scan_out in the placed netlist, while the testbench checks that it stays low
# in mission mode, as the RTL ties it. The bench therefore sees 0 there.
POWER_HOLD_LOW = scan_out

.PHONY: power
power:
	POWER_THREADS=$(NUM_CORES) python3 scripts/power/run_power.py --netlist "$(NETLIST)" --def "$(DEF)" \
	  --spef "$(SPEF)" --out $(POWER_BUILD) --simulate "$(POWER_SIMULATE)" --analyze "$(POWER_ANALYZE)" \
	  --cell-models $(POWER_PLATFORM)/verilog/stdcell --models $(wildcard models/*.sv) \
	  --libs-tt $(call power_libs,TT) --libs-ss $(call power_libs,SS) --lefs $(POWER_LEFS) \
	  --sdc constraints/biwa_ncm_func.sdc --rc $(POWER_PLATFORM)/setRC.tcl --hold-low $(POWER_HOLD_LOW) \
	  --workloads $(POWER_WORKLOADS) --design $(or $(DESIGN_JSON),design.json)
