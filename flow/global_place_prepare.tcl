# Before the first global placement: names in the constraints, then the group bands

source $::env(FLOW_DIR)/check_sdc.tcl
source $::env(FLOW_DIR)/bands.tcl
