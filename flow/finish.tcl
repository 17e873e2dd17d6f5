# Fillers, final views, GDS, parasitics

source $::env(FLOW_DIR)/clocked.tcl
set block [ord::get_db_block]
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# Fillers
# Fill cells only: the kit's decap cells break Metal1 spacing beside some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose
puts "finish: [check_wiring] wiring faults"

# Layout views, written before extraction
write_def $final_dir/$level.def
write_verilog -remove_cells $fill_cells $final_dir/$level.v
write_gds -tech $lyt_file -cells $gds_files -allow_empty $gds_allow_empty $final_dir/$level.gds

# Parasitics and timing
extract_parasitics -for_timing -ext_model_file $rcx_rules
write_spef $final_dir/$level.spef
source $::env(FLOW_DIR)/stage_report.tcl
