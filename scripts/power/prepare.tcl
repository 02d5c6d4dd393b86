# Netlist of a layout for the power runs, with a clock tree where the layout has none yet

foreach lib $::env(POWER_LIBS_SS) {
  read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
source $::env(POWER_RC_TCL)

# Clock tree
# A clock port that drives a register, a macro or a logic gate directly means the layout has no tree
# yet. The timer gives a net driven by a port no switching power, so the estimate needs a tree. It is
# built from LVT buffers, as the layout's will be, and is written only to the power run's folder.
set block [ord::get_db_block]
set untreed {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        lappend untreed [get_full_name $source]
        break
      }
    }
  }
}

set tree_report [open $::env(POWER_PREPARE_DIR)/clock_tree.txt w]
if {[llength $untreed] > 0} {
  clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L
  puts $tree_report "built for [join $untreed {, }]"
} else {
  puts $tree_report "none built"
}
close $tree_report

write_def $::env(POWER_PREPARE_DIR)/$::env(POWER_TOP).def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(POWER_PREPARE_DIR)/$::env(POWER_TOP).v
