# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "The port scan_en has no net."
}

# Flops
# A new instance takes the old name and nets, because the chains and the RTL comparison go by name.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus $status
  incr swapped
}

# Clock gates that synthesis inferred come with a tied test enable
set rewired 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  if {$tie_net eq $scan_enable} {
    continue
  }
  if {$tie_net ne "NULL"} {
    $test_enable disconnect
    lappend tie_nets $tie_net
  }
  $test_enable connect $scan_enable
  incr rewired
}

# Tie cells that drive nothing any more
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
  }
}

file mkdir $::env(FLOW_REPORTS)
set report [open $::env(FLOW_REPORTS)/scan_swap.txt w]
puts $report "scan_flops $swapped"
puts $report "clock_gates_rewired $rewired"
close $report
puts "Scan swap: $swapped flops, $rewired clock gates rewired to scan_en"
