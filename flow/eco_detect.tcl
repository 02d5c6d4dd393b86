# Release 1.3: the DETECT change as a functional ECO on release 1.2's final database

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $::env(ECO_REPORTS)
set eco_report [open $::env(ECO_REPORTS)/eco_detect.txt w]

proc eco_note {text} {
  puts $text
  puts $::eco_report $text
  flush $::eco_report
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

proc eco_note_slacks {when} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    eco_note [format "%s at %s: setup WNS %.1f ps, hold WNS %.1f ps" $when $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
}

# Cells by name with master and place
proc eco_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Nets by name with their pins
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

proc eco_route {stem} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$arguments
  if {![design_is_routed]} {
    utl::error FLW 951 "Nets are left unrouted after the ECO's detailed routing."
  }
  set markers 0
  set channel [open $::env(REPORTS_DIR)/${stem}_drc.rpt]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
  eco_note "Router markers after $stem: $markers"
}

# Legalizes the cells that are not in the start database, or whose master changed, with every other
# cell locked in place.
proc eco_legalize {block start_cells} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# New routes for nets whose pins changed, or that touch a new, resized or moved cell
proc eco_touched_nets {block start_cells start_nets} {
  set touched_cells {}
  dict for {name cell} [eco_cells $block] {
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $cell} {
      dict set touched_cells $name 1
    }
  }
  set touched {}
  dict for {name pins} [eco_nets $block] {
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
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
  return $touched
}

proc eco_destroy_wires {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

eco_extract eco_0_start
eco_note_slacks "start"
set start_cells [eco_cells $block]
set start_nets [eco_nets $block]

# ---------------------------------------------------------------------------------------------------
# 1. Netlist: the patched registers' fan-in cones from scripts/eco/plan.py, then the dead gates

remove_fillers
global_route -start_incremental

set scan_enable [[$block findBTerm scan_en] getNet]
set new_cells {}
set new_flops {}
set clock_siblings {}

proc eco_resolve {reference} {
  set block [ord::get_db_block]
  lassign $reference kind first second
  switch $kind {
    new - net {
      set net [$block findNet $first]
    }
    pin {
      set net [[[eco_find_inst $first] findITerm $second] getNet]
    }
    port {
      set net [[$block findBTerm $first] getNet]
      # An input port's own net is kept for its port buffer, so new logic joins the buffer's output.
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            foreach output [[$iterm getInst] getITerms] {
              if {[$output isOutputSignal]} {
                set net [$output getNet]
              }
            }
            break
          }
        }
      }
    }
    default {
      utl::error FLW 953 "Unknown net reference $reference."
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 954 "No net for the reference $reference."
  }
  return $net
}

# Instance names from the netlists, as the database holds them: bus brackets inside an escaped name
# are escaped.
proc eco_db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst [eco_db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 952 "The ECO refers to $name, which the database lacks."
  }
  return $inst
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [eco_resolve $reference]
  }
  lappend ::new_cells $name
}

# A new flop is the scan twin of the synthesized one, like every flop of the release.
proc eco_flop {name master data output siblings} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    utl::error FLW 955 "The new flop $name is a $master, which has no scan twin here."
  }
  set name [eco_db_name $name]
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$inst findITerm D] connect [eco_resolve $data]
  [$inst findITerm QN] connect [eco_resolve $output]
  dict set ::clock_siblings $name $siblings
  lappend ::new_cells $name
  lappend ::new_flops $name
}

proc eco_reconnect {name pin reference} {
  set iterm [[eco_find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [eco_resolve $reference]
}

source $::env(ECO_EDITS)
eco_note "Cells from the patched cones: [llength $new_cells], of them new flops [llength $new_flops]"

# Dead gates: logic whose outputs drive nothing any more, swept until none is left
set swept {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] == 0} {
      continue
    }
    set dead 1
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    lappend swept [list [$inst getName] [$master getName]]
    set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    set sweeping 1
  }
}
eco_note "Dead gates swept: [llength $swept]"
set stream [open $::env(ECO_REPORTS)/eco_swept.txt w]
foreach entry [lsort -index 0 $swept] {
  puts $stream [join $entry " "]
}
close $stream
orfs_write_db $::env(RESULTS_DIR)/eco_1_netlist.odb

# ---------------------------------------------------------------------------------------------------
# 2. Placement: each new cell starts at the mean of the cells that share its nets, and is legalized with
# every start cell locked. Clock, scan enable and nets of many pins do not pull.

