# Group bands: each group's registers, gates and own logic are held to a horizontal band, group 0 in the south

source $::env(FLOW_DIR)/plan.tcl

# Cells by group index, from names such as g_group[2].u_group...
set block [ord::get_db_block]
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^g_group\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> group]} {
    dict lappend members $group $inst
  }
}
set groups [lsort -integer [dict keys $members]]
if {![llength $groups] || [lindex $groups end] != [llength $groups] - 1} {
  utl::error FLW 960 "No groups 0 to N-1 among the names g_group\[N\]: found [join $groups {, }]."
}

# Each group also takes the logic cells that feed its registers and gates and no other group's. The
# placer keeps every cell outside a band out of it, so a band of named cells alone would push the lane
# adders out of their own band.
set owners {}
foreach group $groups {
  set pins {}
  foreach inst [dict get $members $group] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![sta::is_clock [sta::db_to_sta_pin $iterm]]} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  foreach cell [get_fanin -to $pins -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set owners $inst $group 1
  }
}
set shared 0
dict for {inst groups_of} $owners {
  if {[dict size $groups_of] == 1} {
    dict lappend members [lindex [dict keys $groups_of] 0] $inst
  } else {
    incr shared
  }
}
puts "Logic cells shared by several groups, left free: $shared"

# Bands run from the snapshot block, where the heads sit, to the replica pair's west edge, and split the
# core height evenly.
set band_height [expr {$core_height / [llength $groups]}]
set dbu $plan_dbu
foreach group $groups {
  set y0 [expr {$core_y0 + $group * $band_height}]
  set box [lmap value [list $snapshot_x1 $y0 $replica_a_x [expr {$y0 + $band_height}]] {expr {round($value * $dbu)}}]
  set region [odb::dbRegion_create $block band_$group]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  foreach inst [dict get $members $group] {
    $region addInst $inst
  }
  puts [format "Band %d: %d cells in x %.1f to %.1f um, y %.1f to %.1f um" $group [llength [dict get $members $group]] \
    $snapshot_x1 $replica_a_x $y0 [expr {$y0 + $band_height}]]
}
