# Lane loops, group clock subtrees, broadcast wires and lane placement, group by group

proc lane_plain_name {name} {
  string map {\\ {}} $name
}

proc lane_group_index {name} {
  if {[regexp {g_group\[(\d+)\]} [lane_plain_name $name] -> index]} {
    return $index
  }
  return ""
}

proc lane_index {name} {
  if {[regexp {g_lane\[(\d+)\]} [lane_plain_name $name] -> index]} {
    return $index
  }
  return ""
}

proc lane_is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc lane_is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc lane_inst_of {pin} {
  [sta::sta_to_db_pin $pin] getInst
}

proc lane_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Routed length of a net, or its half perimeter where it has no wires yet
proc lane_net_length {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [list routed [expr {double([$wire getLength]) / $dbu}]]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return {estimated 0.0}
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  list estimated [expr {double($span) / $dbu}]
}

# Nets from a driver pin through buffers and inverters, with the repeaters on them
proc lane_repeater_tree {net} {
  set nets {}
  set repeaters {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[lane_is_repeater $inst]} {
        set output [lane_output_net $inst]
        if {$output ne "NULL"} {
          lappend repeaters $inst
          lappend queue $output
        }
      }
    }
  }
  list $nets $repeaters
}

proc lane_length_sum {nets} {
  set total 0.0
  set kind routed
  foreach net $nets {
    lassign [lane_net_length $net] net_kind length
    set total [expr {$total + $length}]
    if {$net_kind ne "routed"} {
      set kind estimated
    }
  }
  list $kind $total
}

# Late clock arrival at the slow corner, which is the latest of all corners
proc lane_clock_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc lane_range {values} {
  if {![llength $values]} {
    return "none"
  }
  format "%.1f %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc lane_median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc lane_clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [sta::db_to_sta_pin $iterm]
    }
  }
  return ""
}

