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
  foreach edge {rise fall} {
    foreach side {max min} {
      report_port $out $name $edge $side $direction
    }
  }
}
puts $out "=== end"
close $out
