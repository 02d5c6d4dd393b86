# Final timing from the extracted wires, read into each corner

# Port budgets from the mean arrival of the routed tree. The SDC sets the port loads, so the wires are
# read after it.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}

source $::env(FLOW_DIR)/route_report.tcl
source $::env(FLOW_DIR)/lane_report.tcl
report_stage final
report_lanes final