# The gate a lane clock gate hangs from: up its clock pin through buffers and inverters
proc lane_parent_gate {gate} {
  set net [[$gate findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[lane_is_clock_gate $driver]} {
      return $driver
    }
    if {![lane_is_repeater $driver]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc report_lanes {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scene [lindex [sta::scenes] 0]
  set corner [$scene name]

  # Lane accumulators and the lanes' other registers, found by name
  set sum_pins [get_pins -quiet {*g_lane*u_lane*sum_*/D}]
  if {![llength $sum_pins]} {
    utl::error FLW 950 "No lane accumulator registers (*g_lane*u_lane*sum_*) in the design."
  }
  set groups {}
  foreach pin $sum_pins {
    set name [get_full_name $pin]
    set group [lane_group_index $name]
    set lane [lane_index $name]
    if {$group eq "" || $lane eq ""} {
      utl::error FLW 951 "Lane register $name has no group or lane index."
    }
    dict lappend groups $group $pin
  }

  set lane_flops {}
  set lane_gates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *g_lane* $name]} {
      continue
    }
    set group [lane_group_index $name]
    if {$group eq ""} {
      continue
    }
    set kind [cell_kind [$inst getMaster]]
    if {$kind eq "flop"} {
      dict lappend lane_flops $group $inst
    } elseif {$kind eq "clock_gate"} {
      dict lappend lane_gates $group $inst
    }
  }

  # Worst accumulator path of each lane at the first corner, the slow one
  set lane_worst {}
  foreach path [find_timing_paths -to $sum_pins -path_delay max -scene $corner -group_path_count 100000 \
    -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set key "[lane_group_index $end] [lane_index $end]"
    if {![dict exists $lane_worst $key] || $slack < [lindex [dict get $lane_worst $key] 0]} {
      dict set lane_worst $key [list $slack $path]
    }
  }
  set lanes {}
  foreach pin $sum_pins {
    set name [get_full_name $pin]
    dict set lanes "[lane_group_index $name] [lane_index $name]" 1
  }
  if {[dict size $lane_worst] != [dict size $lanes]} {
    utl::error FLW 952 "[expr {[dict size $lanes] - [dict size $lane_worst]}] lanes have no timed accumulator path at $corner."
  }

  set file [open $::env(FLOW_REPORTS)/${stage}_lanes.txt w]
  puts $file "stage $stage"
  puts $file "corner $corner"
  set worst_overall ""
  foreach group [lsort -integer [dict keys $groups]] {
    set prefix "group_$group"

    # Lane loop slack: worst, median over lanes, worst lane and its path
    set slacks {}
    set worst ""
    dict for {key entry} $lane_worst {
      lassign $key entry_group lane
      if {$entry_group != $group} {
        continue
      }
      lassign $entry slack path
      lappend slacks $slack
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $lane $path]
      }
    }
    lassign $worst slack lane path
    if {$worst_overall eq "" || $slack < [lindex $worst_overall 0]} {
      set worst_overall $worst
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_inst [lane_inst_of $start]
    set end_inst [lane_inst_of $end]
    set launch [lane_clock_arrival [lane_clock_pin $start_inst]]
    set capture [lane_clock_arrival [lane_clock_pin $end_inst]]
    puts $file "${prefix}_lanes [llength $slacks]"
    puts $file [format "${prefix}_lane_loop_wns_ps %.1f" $slack]
    puts $file [format "${prefix}_lane_loop_median_ps %.1f" [lane_median $slacks]]
    puts $file "${prefix}_lane_loop_worst_lane $lane"
    puts $file "${prefix}_lane_loop_worst_start [lane_plain_name [$start_inst getName]]"
    puts $file [format "${prefix}_lane_loop_clock_launch_capture_ps %.1f %.1f" $launch $capture]

    # Clock arrivals: gates above the lanes, lane gates, accumulators, chain registers
    set gates {}
    if {[dict exists $lane_gates $group]} {
      set gates [dict get $lane_gates $group]
    }
    set gate_arrivals {}
    set parents {}
    foreach gate $gates {
      lappend gate_arrivals [lane_clock_arrival [lane_clock_pin $gate]]
      set parent [lane_parent_gate $gate]
      if {$parent ne "NULL"} {
        dict set parents [$parent getName] $parent
      }
    }
    set sum_arrivals {}
    set chain_arrivals {}
    foreach flop [dict get $lane_flops $group] {
      set arrival [lane_clock_arrival [lane_clock_pin $flop]]
      if {[string match *sum_* [$flop getName]]} {
        lappend sum_arrivals $arrival
      } else {
        lappend chain_arrivals $arrival
      }
    }
    puts $file "${prefix}_lane_gates [llength $gates]"
    puts $file "${prefix}_clock_lane_gate_ps [lane_range $gate_arrivals]"
    puts $file "${prefix}_clock_accumulator_ps [lane_range $sum_arrivals]"
    puts $file "${prefix}_clock_chain_ps [lane_range $chain_arrivals]"

    # Clock subtree below the gates that feed the lane gates
    set tree_nets {}
    set tree_repeaters {}
    set parent_arrivals {}
    dict for {name parent} $parents {
      lappend parent_arrivals [lane_clock_arrival [lane_clock_pin $parent]]
      set queue [list [lane_output_net $parent]]
      while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lassign [lane_repeater_tree $net] nets repeaters
        lappend tree_nets {*}$nets
        lappend tree_repeaters {*}$repeaters
        foreach tree_net $nets {
          foreach iterm [$tree_net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [lane_is_clock_gate $inst] && [lane_output_net $inst] ne "NULL"} {
              lappend queue [lane_output_net $inst]
            }
          }
        }
      }
    }
    lassign [lane_length_sum $tree_nets] kind length
    puts $file "${prefix}_band_gates [join [lmap name [dict keys $parents] {lane_plain_name $name}]]"
    puts $file "${prefix}_clock_band_gate_ps [lane_range $parent_arrivals]"
    puts $file "${prefix}_clock_subtree_repeaters [llength $tree_repeaters]"
    puts $file [format "${prefix}_clock_subtree_wire_um %.1f %s" $length $kind]

    # Broadcast: head registers outside the lanes that feed the accumulators, and their nets
    set group_sums [dict get $groups $group]
    set heads {}
    foreach pin [get_fanin -to $group_sums -flat -startpoints_only] {
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [lane_inst_of $pin]
      if {![string match *g_lane* [$inst getName]]} {
        dict set heads [$inst getName] $inst
      }
    }
    set broadcast_nets {}
    set broadcast_repeaters {}
    set head_arrivals {}
    dict for {name head} $heads {
      lappend head_arrivals [lane_clock_arrival [lane_clock_pin $head]]
      lassign [lane_repeater_tree [lane_output_net $head]] nets repeaters
      lappend broadcast_nets {*}$nets
      lappend broadcast_repeaters {*}$repeaters
    }
    lassign [lane_length_sum $broadcast_nets] kind length
    puts $file "${prefix}_head_registers [dict size $heads]"
    puts $file "${prefix}_clock_head_ps [lane_range $head_arrivals]"
    puts $file "${prefix}_broadcast_repeaters [llength $broadcast_repeaters]"
    puts $file [format "${prefix}_broadcast_wire_um %.1f %s" $length $kind]

    # Placement and cells of the lanes: registers of the band, and each lane's adder cone
    set xs {}
    set ys {}
    foreach flop [dict get $lane_flops $group] {
      lassign [$flop getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set count [llength $xs]
    set center_x [expr {[tcl::mathop::+ {*}$xs] / double($count) / $dbu}]
    set center_y [expr {[tcl::mathop::+ {*}$ys] / double($count) / $dbu}]
    puts $file [format "${prefix}_lane_registers_center_um %.1f %.1f" $center_x $center_y]
    puts $file [format "${prefix}_lane_registers_box_um %.1f %.1f %.1f %.1f" \
      [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] \
      [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]

    set spans {}
    set cells 0
    set slvt 0
    set repeater_names [lmap inst $broadcast_repeaters {$inst getName}]
    foreach lane_pins [lane_pins_by_lane $group_sums] {
      set lane_xs {}
      set lane_ys {}
      foreach cell [get_fanin -to $lane_pins -flat -only_cells] {
        set name [get_full_name $cell]
        if {$name eq ""} {
          continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [dict exists $heads [$inst getName]] || [$inst getName] in $repeater_names} {
          continue
        }
        incr cells
        if {[string match *_SL [[$inst getMaster] getName]]} {
          incr slvt
        }
        lassign [$inst getLocation] x y
        lappend lane_xs $x
        lappend lane_ys $y
      }
      lappend spans [expr {double([tcl::mathfunc::max {*}$lane_xs] - [tcl::mathfunc::min {*}$lane_xs] \
        + [tcl::mathfunc::max {*}$lane_ys] - [tcl::mathfunc::min {*}$lane_ys]) / $dbu}]
    }
    puts $file [format "${prefix}_lane_span_um %.1f %.1f" [lane_median $spans] [tcl::mathfunc::max {*}$spans]]
    puts $file "${prefix}_lane_cells $cells"
    puts $file "${prefix}_lane_slvt_cells $slvt"
  }
  puts $file [format "lane_loop_wns_ps %.1f" [lindex $worst_overall 0]]
  close $file

  set path [lindex $worst_overall 2]
  report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -path_delay max \
    -scene $corner -format full_clock_expanded -fields {slew cap fanout} > $::env(FLOW_REPORTS)/${stage}_lane_path.txt
  puts [format "%s: lane loop WNS %.1f ps at %s" $stage [lindex $worst_overall 0] $corner]
}

proc lane_pins_by_lane {pins} {
  set lanes {}
  foreach pin $pins {
    dict lappend lanes [lane_index [get_full_name $pin]] $pin
  }
  dict values $lanes
}
