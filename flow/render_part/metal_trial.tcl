# Rehearsal of a metal-only change on the finished partition
source $::env(FLOW_DIR)/metal_trial.tcl
