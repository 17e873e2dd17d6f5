source $::env(FLOW_DIR)/finish.tcl
