# Rehearsal of a metal-only change on the finished top
source $::env(FLOW_DIR)/metal_trial.tcl
