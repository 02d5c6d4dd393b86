# Tool commands behind the stages of flow/stages.mk

# Six threads: the layout stages repeat exactly at a given count, and the sign-off layout is built at six.
NUM_CORES ?= 6
FLOW_HOME ?= /opt/orfs/flow

tool_path = $(or $(shell command -v $(1)),$(error $(1) is not installed))
SYNTH_TOOL = $(call tool_path,gatesyn)
PNR_TOOL = $(call tool_path,laypnr)
EQUIV_TOOL = $(call tool_path,eqcheck)
SIGNOFF_TOOL = $(call tool_path,signoff)

# Synthesis: tools/synth.tcl reads its settings from the environment
SYNTHESIZE = $(SYNTH_TOOL) --run-record $(abspath $(SYNTH_DIR))/run.json tools/synth.tcl

# Layout: the stock flow's stages, run by laypnr
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_BUILD))/orfs \
  FLOW_BUILD=$(abspath $(FLOW_BUILD)) OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(NUM_CORES)
LAYOUT_SCRIPT = $(PNR_TOOL) -exit -no_init -no_splash -threads $(NUM_CORES)

# Equivalence: the RTL as reference, the placed netlist with scan against it
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --threads $(NUM_CORES)
EQUIV_CHECK = $(EQUIV_TOOL) --config
EQUIV_JOB = tools/eqcheck/biwa_ncm.yaml.in

# Early sign-off on the placed DEF
SIGNOFF_EARLY = $(SIGNOFF_TOOL) run -j $(NUM_CORES)

.PHONY: eqcheck
eqcheck: equivalence

# ---------------------------------------------------------------------------------------------------
# Clock tree, routing and GDS (flow/stages_route.mk)

# Layout from the clock tree on, with the settings of flow/config_route.mk
ROUTE_LAYOUT_MAKE = $(LAYOUT_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/config_route.mk

# Pictures are drawn by OpenROAD from the DEF, because the layout tool draws none.
IMAGE_SCRIPT = QT_QPA_PLATFORM=offscreen $(call tool_path,openroad) -exit -no_init -no_splash -threads $(NUM_CORES)
# Highlights need the viewer's selection, which only its window mode has.
REGION_IMAGE_SCRIPT = QT_QPA_PLATFORM=offscreen $(call tool_path,openroad) -gui -exit -no_init -no_splash \
  -threads $(NUM_CORES)
