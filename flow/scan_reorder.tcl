# Scan chains reordered along the built clock tree

proc scan_plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc scan_is_ring {inst} {
  string match u_ring.* [scan_plain_name $inst]
}

proc scan_is_flop {inst} {
  regexp {^(SDFH|DFF|DFFASR)} [[$inst getMaster] getName]
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A first synchronizer stage takes its D pin, through buffers at most, from a flop of the other clock.
proc scan_is_first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[scan_is_flop $driver]} {
      return [expr {[scan_is_ring $driver] != [scan_is_ring $flop]}]
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The clock net that feeds a clock net, through a buffer, inverter or clock gate
proc scan_parent_net {net} {
  set driver [scan_net_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  foreach pin {A CLK} {
    set input [$driver findITerm $pin]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [[$input getNet] getName]
    }
  }
  return ""
}

proc scan_center {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# Greedy nearest neighbour from a point; items are {x y payload}
proc scan_nearest_path {items x y} {
  set path {}
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lassign $item x y
    lappend path [lindex $item 2]
  }
  return $path
}

# Depth-first walk below a clock net; the flops of each leaf go out nearest first from the last point
proc scan_walk {net} {
  global scan_children scan_leaf_flops scan_subtree_center scan_point scan_sequence
  if {[dict exists $scan_leaf_flops $net]} {
    set items [lmap flop [dict get $scan_leaf_flops $net] {
      lassign [$flop getLocation] x y
      list $x $y $flop
    }]
    foreach flop [scan_nearest_path $items {*}$scan_point] {
      lappend scan_sequence $flop
      set scan_point [$flop getLocation]
    }
  }
  if {![dict exists $scan_children $net]} {
    return
  }
  set items [lmap child [dict get $scan_children $net] {
    concat [dict get $scan_subtree_center $child] [list $child]
  }]
  foreach child [scan_nearest_path $items {*}$scan_point] {
    scan_walk $child
  }
}

proc scan_subtree_flops {net} {
  global scan_children scan_leaf_flops scan_subtree_center
  set flops {}
  if {[dict exists $scan_leaf_flops $net]} {
    set flops [dict get $scan_leaf_flops $net]
  }
  if {[dict exists $scan_children $net]} {
    foreach child [dict get $scan_children $net] {
      lappend flops {*}[scan_subtree_flops $child]
    }
  }
  dict set scan_subtree_center $net [scan_center $flops]
  return $flops
}

# Flops in the order of a depth-first walk of the tree above them. The chains were stitched by location
# before the tree existed, so neighbours often sat on different leaf nets and each such link needed hold
# buffers. In tree order the flops of a leaf follow one another, and the few links between leaves join
# nets close in the tree, with a short uncommon clock path.
proc scan_tree_order {flops start} {
  global scan_children scan_leaf_flops scan_subtree_center scan_point scan_sequence
  set scan_leaf_flops {}
  set scan_children {}
  set scan_subtree_center {}
  foreach flop $flops {
    dict lappend scan_leaf_flops [[[$flop findITerm CLK] getNet] getName] $flop
  }

  # Tree above the leaf nets, as parent to children
  set seen {}
  set roots {}
  foreach net [dict keys $scan_leaf_flops] {
    while {![dict exists $seen $net]} {
      dict set seen $net 1
      set parent [scan_parent_net [[ord::get_db_block] findNet $net]]
      if {$parent eq ""} {
        lappend roots $net
        break
      }
      dict lappend scan_children $parent $net
      set net $parent
    }
  }

  set scan_sequence {}
  set scan_point $start
  foreach root [lsort $roots] {
    scan_subtree_flops $root
    scan_walk $root
  }
  return $scan_sequence
}

proc scan_leaf_of {flop} {
  [[$flop findITerm CLK] getNet] getName
}

# The flop that drives a scan input, through buffers and inverters that placement may have added
proc scan_previous_flop {flop} {
  set net [[$flop findITerm SI] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[scan_is_flop $driver]} {
      return $driver
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Links whose two flops sit on different leaf nets
proc scan_count_split_links {flops} {
  set split 0
  foreach flop $flops {
    set previous [scan_previous_flop $flop]
    if {$previous ne "NULL" && [scan_leaf_of $previous] ne [scan_leaf_of $flop]} {
      incr split
    }
  }
  return $split
}

# Buffers and inverters left driving nothing after the links moved, back to the first cell that still
# drives something
proc scan_remove_dead {inst} {
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    return
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} {
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
      return
    }
    odb::dbNet_destroy $output
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$input ne "NULL"} {
    set driver [scan_net_driver $input]
    if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0 && $driver ne "NULL"} {
      scan_remove_dead $driver
    }
  }
}

