# Scan stitching by location after a first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# First placement, by wire length alone
log_cmd global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_ring {inst} {
  string match u_ring.* [plain_name $inst]
}

proc is_flop {inst} {
  regexp {^(SDFH|DFF|DFFASR)} [[$inst getMaster] getName]
}

# A first synchronizer stage takes its D pin, through buffers at most, from a flop of the other clock.
proc is_first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[is_flop $driver]} {
      return [expr {[is_ring $driver] != [is_ring $flop]}]
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Serpentine through columns of the core, west to east
set column_width [expr {10.0 * $dbu}]
set core_x0 [[$block getCoreArea] xMin]
proc serpentine {flops core_x0 column_width} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int(($x - $core_x0) / $column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $x [plain_name $flop] $flop]
  }
  lmap entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer [lsort -index 3 $keyed]]]] {
    lindex $entry 4
  }
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[is_ring $inst]} {
      lappend ring_flops $inst
    } else {
      lappend core_flops $inst
    }
  }
}
set core_flops [serpentine $core_flops $core_x0 $column_width]
set ring_flops [serpentine $ring_flops $core_x0 $column_width]

# Chains 0 to 6 split the core registers evenly along the serpentine, chain 7 takes the ring registers
set chains {}
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains $ring_flops

# Chain ends
# A chain that ended on a first synchronizer stage would put a crossing on the scan output, so the
# nearest flop before it that is no first stage becomes the last one.
set chains [lmap flops $chains {
  set end [expr {[llength $flops] - 1}]
  while {$end > 0 && [is_first_stage [lindex $flops $end]]} {
    incr end -1
  }
  if {[is_first_stage [lindex $flops $end]]} {
    utl::error FLW 911 "Every flop of a chain is a first synchronizer stage."
  }
  concat [lreplace $flops $end $end] [list [lindex $flops $end]]
}]

# Remove what drives a scan output now, tie cells and buffers
proc clear_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    $iterm disconnect
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        clear_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
file mkdir $::env(FLOW_REPORTS)
set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
puts $report "# chain position instance: after a shift, the QN of position p holds the bit taken in p+1 cycles before, inverted where p is even"
set index 0
foreach flops $chains {
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {[llength $flops] == 0 || $scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 912 "Chain $index has no flops or no scan ports."
  }

  set previous $scan_in
  set position 0
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_chain_${index}_$position]
    }
    set previous [$output getNet]
    puts $report "$index $position [plain_name $flop]"
    incr position
  }

  # The scan flop has only QN, so every stage inverts. A chain of odd length ends in an inverter and
  # one of even length in a buffer, so that each chain passes its input unchanged.
  clear_driver $scan_out
  set last [lindex $flops end]
  set master [expr {[llength $flops] % 2 ? $inverter_master : $buffer_master}]
  set out_cell [odb::dbInst_create $block $master scan_out_driver_$index]
  [$out_cell findITerm A] connect $previous
  [$out_cell findITerm Y] connect $scan_out
  $out_cell setLocation {*}[$last getLocation]
  $out_cell setPlacementStatus PLACED
  puts "Scan chain $index: [llength $flops] flops"
  incr index
}
close $report

global_connect
