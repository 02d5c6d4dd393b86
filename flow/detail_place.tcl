# After detailed placement: legality, timing and the DEF

source $::env(FLOW_DIR)/place_report.tcl
file mkdir $::env(FLOW_REPORTS)

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(FLOW_REPORTS)/place_grid_$net.rpt
}
report_placed_timing detail_place
file mkdir $::env(FLOW_BUILD)/place
write_def $::env(FLOW_BUILD)/place/3_5_place_dp.def
