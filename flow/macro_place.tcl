# SRAM placement by role, keep-outs and the strip between the snapshot rows

source $::env(FLOW_DIR)/plan.tcl

proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Snapshot banks by the bank index in their names
set banks [macros_of fakeram7_256x256 *u_snapshot*]
if {[llength $banks] != 4} {
  utl::error FLW 901 "Expected four snapshot banks under u_snapshot, found [llength $banks]."
}
foreach bank $banks {
  if {![regexp {u_snapshot\D*(\d+)} [$bank getName] -> index] || ![dict exists $snapshot_places $index]} {
    utl::error FLW 902 "No bank index 0 to 3 in [$bank getName]."
  }
  place_sram $bank {*}[dict get $snapshot_places $index]
}

# Replica pair: PSS in the west macro, SSS in the east one
set replicas [macros_of fakeram7_64x256 *u_replica*]
if {[llength $replicas] != 2} {
  utl::error FLW 903 "Expected two replica SRAMs under u_replica, found [llength $replicas]."
}
place_sram [lindex $replicas 0] $replica_a_x $replica_y MY
place_sram [lindex $replicas 1] $replica_b_x $replica_y R0

# Context SRAM
set contexts [macros_of fakeram_256x64 *u_tracking*]
if {[llength $contexts] != 1} {
  utl::error FLW 904 "Expected one context SRAM under u_tracking, found [llength $contexts]."
}
place_sram [lindex $contexts 0] $context_x $context_y R0

# Strip between the snapshot rows
# Rows this short beside the macros would get no taps, so the strip beside each column is blocked and
# its rows are cut there. The strip carries the DFE wires to the channel, whose rows stay.
proc cut_rows_across {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set name [$row getName]
    set sites_before [expr {max(0, ($x0 - $origin_x) / $site_width)}]
    set first_after [expr {int(ceil(double($x1 - $origin_x) / $site_width))}]
    set sites_after [expr {[$row getSiteCount] - $first_after}]
    odb::dbRow_destroy $row
    if {$sites_before > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $sites_before $site_width
    }
    if {$sites_after > 0} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $first_after * $site_width}] $origin_y \
        $orient HORIZONTAL $sites_after $site_width
    }
  }
}

if {$snapshot_stacked && $strip_y1 - $strip_y0 < 14.0} {
  foreach column_x [list $core_x0 $column_b_x] {
    set column_x1 [expr {$column_x + $snapshot_width}]
    create_blockage -region [list $column_x $strip_y0 $column_x1 $strip_y1]
    cut_rows_across $column_x $strip_y0 $column_x1 $strip_y1
  }
}
