# A stage's database as DEF, and on request as Verilog, also without the scan outputs for the
# equivalence check

read_db $::env(VIEW_ODB)
file mkdir [file dirname $::env(VIEW_DEF)]
write_def $::env(VIEW_DEF)

if {[info exists ::env(VIEW_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL*} $::env(VIEW_NETLIST)
}

# The scan outputs are left out of the comparison, so their drivers become inner nets.
if {[info exists ::env(VIEW_EQUIV_NETLIST)]} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells {TAPCELL*} $::env(VIEW_EQUIV_NETLIST)
}
