# Picture of the region that an ECO changed, with its new cells highlighted

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# New cells: the ECO report's placement lines
set names {}
set stream [open $::env(IMAGE_CELLS)]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "placed"} {
    lappend names [lindex $line 1]
  }
}
close $stream

set x0 1e18
set y0 1e18
set x1 -1e18
set y1 -1e18
set dbu [$block getDbUnitsPerMicron]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  select -type Inst -name $name -highlight 0
}
set margin [expr {5.0 * $dbu}]
set area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
  [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]]
puts "ECO region: $area um, [llength $names] new cells highlighted"
# Wires and fill are left out, so the cells and their highlight show.
save_image -area $area -width 500 -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE_FILE)
