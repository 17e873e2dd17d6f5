source $::env(FLOW_DIR)/stitch.tcl
