# Timing at every corner, cell counts and area, for the stages from the clock tree on

proc cell_kind {master} {
  set name [$master getName]
  foreach {pattern kind} {
    TAPCELL* tap FILLER* fill DECAP* decap SDF* flop DFF* flop ICG* clock_gate BUF* buffer HB* buffer
    INV* inverter
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  if {[$master isBlock]} {
    return macro
  }
  return logic
}

proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set path $::env(FLOW_REPORTS)/${stage}_timing.txt
  file mkdir $::env(FLOW_REPORTS)
  set file [open $path w]
  puts $file "stage $stage"

  # Setup and hold at each corner
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set wns [sta::worst_slack -max -scene $corner]
    set tns [sta::total_negative_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    set hold_tns [sta::total_negative_slack -min -scene $corner]
    puts $file [format "%s_setup_wns_ps %.1f" $corner $wns]
    puts $file [format "%s_setup_tns_ps %.1f" $corner $tns]
    puts $file [format "%s_hold_wns_ps %.1f" $corner $hold]
    puts $file [format "%s_hold_tns_ps %.1f" $corner $hold_tns]
    puts [format "%s at %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
      $stage $corner $wns $tns $hold $hold_tns]
  }

  # Cells and area by kind; the area leaves out taps, fill and decap
  set counts {}
  set areas {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    dict incr counts $kind
    dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  set cell_area 0.0
  set cells 0
  foreach kind [lsort [dict keys $counts]] {
    puts $file [format "cells_%s %d" $kind [dict get $counts $kind]]
    puts $file [format "area_%s_um2 %.1f" $kind [dict get $areas $kind]]
    if {$kind ni {tap fill decap macro}} {
      set cell_area [expr {$cell_area + [dict get $areas $kind]}]
      incr cells [dict get $counts $kind]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set macro_area [expr {[dict exists $areas macro] ? [dict get $areas macro] : 0.0}]
  set tap_area [expr {[dict exists $areas tap] ? [dict get $areas tap] : 0.0}]
  puts $file "standard_cells $cells"
  puts $file [format "standard_cell_area_um2 %.1f" $cell_area]
  puts $file [format "utilization %.4f" [expr {($cell_area + $tap_area + $macro_area) / $core_area}]]
  close $file

  # Worst paths at each corner
  foreach scene [sta::scenes] {
    set corner [$scene name]
    report_checks -path_delay max -scene $corner -group_path_count 10 -fields {slew cap fanout} \
      > $::env(FLOW_REPORTS)/${stage}_${corner}_setup_paths.txt
    report_checks -path_delay min -scene $corner -group_path_count 10 -fields {slew cap fanout} \
      > $::env(FLOW_REPORTS)/${stage}_${corner}_hold_paths.txt
  }
  report_clock_skew > $::env(FLOW_REPORTS)/${stage}_clock_skew.txt

  # Failing hold ends by the kind of pin: SRAM inputs, flop data and scan inputs, ports
  set file [open $::env(FLOW_REPORTS)/${stage}_hold_ends.txt w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set ends {}
    foreach path [find_timing_paths -path_delay min -scene $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} {
        set kind port
      } else {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        set kind "[cell_kind $master] [get_property $pin lib_pin_name]"
        if {[$master isBlock]} {
          set kind "macro [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]"
        }
      }
      dict incr ends $kind
    }
    dict for {kind count} $ends {
      puts $file "$corner $kind $count"
    }
  }
  close $file
}
