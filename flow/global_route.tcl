# After global routing: timing at both corners on the routed estimate

source $::env(FLOW_DIR)/route_report.tcl
source $::env(FLOW_DIR)/lane_report.tcl
report_stage global_route
report_lanes global_route