set placed {}
for {set round 0} {$round < 10} {incr round} {
  # Nets of many pins pull only cells that have no other neighbour.
  set pin_limit [expr {$round < 8 ? 24 : 100000}]
  foreach name $new_cells {
    if {$round >= 8 && [dict exists $placed $name]} {
      continue
    }
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq $scan_enable || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $pin_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $start_cells $other_name] || [dict exists $placed $other_name]} {
          lassign [$other_inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed $name 1
    }
  }
}
foreach name $new_cells {
  if {![dict exists $placed $name]} {
    utl::error FLW 956 "The new cell $name has no placed neighbour to start from."
  }
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
eco_legalize $block $start_cells
set far 0
foreach name $new_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  eco_note [format "placed %s %s at %.2f %.2f" $name [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Inputs from buffered nets of the start move to the copy of the net that is driven nearest to them,
# so the new loads hang on the leaves of the repair's buffer trees, not on their roots.
proc eco_buffered_copies {net start_cells} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
          && [dict exists $start_cells [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend copies [$output getNet]
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $copies
}

proc eco_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
  }
  return ""
}

set rehooked 0
foreach name $new_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $start_nets [$net getName]]
        || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set best $net
    set best_distance 1e18
    foreach copy [eco_buffered_copies $net $start_cells] {
      set location [eco_driver_location $copy]
      if {$location eq ""} {
        continue
      }
      lassign $location dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $copy
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr rehooked
    }
  }
}
eco_note "Inputs moved to a nearer copy of a buffered net: $rehooked"

# New flops take the gated clock leaf of their nearest register on the same gate. A leaf takes at most
# as many new sinks as it had, since its driver, which the ECO cannot resize, was sized for those; the
# next nearest register's leaf takes the rest.
set added_sinks {}
foreach name $new_flops {
  set flop [$block findInst $name]
  lassign [$flop getLocation] x y
  set candidates {}
  foreach sibling [dict get $clock_siblings $name] {
    set other [eco_find_inst $sibling]
    lassign [$other getLocation] ox oy
    lappend candidates [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  set candidates [lsort -real -index 0 $candidates]
  lassign [lindex $candidates 0] best_distance best
  foreach candidate $candidates {
    lassign $candidate distance other
    set net [[$other findITerm CLK] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr sinks
      }
    }
    set added [expr {[dict exists $added_sinks [$net getName]] ? [dict get $added_sinks [$net getName]] : 0}]
    if {$sinks - $added > $added} {
      set best_distance $distance
      set best $other
      break
    }
  }
  set clock_net [[$best findITerm CLK] getNet]
  dict incr added_sinks [$clock_net getName]
  [$flop findITerm CLK] connect $clock_net
  eco_note [format "clock of %s from %s, %.1f um away, on %s" $name [$best getName] \
    [expr {$best_distance / 1000.0}] [$clock_net getName]]
}

# Scan: each new flop joins the chain of its nearest chained flop of its own domain, right after it.
# Ring flops go into chain 7 with the ring's registers, core flops into the core's chains, and
# neither follows a synchronizer or reset flop.
set chains {}
set stream [open $::env(ECO_CHAINS_IN)]
set chain_header [gets $stream]
while {[gets $stream line] >= 0} {
  lassign $line chain position name
  dict lappend chains $chain $name
}
close $stream
foreach name $new_flops {
  set flop [$block findInst $name]
  lassign [$flop getLocation] x y
  set ring_flop [regexp {^u_ring\.} $name]
  set best ""
  set best_distance 1e18
  dict for {chain members} $chains {
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set member [lindex $members $index]
      if {[regexp {sync|^u_core_reset\.|^u_ring\.u_reset\.} $member]} {
        continue
      }
      if {[regexp {^u_ring\.} $member] != $ring_flop} {
        continue
      }
      lassign [[$block findInst $member] getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $chain $index]
      }
    }
  }
  lassign $best chain index
  set members [dict get $chains $chain]
  set next [$block findInst [lindex $members [expr {$index + 1}]]]
  set previous [$block findInst [lindex $members $index]]
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  dict set chains $chain [linsert $members [expr {$index + 1}] $name]
  eco_note [format "scan: %s in chain %s after %s, %.1f um away" $name $chain [lindex $members $index] \
    [expr {$best_distance / 1000.0}]]
}
# Every scan flop inverts, and the chain's end cell is an inverter when its length is odd and a buffer
# when it is even, so that it passes its input unchanged. A chain that took an odd number of new flops gets an
# inverter of its own in front of that end cell.
set taken {}
foreach name $new_flops {
  dict for {chain members} $chains {
    if {$name in $members} {
      dict incr taken $chain
    }
  }
}
dict for {chain count} $taken {
  if {$count % 2 == 0} {
    continue
  }
  set end [$block findInst scan_out_cell_$chain]
  if {$end eq "NULL"} {
    utl::error FLW 957 "Chain $chain has no end cell scan_out_cell_$chain."
  }
  set link [[$end findITerm A] getNet]
  set parity [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] eco_scan_parity_$chain]
  set parity_net [odb::dbNet_create $block eco_scan_parity_net_$chain]
  [$parity findITerm A] connect $link
  [$parity findITerm Y] connect $parity_net
  [$end findITerm A] disconnect
  [$end findITerm A] connect $parity_net
  lassign [$end getLocation] ex ey
  $parity setLocation $ex $ey
  $parity setPlacementStatus PLACED
  lappend new_cells [$parity getName]
  eco_note "scan: chain $chain took $count new flops, so eco_scan_parity_$chain keeps its end's polarity"
}
eco_legalize $block $start_cells

