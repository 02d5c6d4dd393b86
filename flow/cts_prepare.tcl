# Before the tree: the SRAM clock pins come off the clock

# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers.
# Their pins are taken off here and hung on the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[sta::is_clock [get_pins [$iterm getName]]]} {
      lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "Clock pins taken off [llength $::sram_clock_pins] SRAMs before the tree"
