# After the tree: SRAM clocks on the register tree, port budgets from the tree, repair at both corners

source $::env(FLOW_DIR)/route_report.tcl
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
# corner with no flops near, and a pin hung straight on a leaf net came 150 ps late there.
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
report_stage cts_tree

# Setup and hold repair, then legal again
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts
