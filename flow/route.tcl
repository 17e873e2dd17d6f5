# Global route, repair on its parasitics, detailed route, routed repair

source $::env(FLOW_DIR)/clocked.tcl
set block [ord::get_db_block]
set report_dir $out_dir/reports
file mkdir $report_dir
set_extraction_rules_file $rcx_rules

# Global route
# The partition's west corridor carries every net between the front end and
# the lower bands, and a few of its gcell edges can end just over capacity.
# The route goes on, and the detailed route must close with no marker.
global_route -allow_congestion -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing

# Repair on the global route's parasitics
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_early
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion.rpt

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64

# Repair on extracted parasitics
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rcx_rules]

source $::env(FLOW_DIR)/stage_report.tcl
