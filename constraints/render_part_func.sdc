# render_part, functional mode
source /opt/signoff/sdc.tcl
set constraints [file dirname [info script]]

# Clock
source [file join $constraints grade.sdc]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Test controls
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints common.sdc]

# Inputs from the top, at most 2.5 ns and at least 0.2 ns after the mean clock
set outside [at_mean_arrival core_clk]
set partition_inputs [get_ports {core_rst_n tile_valid tile_data[*] tile_last drain_start
                                 cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 2.5 $partition_inputs
set_input_delay {*}$outside -min 0.2 $partition_inputs

# Scan inputs, from the top's chains or its ports, with no least delay
set_input_delay {*}$outside -max 2.5 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]

# Outputs to the top, at most 3.0 ns and at least 0.2 ns after the mean clock
# The top keeps the rest of the period, so that is the output delay.
set partition_outputs [get_ports {drain_valid drain_data[*] cfg_rvalid cfg_rdata[*] busy scan_out[*]}]
set_output_delay {*}$outside -max [expr {$core_period - 3.0}] $partition_outputs
set_output_delay {*}$outside -min -0.2 $partition_outputs

# Instance number
# The top ties part_id to constants, and it only selects read-back data, so
# it needs a bound of one period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {part_id[*]}]
set_false_path -hold -from [get_ports {part_id[*]}]
