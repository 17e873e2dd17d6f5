source $::env(FLOW_DIR)/route.tcl
