# Synthesis of a mutated RTL copy for the mutant proofs, with registers kept by name for the checker

set_thread_count $::env(MUTANT_THREADS)
foreach lib $::env(MUTANT_LIBS) {
  read_liberty $lib
}
read_rtl -top $::env(MUTANT_TOP) {*}$::env(MUTANT_FILES)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
synthesize -period 2000 -provable -stages $::env(MUTANT_WORK)/in/stages
write_hints $::env(MUTANT_WORK)/in/hints
write_netlist $::env(MUTANT_WORK)/in/net.v
