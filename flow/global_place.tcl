# After global placement: the checks that stop the flow, then timing and the DEF

source $::env(FLOW_DIR)/place_report.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
file mkdir $::env(FLOW_REPORTS)
set block [ord::get_db_block]

# Constraints complete: every endpoint timed, every register clocked, every port delayed
set setup_report $::env(FLOW_REPORTS)/place_check_setup.txt
check_setup -verbose > $setup_report
set channel [open $setup_report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  utl::error FLW 920 "The constraints leave gaps:\n$findings"
}

# Macros legal: inside the core, on the grid, fixed, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 921 "Macro $name is not fixed ([$inst getPlacementStatus])."
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 922 "Macro $name lies outside the core."
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    utl::error FLW 923 "Macro $name is off the manufacturing grid."
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 924 "Macros $name and [$other getName] overlap."
    }
  }
  lappend macros $inst
}

# Supplies
# Cells that placement added take their supply pins from the global connection rules first.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 925 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected."
    }
  }
}

# Cells are not on their rows yet, so the grid is checked by itself here and with the cells after
# detailed placement.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(FLOW_REPORTS)/place_grid_$net.rpt
}

report_placed_timing global_place
file mkdir $::env(FLOW_BUILD)/place
write_def $::env(FLOW_BUILD)/place/3_3_place_gp.def
