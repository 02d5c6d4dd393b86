# Hand-off views of the final layout at one corner: the timing model, and at the first corner the
# abstract LEF, the netlist and the constraints as read

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The model's SDC has no set_driving_cell, because the timing model would count the driver of the
# clock port into every arc and show hold at the parent too optimistic.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
write_timing_model -library_name biwa_ncm_[string tolower $corner] $views/biwa_ncm_[string tolower $corner].lib

if {$::env(HANDOFF_FIRST) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $views/biwa_ncm.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/biwa_ncm.v
}
