# The handed-off SDC in a fresh session on the handed-off netlist and parasitics of one corner

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_spef $::env(VIEWS_SPEF)

puts "begin read_sdc $::env(VIEWS_SDC)"
read_sdc $::env(VIEWS_SDC)
puts "end read_sdc"

puts "begin check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
puts "end check_setup"

# Worst slack of each kind, for the record
foreach {kind side} {setup max hold min} {
  puts [format "worst %s slack %.2f ps" $kind [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
