source $::env(FLOW_DIR)/render_part/clock_eco.tcl
source $::env(FLOW_DIR)/eco.tcl
