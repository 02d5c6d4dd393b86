# ECO on the routed database, from the extracted wires of each corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
file mkdir $::env(FLOW_REPORTS)
set eco_report [open $::env(FLOW_REPORTS)/eco_changes.txt w]

proc eco_note {text} {
  puts $text
  puts $::eco_report $text
}

proc eco_extract {name} {
  set ::clock_tree_built 1
  source $::env(TREE_SDC_FILE)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/$name.spef
  }
}

proc eco_slacks {} {
  set slacks {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    dict set slacks $corner [list [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  return $slacks
}

proc eco_note_slacks {when slacks} {
  dict for {corner pair} $slacks {
    eco_note [format "%s at %s: setup WNS %.1f ps, hold WNS %.1f ps" $when $corner {*}$pair]
  }
}

# Cells by name with master and place, nets by name with their pins
proc eco_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $nets
}

eco_extract 5_4_eco_before
set before [eco_slacks]
eco_note_slacks "before the ECO" $before
set failing 0
dict for {corner pair} $before {
  if {[lindex $pair 0] < $::env(ECO_SETUP_MARGIN) || [lindex $pair 1] < $::env(ECO_HOLD_MARGIN)} {
    set failing 1
  }
}

# With every corner above the margins the database is passed on unchanged.
if {!$failing} {
  eco_note "Nothing under the margins: no cell changed, no net rerouted."
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  eco_note "result unchanged"
  close $eco_report
  exit
}

# Repair on the extracted wires
# The fill comes out first, so that new and larger cells find room beside their pins.
remove_fillers
set cells_before [eco_cells $block]
set nets_before [eco_nets $block]
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# New and resized cells are legalized with every other cell locked, so only they move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Touched nets: those whose pins changed, and those on a cell that is new, resized or moved
set cells_after [eco_cells $block]
set nets_after [eco_nets $block]
set added 0
set resized 0
set moved 0
set touched_cells {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne $cell} {
    incr moved
  } else {
    continue
  }
  dict set touched_cells $name 1
}
set removed [expr {[dict size $cells_before] + $added - [dict size $cells_after]}]
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend touched $name
    continue
  }
  foreach pin $pins {
    if {[dict exists $touched_cells [lindex $pin 0]]} {
      lappend touched $name
      break
    }
  }
}
eco_note "Cells added $added, removed $removed, resized $resized, moved $moved; nets rerouted [llength $touched]"
foreach name [lsort [dict keys $touched_cells]] {
  puts $eco_report "cell $name [lindex [dict get $cells_after $name] 0]"
}

# New routes for the touched nets only
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $eco_report "net $name"
}
global_route -end_incremental
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
  lappend route_arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_arguments
if {![design_is_routed]} {
  utl::error FLW 941 "Nets are left unrouted after the ECO."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set markers 0
set channel [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $channel
eco_note "Router markers after the ECO: $markers"

eco_extract 5_4_eco_after
eco_note_slacks "after the ECO" [eco_slacks]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
eco_note "result changed"
close $eco_report
