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
# from the mean clock arrival, which the tree sets.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export TREE_SDC_FILE = $(SDC_FILE)

# Repair margins in ps. The hold margin covers the step from estimated to extracted wires, on top of
# the 8 ps of hold uncertainty in the constraints.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 12

# Global and detailed routing, signals on M2 to M7
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl

# Final timing at both corners from the extracted wires
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

# The stages write their own timing reports, so the stock metrics are left out.
export SKIP_REPORT_METRICS = 1