set stream [open $::env(ECO_CHAINS_OUT) w]
puts $stream $chain_header
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $stream "$chain $position [string map [list "\\" ""] $member]"
    incr position
  }
}
close $stream
orfs_write_db $::env(RESULTS_DIR)/eco_2_place.odb

# ---------------------------------------------------------------------------------------------------
# 3. Routing of the changed nets, then repair on the extracted wires, with the route ECO's margins

eco_destroy_wires $block [eco_touched_nets $block $start_cells $start_nets]
global_route -end_incremental
eco_route eco_3_route
eco_extract eco_3_route
eco_note_slacks "routed"
orfs_write_db $::env(RESULTS_DIR)/eco_3_route.odb

set routed_cells [eco_cells $block]
set routed_nets [eco_nets $block]
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Start cells are kept from resizing, so that none of them moves: repair buffers and sizes new cells.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_design -verbose
repair_timing -setup_margin $::env(ECO_DETECT_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}
eco_legalize $block $routed_cells
eco_destroy_wires $block [eco_touched_nets $block $routed_cells $routed_nets]
global_route -end_incremental
eco_route eco_4_repair
eco_extract eco_4_repair
eco_note_slacks "repaired"
orfs_write_db $::env(RESULTS_DIR)/eco_4_repair.odb

# ---------------------------------------------------------------------------------------------------
# 4. Threshold voltage of the new cells by the leakage stage's rules: RVT at once from the bulk slack,
# else RVT (SLVT also LVT) where the cell keeps the setup margin and the hold margin, or the hold it had

proc eco_flavour_swap {name master} {
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    return 0
  }
  replace_cell [get_cells $name] $master
  return [expr {[[[[ord::get_db_block] findInst $name] getMaster] getName] eq $master}]
}

proc eco_cell_slack {name} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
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

read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
unset_dont_use [get_lib_cells */*_ASAP7_75t_R]
set added_now {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added_now [$inst getName]
  }
}
set to_rvt 0
set to_lvt 0
set kept 0
foreach name $added_now {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|SL)$} $master -> tag] || [regexp {^(ICG|TAP|FILL|DECAP)} $master]} {
    continue
  }
  set skip 0
  foreach pattern $::env(LEAKAGE_KEEP_MASTERS) {
    if {[string match $pattern $master]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  lassign [eco_cell_slack $name] setup0 hold0
  if {$setup0 < $::env(LEAKAGE_SETUP_MARGIN)} {
    incr kept
    continue
  }
  set hold_floor [expr {min($hold0, $::env(LEAKAGE_HOLD_MARGIN))}]
  set done 0
  foreach to [expr {$tag eq "SL" ? {R L} : {R}}] {
    regsub {_ASAP7_75t_(L|SL)$} $master "_ASAP7_75t_$to" twin
    if {![eco_flavour_swap $name $twin]} {
      continue
    }
    lassign [eco_cell_slack $name] setup hold
    if {$setup0 >= $::env(LEAKAGE_BULK_SLACK) || ($setup >= $::env(LEAKAGE_SETUP_MARGIN) && $hold >= $hold_floor)} {
      set done 1
      if {$to eq "R"} {
        incr to_rvt
      } else {
        incr to_lvt
      }
      break
    }
    eco_flavour_swap $name $master
  }
  if {!$done} {
    incr kept
  }
}
eco_note "Threshold voltage of the [llength $added_now] added cells: $to_rvt to RVT, $to_lvt to LVT, $kept kept"
eco_note_slacks "after the threshold swaps"
orfs_write_db $::env(RESULTS_DIR)/eco_5_vt.odb

# ---------------------------------------------------------------------------------------------------
# 5. Fill, and the changes against the start

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set final_cells [eco_cells $block]
set added 0
set resized 0
set moved 0
dict for {name cell} $final_cells {
  if {![dict exists $start_cells $name]} {
    if {![string match FILLER* $name]} {
      incr added
    }
  } elseif {[string match FILLER* $name]} {
    continue
  } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $cell 0]} {
    incr resized
  } elseif {[dict get $start_cells $name] ne $cell} {
    incr moved
  }
}
set removed 0
dict for {name cell} $start_cells {
  if {![dict exists $final_cells $name] && ![string match FILLER* $name]} {
    incr removed
  }
}
eco_note "Cells added $added, removed $removed, resized $resized, moved $moved (fill cells left out)"

# Worst paths through the new cells, at both corners
set through [get_cells [lmap name $added_now {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}]]
set stream [open $::env(ECO_REPORTS)/eco_new_paths.txt w]
foreach scene [sta::scenes] {
  foreach side {max min} {
    puts $stream "=== [$scene name] $side"
    with_output_to_variable text {
      report_checks -path_delay $side -scene [$scene name] -through $through -group_path_count 3 \
        -fields {slew cap fanout} -digits 2
    }
    puts $stream $text
  }
}
close $stream
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
eco_note "result changed"
close $eco_report
