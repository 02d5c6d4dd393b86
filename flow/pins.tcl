# Pins by interface and edge

source $::env(FLOW_DIR)/plan.tcl

proc edge_region {edge from to} {
  format "%s:%.2f-%.2f" $edge $from $to
}

# Clock, reset and scan on the south edge, the clock at its middle
set middle [expr {$die_x1 / 2}]
set_io_pin_constraint -pin_names {clk} -region [edge_region bottom [expr {$middle - 1}] [expr {$middle + 1}]]
set_io_pin_constraint -pin_names {rst_n scan_en scan_mode} -region [edge_region bottom [expr {$middle - 20}] [expr {$middle + 20}]]
set_io_pin_constraint -pin_names {scan_in[*] scan_out[*]} \
  -region [edge_region bottom [expr {0.25 * $die_x1}] [expr {0.75 * $die_x1}]]

# DFE samples on the west edge, at the strip that leads them into the snapshot channel
if {$snapshot_stacked} {
  set dfe_middle [expr {($strip_y0 + $strip_y1) / 2}]
  set dfe_from [expr {min($strip_y0, $dfe_middle - 3)}]
  set dfe_to [expr {max($strip_y1, $dfe_middle + 3)}]
} else {
  set dfe_from [expr {$strip_y0 + 4}]
  set dfe_to [expr {$strip_y0 + 24}]
}
set_io_pin_constraint -pin_names {dfe_valid dfe_first dfe_i[*] dfe_q[*]} -region [edge_region left $dfe_from $dfe_to]

# Commands and reports on the east edge: commands at the scheduler, reports below at the tracking unit
set east_split [expr {$core_y0 + 0.45 * $core_height}]
set_io_pin_constraint -pin_names {cmd_valid cmd_ready cmd_data[*]} \
  -region [edge_region right [expr {$east_split + 2}] [expr {$replica_y - 4}]]
set_io_pin_constraint -pin_names {rpt_valid rpt_ready rpt_data[*]} \
  -region [edge_region right [expr {$core_y0 + 4}] [expr {$east_split - 2}]]

# Ring on the north edge, over the configuration unit and the replica channel
set_io_pin_constraint -pin_names {ring_clk ring_rst_n ring_in_valid ring_in[*] ring_out_valid ring_out[*]} \
  -region [edge_region top [expr {$replica_a_x - 40}] [expr {$replica_a_x + $replica_width + $replica_channel}]]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
