# After global routing: timing at both corners on the routed estimate

source $::env(FLOW_DIR)/route_report.tcl
report_stage global_route
