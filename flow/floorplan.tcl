# Outline, and the synthesized netlist's utilization in it: cells after the scan swap plus macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Flops grow by their scan twin, which replaces them after the floorplan
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# Core: width over height is the aspect ratio, snapped to whole sites and rows
set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The outline was fixed at RTL freeze. Without CORE_WIDTH_UM it is derived from this netlist instead.
if {[info exists ::env(CORE_WIDTH_UM)] && $::env(CORE_WIDTH_UM) ne ""} {
  set core_width $::env(CORE_WIDTH_UM)
  set core_height $::env(CORE_HEIGHT_UM)
} else {
  set utilization $::env(UTILIZATION_TARGET)
  set aspect $::env(ASPECT_RATIO)
  set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
  set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
  set core_width [expr {round($core_height * $aspect / $site_width) * $site_width}]
}

set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

file mkdir $::env(FLOW_REPORTS)
set report [open $::env(FLOW_REPORTS)/floorplan_outline.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_growth_um2 %.1f" $scan_growth]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "planned_utilization %.4f" [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
close $report
puts "Outline: core $core_width x $core_height um for [format %.0f $cell_area] um2 of cells,\
  [format %.0f $scan_growth] um2 of scan and [format %.0f $macro_area] um2 of macros"
