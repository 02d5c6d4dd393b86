# Hand-off views of the final layout at one corner: the timing model, and at the first corner the
# abstract LEF

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The model's SDC is the handed-off one without set_driving_cell, because the timing model would count
# the driver of the clock port into every arc. It sets the port loads, so the wires are read after it.
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# Only this corner's libraries are loaded, so every arc of the model is this corner's.
set corner $::env(HANDOFF_CORNER)
set scenes [sta::scenes]
if {[llength $scenes] != 1} {
  error "the timing model of $corner needs a session with one corner, and this one has [llength $scenes]"
}
set views $::env(HANDOFF_DIR)
write_timing_model -library_name biwa_ncm_[string tolower $corner] $views/biwa_ncm_[string tolower $corner].lib

if {$::env(HANDOFF_FIRST) eq "1"} {
  set lef $views/biwa_ncm.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The M9 straps are the supply pins, which the parent joins on M9, so M9 gets no obstruction over them.
  set stream [open $lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set in_obs 0
  set dropping 0
  foreach line $lines {
    set words [string map {";" ""} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
      set dropping [expr {[lindex $words 1] eq $::env(HANDOFF_SUPPLY_LAYER)}]
    } elseif {$in_obs && [lindex $words 0] eq "END"} {
      set in_obs 0
      set dropping 0
    }
    if {!$dropping} {
      lappend kept $line
    }
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
}
