# Flat timing of every port of the routed database at one corner, written for the views check

foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_db $::env(PORT_ODB)

# The constraints set the port loads, so the wires are read after them.
read_sdc $::env(PORT_SDC)
read_spef $::env(PORT_SPEF)

set out [open $::env(PORT_REPORT) w]
proc report_port {out port edge side direction} {
  puts $out "=== port $port edge $edge side $side"
  if {$direction eq "input"} {
    set ends [list -${edge}_from [get_ports $port]]
  } else {
    set ends [list -${edge}_to [get_ports $port]]
  }
  with_output_to_variable text {
    report_checks -path_delay $side {*}$ends -group_path_count 1 -format full_clock_expanded -fields {slew} \
      -digits 4 -no_line_splits
  }
  puts $out $text
}

# Setup of each input with the other inputs at their slew limits, as the timing model takes them
set siblings [expr {[info exists ::env(PORT_SIBLINGS)] ? $::env(PORT_SIBLINGS) : ""}]
set stream [open $::env(PORT_SDC)]
set ramps [split [read $stream] "\n"]
close $stream
proc raise_siblings {siblings ramps name} {
  source $siblings
  set port "\[get_ports \{$name\}\]"
  foreach line $ramps {
    if {[string match "set_input_transition * -max *" $line] && [string first $port $line] >= 0} {
      eval $line
    }
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} {
    continue
  }
  if {$siblings ne ""} {
    if {$direction eq "input"} {
      raise_siblings $siblings $ramps $name
      foreach edge {rise fall} {
        report_port $out $name $edge max $direction
      }
    }
    continue
  }
  foreach edge {rise fall} {
    foreach side {max min} {
      report_port $out $name $edge $side $direction
    }
  }
}
puts $out "=== end"
close $out
