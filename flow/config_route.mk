# Biwa-NCM layout configuration from the clock tree to the GDS, over that of the earlier stages

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners
# Repair works on the slow and fast corners at once. The SRAMs have a typical view only, which is read
# into both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Wire values, with clock wires at M5's figures
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# Clock tree
# Timing is repaired in the hook after the constraints are read again, because the port budgets count
# from the mean clock arrival, which the tree sets. Four buffer sizes let the tree builder drive the
# small leaf clusters with small buffers. An all-BUFx12 tree spent 3.3 mW in idle, a third of it
# internal power of leaf buffers, which raised both power ratios.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export TREE_SDC_FILE = $(SDC_FILE)

# SRAM clocks are taken from higher in the tree where that gives this much hold in ps at every SRAM pin,
# keeping this much setup into and out of the SRAMs, with feeds at most this far from the clock pin.
export SRAM_HOLD_TARGET = 20
export SRAM_SETUP_GUARD = 100
export SRAM_FEED_REACH_UM = 150

# Repair margins in ps. The hold margin covers the step from estimated to extracted wires, on top of
# the 8 ps of hold uncertainty in the constraints. The tree stage repairs setup to CTS_SETUP_SLACK_MARGIN
# on placement wires, and the global-route stage to SETUP_SLACK_MARGIN on the routes. The global-route
# repair sizes the whole design only when some end is below its aim, so its margin must lie above the
# slack that the tree stage leaves, or the lane loops keep whatever the tree gave them.
export CTS_SETUP_SLACK_MARGIN = 0
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 12

# Global and detailed routing, signals on M2 to M7
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl

# ECO on the routed database: it runs only where extraction shows a corner under these margins in ps,
# and then repairs to them. The hold margin keeps the routed block at or above the 9.8 ps of fast-corner
# hold that sign-off measured on r15: sign-off reads the SRAM write-data pins about 3 ps below the
# flow's own extraction, and a margin of 10.5 left them at 8.7 ps there.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 13

# Leakage recovery on the routed database (flow/leakage.tcl, doc/power.rst, Threshold voltage)
# The stages up to the ECO build with LVT and SLVT alone; the leakage stage swaps cells on paths with
# slack to RVT, so it and the final stage read all three flavours (flow/stages_route.mk sets READ_RVT).
export LEAKAGE_VTS = LVT SLVT RVT
ifeq ($(READ_RVT),1)
export ASAP7_USE_VT = $(LEAKAGE_VTS)
endif
# A swap is kept when the cell keeps this much setup slack in ps at the slow corner: 19 ps is the
# release's aim at sign-off (2% of the period), and 11 ps more covers the flow's extraction against
# sign-off's and a rebuild's spread. Hold keeps the ECO's margin, or what a cell had if that was less.
export LEAKAGE_SETUP_MARGIN = 30
export LEAKAGE_HOLD_MARGIN = 13
# Cells with at least this setup slack go to RVT at once: a path with this slack keeps the setup margin
# even if every one of its cells slows by 1.8 times, the 90th percentile of the SLVT-to-RVT delay ratio
# in the slow-corner tables ((30 + 0.8 x 941) / 1.8 = 435 ps).
export LEAKAGE_BULK_SLACK = 435
# Masters that stay in their flavour: the fast-corner RVT views of these XOR and XNOR cells lack an
# arc that the slow view has, so the timer would pass that arc by at the fast corner.
export LEAKAGE_KEEP_MASTERS = XOR2x1_* XOR2x2_* XNOR2x1_* XNOR2x2_*

# Final timing at both corners from the extracted wires
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

# The stages write their own timing reports, so the stock metrics are left out.
export SKIP_REPORT_METRICS = 1
