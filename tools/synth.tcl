# Synthesis of biwa_ncm, with its settings from the environment

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
set report_dir $::env(SYNTH_REPORT_DIR)
file mkdir $out_dir $report_dir

set_thread_count $::env(NUM_CORES)

# Libraries: LVT first, so flops and clock buffers come from it, then SLVT, then the macros
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIB_FILES) {
  read_liberty $lib
}

# Cells
# DFFHQx4 has no scan twin, scan flops come in by swap after the floorplan, and flops stay LVT. The
# platform also bars the clock gates, which the design instantiates and synthesis infers.
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use {ICGx*_ASAP7_75t_L}

# Design
set options {}
foreach param $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $param
}
foreach folder $::env(SYNTH_INCLUDES) {
  lappend options -include $folder
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_FILES)
set_design_rules -same_polarity

# Registers keep their names for the RTL comparison at sign-off
set_register_policy keep
set_keep_registers

# Clock gates for enabled registers
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Placement wires cost the lane loops 20 to 60 ps that the estimate does not see, so synthesis times
# late cell delays 5% slower than the layout's derate.
set_timing_derate -late 1.10 -cell_delay

synthesize -stages $out_dir/stages

report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_design_area > $report_dir/synth_area.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
write_hints $out_dir/hints
write_netlist $out_dir/$top.v
