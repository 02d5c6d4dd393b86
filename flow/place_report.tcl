# Placement timing at the slow corner: WNS, TNS and the failing paths grouped by start and end

# Register or port name with bit indexes and numbers folded, such as g_group[*].u_lane.acc_q_o
proc path_group {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  set slash [string last / $name]
  if {$slash < 0} {
    return "port [regsub -all {\d+} $name *]"
  }
  set register [regsub {(\$.*)?$} [string range $name 0 $slash-1] {}]
  regsub -all {\d+} [regsub {\[\d+\]$} $register {}] *
}

proc report_placed_timing {stage} {
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set file [open $::env(FLOW_REPORTS)/place_${stage}_timing.txt w]
  puts $file "stage $stage"
  puts $file [format "worst_setup_slack_ps %.1f" $wns]
  puts $file [format "tns_ps %.1f" $tns]
  puts $file [format "worst_hold_slack_ps %.1f" $hold]
  puts $file "instances [llength [[ord::get_db_block] getInsts]]"
  close $file
  puts [format "Placed timing after %s: WNS %.1f ps, TNS %.1f ps" $stage [expr {min(0.0, $wns)}] $tns]
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    > $::env(FLOW_REPORTS)/place_${stage}_paths.txt

  # Failing endpoints grouped by the registers or ports where their worst paths start and end
  set groups {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set key "[path_group $start] -> [path_group $end]"
    set slack [get_property $path slack]
    if {![dict exists $groups $key]} {
      dict set groups $key [list $slack 0 [get_full_name $start] [get_full_name $end]]
    }
    lassign [dict get $groups $key] worst count first_start first_end
    if {$slack < $worst} {
      dict set groups $key [list $slack [incr count] [get_full_name $start] [get_full_name $end]]
    } else {
      dict set groups $key [list $worst [incr count] $first_start $first_end]
    }
  }
  set rows [lmap {key value} $groups {list {*}$value $key}]
  set file [open $::env(FLOW_REPORTS)/place_${stage}_path_groups.txt w]
  puts $file "# worst_ps endpoints: start group -> end group, then the worst path's start and end"
  foreach row [lsort -real -index 0 $rows] {
    lassign $row slack count start end key
    puts $file [format "%8.1f %6d  %s" $slack $count $key]
    puts $file [format "%17s%s -> %s" "" $start $end]
  }
  close $file
}
