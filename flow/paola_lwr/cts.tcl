source $::env(FLOW_DIR)/cts.tcl
