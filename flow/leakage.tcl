# Leakage recovery: threshold-voltage swaps by slack on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set block [ord::get_db_block]
file mkdir $::env(FLOW_REPORTS)
set leakage_report [open $::env(FLOW_REPORTS)/leakage_changes.txt w]

proc leakage_note {text} {
  puts $text
  puts $::leakage_report $text
}

set setup_margin $::env(LEAKAGE_SETUP_MARGIN)
set hold_margin $::env(LEAKAGE_HOLD_MARGIN)
set bulk_slack $::env(LEAKAGE_BULK_SLACK)

# Extraction of the routed wires, as in the ECO stage
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_leakage_before.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/5_5_leakage_before.spef
}

# The earlier stages built the database without the RVT cells' abstracts, so that no repair could
# pick them: they are read here and freed.
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
unset_dont_use [get_lib_cells */*_ASAP7_75t_R]
set keep_masters $::env(LEAKAGE_KEEP_MASTERS)

# Flavour of a master, and its twin in another flavour
proc leakage_flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
    return $tag
  }
  return ""
}

proc leakage_twin {master tag} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$tag" twin
  return $twin
}

# Lib cell by name, in the slow corner's libraries
proc leakage_lib_cell {name} {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} {
    return ""
  }
  return [lindex $cells 0]
}

proc leakage_slacks {} {
  return [list [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] \
    [sta::worst_slack -min -scene fast]]
}

proc leakage_counts {block} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set tag [leakage_flavour [[$inst getMaster] getName]]
    if {$tag ne ""} {
      dict incr counts $tag
    }
  }
  return $counts
}

# Worst setup and hold slack over a cell's pins
proc leakage_cell_slack {inst_name} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    set s [get_property $pin slack_max]
    set h [get_property $pin slack_min]
    if {$s ne "" && $s ne "INF" && $s < $setup} {
      set setup $s
    }
    if {$h ne "" && $h ne "INF" && $h < $hold} {
      set hold $h
    }
  }
  return [list $setup $hold]
}

# Candidates: every cell with a twin, except the clock network (cells that drive a clock net, among
# them the clock gates), the masters of LEAKAGE_KEEP_MASTERS, the macros and cells without a flavour or
# without timing views (fill, taps, decaps).
set candidates {}
set clock_cells 0
set kept_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} {
    continue
  }
  set tag [leakage_flavour [$master getName]]
  if {$tag eq "" || [leakage_lib_cell [$master getName]] eq ""} {
    continue
  }
  set kept_master 0
  foreach pattern $keep_masters {
    if {[string match $pattern [$master getName]]} {
      set kept_master 1
    }
  }
  if {$kept_master} {
    incr kept_cells
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock || [string match ICG* [$master getName]]} {
    incr clock_cells
    continue
  }
  lappend candidates [$inst getName]
}

set before_slacks [leakage_slacks]
set before_electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]
set before_counts [leakage_counts $block]
leakage_note [format "before: setup WNS %.1f ps at slow, hold WNS %.1f ps at slow and %.1f ps at fast" {*}$before_slacks]
leakage_note "before: cells RVT [dict get $before_counts R], LVT [dict get $before_counts L], SLVT [dict get $before_counts SL]"
leakage_note "candidates [llength $candidates], clock network cells left as they are $clock_cells, cells of kept masters $kept_cells"
leakage_note "margins: setup $setup_margin ps, hold $hold_margin ps; bulk swap from $bulk_slack ps of setup slack"

# Slack of every candidate before any swap; each cell's first master is kept for returns.
set first_master [dict create]
set ordered {}
foreach name $candidates {
  set inst [$block findInst $name]
  dict set first_master $name [[$inst getMaster] getName]
  lassign [leakage_cell_slack $name] setup hold
  lappend ordered [list $name $setup $hold]
}
set ordered [lsort -real -decreasing -index 1 $ordered]

# A swap that the timer cannot make (no such cell in every corner's libraries) leaves the master as it
# was and returns 0.
proc leakage_swap {name master} {
  if {[leakage_lib_cell $master] eq ""} {
    return 0
  }
  replace_cell [get_cells $name] $master
  return [expr {[[[[ord::get_db_block] findInst $name] getMaster] getName] eq $master}]
}

# 1. Bulk
set start [clock seconds]
set bulk 0
set rest {}
foreach entry $ordered {
  lassign $entry name setup hold
  set master [dict get $first_master $name]
  if {[leakage_flavour $master] eq "R"} {
    continue
  }
  if {$setup >= $bulk_slack && [leakage_swap $name [leakage_twin $master R]]} {
    incr bulk
  } else {
    lappend rest $entry
  }
}
set after_bulk [leakage_slacks]
leakage_note [format "bulk: %d cells to RVT, setup WNS %.1f ps at slow, hold WNS %.1f / %.1f ps, %d s" \
  $bulk {*}$after_bulk [expr {[clock seconds] - $start}]]

# 2. One by one
set start [clock seconds]
set tried 0
set refused 0
set to_rvt 0
set to_lvt 0
foreach entry $rest {
  lassign $entry name setup0 hold0
  if {$setup0 < $setup_margin} {
    continue
  }
  set master [dict get $first_master $name]
  set hold_floor [expr {min($hold0, $hold_margin)}]
  set kept 0
  foreach tag [expr {[leakage_flavour $master] eq "SL" ? {R L} : {R}}] {
    incr tried
    if {![leakage_swap $name [leakage_twin $master $tag]]} {
      incr refused
      continue
    }
    lassign [leakage_cell_slack $name] setup hold
    if {$setup >= $setup_margin && $hold >= $hold_floor} {
      set kept 1
      if {$tag eq "R"} {
        incr to_rvt
      } else {
        incr to_lvt
      }
      break
    }
  }
  if {!$kept} {
    leakage_swap $name $master
  }
}
set after_single [leakage_slacks]
leakage_note [format "one by one: %d tried, %d without a twin in the libraries, %d to RVT, %d SLVT to LVT, setup WNS %.1f ps, hold WNS %.1f / %.1f ps, %d s" \
  $tried $refused $to_rvt $to_lvt {*}$after_single [expr {[clock seconds] - $start}]]

# 3. Check: return swapped cells on the worst path of each endpoint under a margin
proc leakage_swapped {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [expr {[[$inst getMaster] getName] ne [dict get $::first_master $name]}]
}

set returned 0
for {set round 1} {$round <= 20} {incr round} {
  set bad {}
  foreach {kind scene margin} [list max slow $setup_margin min slow $hold_margin min fast $hold_margin] {
    set floor $margin
    if {$kind eq "min"} {
      set floor [expr {min($margin, [lindex $before_slacks [expr {$scene eq "slow" ? 1 : 2}]])}]
    }
    foreach path [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max [expr {$floor - 1e-3}]] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $first_master $inst_name] && [leakage_swapped $inst_name]} {
          dict set bad $inst_name 1
        }
      }
    }
  }
  if {[dict size $bad] == 0} {
    break
  }
  foreach name [dict keys $bad] {
    leakage_swap $name [dict get $first_master $name]
    incr returned
  }
  leakage_note "check round $round: [dict size $bad] cells returned"
}

# Electrical limits: where a slew, capacitance or fanout limit is broken at more pins than before,
# the swapped cells that drive or load the nets at fault go back, and the counts are taken again.
proc leakage_electrical {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}
set electrical_before $before_electrical
set electrical_after [leakage_electrical]
leakage_note "electrical violations (slew, capacitance, fanout) before $electrical_before, after the swaps $electrical_after"
set electrical_returned 0
foreach now $electrical_after was $electrical_before kind {slew capacitance fanout} {
  if {$now <= $was} {
    continue
  }
  sta::redirect_string_begin
  report_check_types -max_$kind -violators
  set text [sta::redirect_string_end]
  set found 0
  foreach line [split $text "\n"] {
    set word [lindex $line 0]
    if {[llength $line] < 2 || ![string match */* $word]} {
      continue
    }
    set pin [get_pins -quiet $word]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    foreach other [get_pins -quiet -of_objects $net] {
      set inst_name [get_full_name [get_cells -of_objects $other]]
      if {[dict exists $first_master $inst_name] && [leakage_swapped $inst_name]} {
        leakage_swap $inst_name [dict get $first_master $inst_name]
        incr electrical_returned
        set found 1
      }
    }
  }
  if {!$found} {
    leakage_note "error: $kind violations rose from $was to $now, and no swapped cell was found at them"
    exit 1
  }
}
set electrical_final [leakage_electrical]
leakage_note "electrical: $electrical_returned cells returned, violations now $electrical_final"
foreach now $electrical_final was $electrical_before kind {slew capacitance fanout} {
  if {$now > $was} {
    leakage_note "error: $kind violations rose from $was to $now"
    exit 1
  }
}
leakage_note [format "check: %d cells returned" $returned]

set after_slacks [leakage_slacks]
set after_counts [leakage_counts $block]
leakage_note [format "after: setup WNS %.1f ps at slow, hold WNS %.1f ps at slow and %.1f ps at fast" {*}$after_slacks]
leakage_note "after: cells RVT [dict get $after_counts R], LVT [dict get $after_counts L], SLVT [dict get $after_counts SL]"

# The stage fails when a corner ends under a margin that it met before.
lassign $before_slacks setup_was hold_slow_was hold_fast_was
lassign $after_slacks setup_now hold_slow_now hold_fast_now
if {$setup_now < min($setup_margin, $setup_was) || $hold_slow_now < min($hold_margin, $hold_slow_was) \
  || $hold_fast_now < min($hold_margin, $hold_fast_was)} {
  leakage_note "error: a corner ends under its margin"
  exit 1
}

foreach name [lsort $candidates] {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne [dict get $first_master $name]} {
    puts $leakage_report "cell $name [dict get $first_master $name] $now"
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
leakage_note "result swapped"
close $leakage_report
