source $::env(FLOW_DIR)/paola_lwr/clock_eco.tcl
source $::env(FLOW_DIR)/eco.tcl
