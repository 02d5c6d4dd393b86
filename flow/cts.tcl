# After the tree: SRAM clocks, scan order, port budgets from the tree, repair at both corners

source $::env(FLOW_DIR)/route_report.tcl
source $::env(FLOW_DIR)/lane_report.tcl
set block [ord::get_db_block]

proc is_flop_clock {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK" && [cell_kind [[$iterm getInst] getMaster]] eq "flop"}
}

# Leaf buffers of a clock's register tree, from its root through buffers and inverters but not through
# clock gates: the buffers whose output drives flop clock pins
proc register_leaf_drivers {root} {
  set drivers {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver NULL
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      if {[is_flop_clock $iterm]} {
        incr flops
      }
      set inst [$iterm getInst]
      if {[cell_kind [$inst getMaster]] in {buffer inverter}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if {$flops && $driver ne "NULL" && [cell_kind [$driver getMaster]] eq "buffer"} {
      lappend drivers $driver
    }
  }
  return $drivers
}

# SRAM clock pins on the register tree
# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the net that feeds the nearest
# leaf buffer, so that it is clocked with the registers. The north banks have their clock pins in a
# corner with no flops near, and a pin hung straight on a leaf net came 150 ps late there. This is where
# the search for an earlier SRAM clock below starts.
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach driver [register_leaf_drivers $root] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 930 "No register tree below [$root getName] for [$iterm getName]."
  }
  set feed [[$nearest findITerm A] getNet]
  set sram [$iterm getInst]
  set name [regsub -all {[^A-Za-z0-9_]} [$sram getName] _]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s on its own leaf buffer, fed beside %s (%.1f um away)" [$iterm getName] [$nearest getName] \
    [expr {double($nearest_distance) / $dbu}]]
}
global_connect

# Port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan chains along the tree
source $::env(FLOW_DIR)/scan_reorder.tcl
scan_reorder

# SRAM clocks from higher in the tree
# The SRAMs want 50 ps of hold on every input, and with their clock taken beside a leaf they are clocked
# after the flops that write them. We feed each SRAM's buffer from one net higher up its branch at a
# time, up to SRAM_FEED_REACH_UM from the clock pin. Of the feeds that give SRAM_HOLD_TARGET of hold at
# every SRAM pin we take the one that leaves the most setup into and out of the SRAM, and failing that
# the one with the most hold. No feed may take that setup below SRAM_SETUP_GUARD.
proc sram_slacks {sram} {
  set name [$sram getName]
  set slacks {min 1e9 max 1e9}
  foreach type {min max} {
    foreach ends [list [list -to [get_pins $name/*_in*]] [list -from [get_pins $name/clk]]] {
      foreach path [find_timing_paths {*}$ends -path_delay $type -group_path_count 1] {
        dict set slacks $type [expr {min([dict get $slacks $type], [get_property $path slack])}]
      }
    }
  }
  list [dict get $slacks min] [dict get $slacks max]
}

# A trial feeds the SRAM's buffer from a net, straight or through a second buffer beside that net's
# driver. The second buffer keeps the long wire off the tree's own net.
proc sram_feed {buffer feed feed_net net location} {
  set input [$buffer findITerm A]
  $input disconnect
  [$feed findITerm A] disconnect
  if {$location eq ""} {
    $input connect $net
  } else {
    [$feed findITerm A] connect $net
    $input connect $feed_net
    $feed setLocation {*}$location
  }
}

set hold_target $::env(SRAM_HOLD_TARGET)
set setup_guard $::env(SRAM_SETUP_GUARD)
set reach [expr {$::env(SRAM_FEED_REACH_UM) * $dbu}]
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  set sram [$iterm getInst]
  set name [regsub -all {[^A-Za-z0-9_]} [$sram getName] _]
  set buffer [$block findInst clkbuf_sram_$name]
  set feed [odb::dbInst_create $block [$buffer getMaster] clkbuf_sram_feed_$name]
  set feed_net [odb::dbNet_create $block clknet_sram_feed_$name]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  $feed setPlacementStatus PLACED
  lassign [$iterm getAvgXY] found pin_x pin_y

  set trials {}
  set net [[$buffer findITerm A] getNet]
  set location ""
  while {1} {
    sram_feed $buffer $feed $feed_net $net $location
    estimate_parasitics -placement
    lassign [sram_slacks $sram] hold setup
    lappend trials [list $net $location $hold $setup]
    puts [format "  %s from %s%s: hold %.1f ps, setup %.1f ps" [$iterm getName] [$net getName] \
      [expr {$location eq "" ? "" : " through a second buffer"}] $hold $setup]

    set driver [scan_net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set location [$driver getLocation]
    if {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y) > $reach} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }

  set choice ""
  foreach trial $trials {
    lassign $trial net location hold setup
    if {$setup < $setup_guard} {
      continue
    }
    if {$choice eq ""} {
      set choice $trial
      continue
    }
    lassign $choice - - best_hold best_setup
    set met [expr {$hold >= $hold_target}]
    set best_met [expr {$best_hold >= $hold_target}]
    if {($met && (!$best_met || $setup > $best_setup)) || (!$met && !$best_met && $hold > $best_hold)} {
      set choice $trial
    }
  }
  if {$choice eq ""} {
    set choice [lindex $trials 0]
  }
  lassign $choice net location hold setup
  sram_feed $buffer $feed $feed_net $net $location
  if {$location eq ""} {
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $feed_net
  }
  puts [format "%s clocked from %s, worst hold %.1f ps, worst setup %.1f ps" [$iterm getName] [$net getName] $hold $setup]
}

# The port budgets follow the mean arrival, which the SRAM feeds moved a little.
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_tree
report_lanes cts_tree

# Setup and hold repair, then legal again
set route_setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_SLACK_MARGIN)
repair_timing_helper
set ::env(SETUP_SLACK_MARGIN) $route_setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts
report_lanes cts
