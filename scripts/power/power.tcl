# Standard-cell power of one workload at one corner, from its switching activity

set corner $::env(POWER_CORNER)
set report_dir $::env(POWER_REPORT_DIR)

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# Design: a layout, or a netlist alone
if {$::env(POWER_DEF) ne ""} {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  read_def $::env(POWER_DEF)
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
}

read_sdc $::env(POWER_SDC)

# Parasitics
# Extracted parasitics are used where a SPEF is given. Otherwise wires are estimated from the
# placement, and a netlist without a layout is left with pin loads alone.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} elseif {$::env(POWER_DEF) ne ""} {
  source $::env(POWER_RC_TCL)
  estimate_parasitics -placement
}

# Activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation > $report_dir/annotation_$corner.txt
report_activity_annotation -report_unannotated > $report_dir/unannotated_$corner.txt

# Power
report_power > $report_dir/power_$corner.txt
report_power -digits 6 > $report_dir/groups_$corner.txt
report_power -format json > $report_dir/power_$corner.json
set instances [get_cells *]
report_power -instances $instances -digits 4 > $report_dir/instances_$corner.txt
set count [open $report_dir/instance_count_$corner.txt w]
puts $count [llength $instances]
close $count
