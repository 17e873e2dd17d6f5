source $::env(FLOW_DIR)/scan_swap.tcl
