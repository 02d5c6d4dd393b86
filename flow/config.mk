# Biwa-NCM layout configuration for OpenROAD-flow-scripts (asap7)

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export FLOW_BUILD ?= $(PROJECT_DIR)/build/flow

export DESIGN_NAME = biwa_ncm
export DESIGN_NICKNAME = biwa_ncm
export PLATFORM = asap7

# Netlist and constraints
# The netlist comes from the synthesis stage and is copied in as 1_2_yosys.v. The SDC is the functional
# mode with scan_en left free.
export SDC_FILE = $(PROJECT_DIR)/constraints/biwa_ncm_func.sdc
export SCAN_ENABLE_FREE = 1
export NUM_CORES ?= 4

# Libraries: slow corner, LVT first so that flops and clock buffers are LVT, SLVT for repair
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# SRAMs: the kit's LEF and Liberty views
export MACRO_NAMES = fakeram7_256x256 fakeram7_64x256 fakeram_256x64
export MACRO_LEFS ?= $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS ?= $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)

# The platform bars scan flops and clock gates, which the design needs, and its default list is set
# after this file is read. DFFHQx4 stays barred because it has no scan twin, and every flop and clock
# gate stays LVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_SL \
  SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

# Keep every variable in every stage, so that the pins placed with the floorplan stay where they are.
export KEEP_VARS = 1

# Floorplan: outline, pins, scan swap
# The core was fixed at RTL freeze from the synthesized area at 56% and 1.4:1 (specification, Floorplan).
export UTILIZATION_TARGET = 0.56
export ASPECT_RATIO = 1.4
export CORE_WIDTH_UM = 268.380
export CORE_HEIGHT_UM = 191.700
export CORE_MARGIN_UM = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Macros, channels and keep-outs
# Rows stop 2 um short of every macro, which keeps cells off the macro pins and supply straps.
export SNAPSHOT_CHANNEL_UM = 24
export REPLICA_CHANNEL_UM = 24
export CONTEXT_EAST_GAP_UM = 20
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The constraints of both modes are checked for names that match nothing before the first placement.
export MODE_SDC_FILES = $(PROJECT_DIR)/constraints/biwa_ncm_func.sdc $(PROJECT_DIR)/constraints/biwa_ncm_shift.sdc
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/check_sdc.tcl
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export SCAN_CHAINS = 8

# Reports beside the flow's own
export FLOW_REPORTS = $(FLOW_BUILD)/reports
