# Reads one SDC with queries that fail on a pattern that matches nothing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb

namespace eval name_check {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::name_check::$query
  proc ::$query {args} [string map [list QUERY $query] {
    set flags {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend flags $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [::name_check::QUERY {*}$flags -quiet $pattern]]} {
        error "QUERY $pattern in $::env(SDC_UNDER_CHECK) matches nothing"
      }
    }
    ::name_check::QUERY {*}$args
  }]
}

source $::env(SDC_UNDER_CHECK)
puts "Every name in $::env(SDC_UNDER_CHECK) matches"
