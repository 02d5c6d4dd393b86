# After detailed routing: markers left by the router

set markers 0
set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $channel
file mkdir $::env(FLOW_REPORTS)
set file [open $::env(FLOW_REPORTS)/detail_route_drc.txt w]
puts $file "router_markers $markers"
close $file
puts "Detailed routing left $markers markers"
