# render_part, scan shift
source /opt/signoff/sdc.tcl
set constraints [file dirname [info script]]

# Clock
set core_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Test controls
# Scan enable is held high through the shift, and test_mode passes the top's
# reset pin straight to core_rst_n.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints common.sdc]

# Ports, a quarter period each way
set outside [at_mean_arrival core_clk]
set partition_inputs [get_ports {core_rst_n tile_valid tile_data[*] tile_last drain_start
                                 cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set partition_outputs [get_ports {drain_valid drain_data[*] cfg_rvalid cfg_rdata[*] busy scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.25 * $core_period}] $partition_inputs
set_input_delay {*}$outside -min 0.0 $partition_inputs
set_output_delay {*}$outside -max [expr {0.25 * $core_period}] $partition_outputs
set_output_delay {*}$outside -min 0.0 $partition_outputs

# Instance number
# The top ties part_id to constants, and it only selects read-back data, so
# it needs a bound of one period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {part_id[*]}]
set_false_path -hold -from [get_ports {part_id[*]}]