proc scan_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc scan_loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set iterm
  }
}

# Chain head: the net after the input port's own buffers
proc scan_head_net {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1 || ![scan_is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# Chain tail: the input pin of the first of the output port's own buffers. Placement may have merged the
# old output cell into the logic, so nothing before that pin is kept.
proc scan_tail_pin {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set pin NULL
  while {1} {
    set driver [scan_net_driver $net]
    if {$driver eq "NULL" || ![scan_is_buffer $driver]} {
      break
    }
    if {[llength [scan_loads $net]] + [llength [$net getBTerms]] != 1} {
      break
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
  if {$pin eq "NULL"} {
    utl::error FLW 922 "No output buffer on scan_out\[$index\]."
  }
  return $pin
}

proc scan_reorder {} {
  set block [ord::get_db_block]
  set count $::env(SCAN_CHAINS)
  set core_flops {}
  set ring_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[scan_is_ring $inst]} {
        lappend ring_flops $inst
      } else {
        lappend core_flops $inst
      }
    }
  }
  set split_before [scan_count_split_links [concat $core_flops $ring_flops]]

  # Core flops in tree order from the south-west corner, split evenly over chains 0 to 6
  set core [$block getCoreArea]
  set start [list [$core xMin] [$core yMin]]
  set core_flops [scan_tree_order $core_flops $start]
  set ring_flops [scan_tree_order $ring_flops $start]
  set chains {}
  set core_chains [expr {$count - 1}]
  set total [llength $core_flops]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [lrange $core_flops $first $last]
  }
  lappend chains $ring_flops

  # A chain may not end on a first synchronizer stage, so the last flop that is none moves to the end.
  set chains [lmap flops $chains {
    set end [expr {[llength $flops] - 1}]
    while {$end > 0 && [scan_is_first_stage [lindex $flops $end]]} {
      incr end -1
    }
    if {[scan_is_first_stage [lindex $flops $end]]} {
      utl::error FLW 921 "Every flop of a chain is a first synchronizer stage."
    }
    concat [lreplace $flops $end $end] [list [lindex $flops $end]]
  }]

  # Restitch: each SI takes the QN net of the flop before it, and a new output cell drives the output
  # port's buffers from the last QN. Every stage inverts, so a chain of odd length ends in an inverter
  # and one of even length in a buffer. Freed nets are kept by name, because removing one dead cell can
  # remove the next.
  set freed {}
  set index 0
  foreach flops $chains {
    set previous [scan_head_net $block $index]
    set tail [scan_tail_pin $block $index]
    lappend freed [[$tail getNet] getName]
    $tail disconnect

    set position 0
    foreach flop $flops {
      set si [$flop findITerm SI]
      set old [$si getNet]
      if {$old ne $previous} {
        if {$old ne "NULL"} {
          $si disconnect
          lappend freed [$old getName]
        }
        $si connect $previous
      }
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block scan_link_${index}_$position]
      }
      set previous [$output getNet]
      incr position
    }

    set master [expr {[llength $flops] % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    set name scan_out_cell_$index
    set out_cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out_net [odb::dbNet_create $block ${name}_net]
    [$out_cell findITerm A] connect $previous
    [$out_cell findITerm Y] connect $out_net
    $tail connect $out_net
    $out_cell setLocation {*}[[lindex $flops end] getLocation]
    $out_cell setPlacementStatus PLACED
    puts "Scan chain $index: [llength $flops] flops"
    incr index
  }

  foreach name [lsort -unique $freed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [scan_net_driver $net]
      if {$driver ne "NULL"} {
        scan_remove_dead $driver
      }
    }
  }
  puts [format "Scan links across leaf clock nets: %d before the reorder, %d after" $split_before \
    [scan_count_split_links [concat {*}$chains]]]

  # Same format as the report of the stitching stage
  file mkdir $::env(FLOW_REPORTS)
  set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
  puts $report "# chain position instance: after a shift, the QN of position p holds the bit taken in p+1 cycles before, inverted where p is even"
  set index 0
  foreach flops $chains {
    set position 0
    foreach flop $flops {
      puts $report "$index $position [scan_plain_name $flop]"
      incr position
    }
    incr index
  }
  close $report
}
