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
set model $views/biwa_ncm_[string tolower $corner].lib
write_timing_model -library_name biwa_ncm_[string tolower $corner] $model

# The writer's late clock-to-output values lie above flat timing at the tables' own points, by up to
# 1 ps at SS and by the same amount at every load and clock slew of a table. Every point of those
# tables is timed flat here instead: the clock port's ramp at the table's slew, the output's load at
# the table's capacitance less the pin's own, and the delay from the clock port to the output on the
# worst path, late and early. Like the writer's, the times leave the on-chip variation off, which
# scripts/views/derate_arcs.py puts on afterwards.
proc flat_time {port clock_port side edge} {
  with_output_to_variable text {
    report_checks -path_delay $side -${edge}_to [get_ports $port] -group_path_count 1 -format full_clock_expanded \
      -digits 4 -no_line_splits
  }
  set launch ""
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {$launch eq "" && [lrange $words end-1 end] eq [list $clock_port (in)]} {
      set launch [lindex $words end-3]
    } elseif {[lrange $words 1 end] eq {data arrival time}} {
      if {$launch eq ""} {
        return none
      }
      return [format %.4f [expr {[lindex $words 0] - $launch}]]
    }
  }
  return none
}

set retime $::env(HANDOFF_RETIME)
set points $views/logs/points_$corner.txt
set times $views/logs/times_$corner.txt
puts [exec python3 $retime points $model $points]
unset_timing_derate
set outputs {}
set stream [open $points]
foreach line [split [string trim [read $stream]] "\n"] {
  lassign $line port clock_port slews loads
  dict lappend outputs $clock_port [list $port $slews $loads]
}
close $stream
set stream [open $times w]
dict for {clock_port ports} $outputs {
  set slews [lsort -real -unique [concat {*}[lmap item $ports {lindex $item 1}]]]
  set depth [tcl::mathfunc::max {*}[lmap item $ports {llength [lindex $item 2]}]]
  foreach slew $slews {
    set_input_transition $slew [get_ports $clock_port]
    for {set j 0} {$j < $depth} {incr j} {
      set timed {}
      foreach item $ports {
        lassign $item port port_slews loads
        if {$j < [llength $loads]} {
          set_load -pin_load [lindex $loads $j] [get_ports $port]
          lappend timed $port [lindex $loads $j]
        }
      }
      foreach {port load} $timed {
        foreach {kind side} {late max early min} {
          foreach edge {rise fall} {
            puts $stream "{$port} $kind $edge $slew $load [flat_time $port $clock_port $side $edge]"
          }
        }
      }
    }
  }
}
close $stream
puts [exec python3 $retime apply $model $times]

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
