# Input port buffers at their pins
# The placer pulls each port buffer toward its loads, so a scan input reached its first cell over up to
# 108 um of unbuffered wire. The timing model then misjudges the input slew on that wire, and the
# block's port timing would depend on where the placer left the buffer. Each input gets a buffer at its
# pin: the port buffer itself is moved there, and where repair has put an inverter or several loads on
# the port net, a new buffer goes between the pin and them. The port net is then kept out of repair,
# so that nothing is inserted ahead of the buffer. Clock inputs are left to the clock tree.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set moved 0
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  set first [lindex $loads 0]
  if {[llength $loads] == 1 && [regexp {^BUFx} [[[$first getInst] getMaster] getName]]} {
    set inst [$first getInst]
    incr moved
  } else {
    set name [regsub -all {[][]} [$bterm getName] _]
    set inst [odb::dbInst_create $block $port_buffer port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
    foreach load $loads {
      $load disconnect
      $load connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
    incr added
  }

  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set_dont_touch [get_nets [$net getName]]
}
global_connect
utl::info FLW 930 "Input ports buffered at their pins: $moved port buffers moved, $added buffers added."
