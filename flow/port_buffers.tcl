# Input port buffers at their pins
# The placer pulls each port buffer (or the inverter that repair put in its place) toward its loads, so a scan input reached its buffer over up to
# 108 um of unbuffered wire. The timing model then misjudges the input slew on that wire, and the
# block's port timing would depend on where the placer left the buffer. Each port buffer is moved to
# its pin, and the port net is kept out of repair so that nothing is inserted ahead of the buffer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
    continue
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
  incr moved
}
utl::info FLW 930 "Moved $moved input port buffers to their pins."
