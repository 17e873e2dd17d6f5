# Antenna check of a routed DEF, written for the routed ECO stage

source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF)
check_antennas -report_file $::env(REPORT)
