# Floorplan geometry shared by pin and macro placement, in microns from the die origin

set plan_block [ord::get_db_block]
set plan_dbu [$plan_block getDbUnitsPerMicron]
set plan_core [$plan_block getCoreArea]
set core_x0 [expr {double([$plan_core xMin]) / $plan_dbu}]
set core_y0 [expr {double([$plan_core yMin]) / $plan_dbu}]
set core_x1 [expr {double([$plan_core xMax]) / $plan_dbu}]
set core_y1 [expr {double([$plan_core yMax]) / $plan_dbu}]
set core_height [expr {$core_y1 - $core_y0}]
set die_box [$plan_block getDieArea]
set die_x1 [expr {double([$die_box xMax]) / $plan_dbu}]
set die_y1 [expr {double([$die_box yMax]) / $plan_dbu}]

# place_macro puts the pins of a macro on the M4 tracks, moving it by up to half a track, so a macro
# against the north edge asks for one track lower to stay inside the core.
set track [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $plan_dbu}]
set north_edge [expr {$core_y1 - $track}]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size fakeram7_256x256] snapshot_width snapshot_height
lassign [master_size fakeram7_64x256] replica_width replica_height
lassign [master_size fakeram_256x64] context_width context_height

# Snapshot banks
# Column A is mirrored so that both columns face the channel between them. Two rows of banks need the
# core to be 170 um tall; below that the north pair moves east of the south pair.
set channel $::env(SNAPSHOT_CHANNEL_UM)
set column_b_x [expr {$core_x0 + $snapshot_width + $channel}]
if {$core_height >= 170.0} {
  set snapshot_stacked 1
  set snapshot_places [list \
    0 [list $core_x0 $core_y0 MY] \
    1 [list $column_b_x $core_y0 R0] \
    2 [list $core_x0 [expr {$north_edge - $snapshot_height}] MY] \
    3 [list $column_b_x [expr {$north_edge - $snapshot_height}] R0]]
  set snapshot_x1 [expr {$column_b_x + $snapshot_width}]
  set strip_y0 [expr {$core_y0 + $snapshot_height}]
  set strip_y1 [expr {$north_edge - $snapshot_height}]
} else {
  set snapshot_stacked 0
  set pair_shift [expr {2 * $snapshot_width + $channel}]
  set snapshot_places [list \
    0 [list $core_x0 $core_y0 MY] \
    1 [list $column_b_x $core_y0 R0] \
    2 [list [expr {$core_x0 + $pair_shift}] $core_y0 MY] \
    3 [list [expr {$column_b_x + $pair_shift}] $core_y0 R0]]
  set snapshot_x1 [expr {$column_b_x + $pair_shift + $snapshot_width}]
  set strip_y0 [expr {$core_y0 + $snapshot_height}]
  set strip_y1 $strip_y0
}

# Replica pair on the north edge at the east, facing its own channel
set replica_channel $::env(REPLICA_CHANNEL_UM)
set replica_b_x [expr {$core_x1 - $replica_width}]
set replica_a_x [expr {$replica_b_x - $replica_channel - $replica_width}]
set replica_y [expr {$north_edge - $replica_height}]

# Context SRAM on the south edge, pins facing west to the tracking unit. Where a single row of snapshot
# banks leaves no room for it there, it moves to the north edge west of the replica pair.
set context_x [expr {$core_x1 - $::env(CONTEXT_EAST_GAP_UM) - $context_width}]
set context_y $core_y0
if {$context_x - $snapshot_x1 < $::env(SNAPSHOT_CHANNEL_UM)} {
  set context_x [expr {$replica_a_x - $::env(SNAPSHOT_CHANNEL_UM) - $context_width}]
  set context_y [expr {$north_edge - $context_height}]
}
