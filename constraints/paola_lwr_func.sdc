# paola_lwr, functional mode
source /opt/signoff/sdc.tcl
set constraints [file dirname [info script]]

# Clocks
source [file join $constraints grade.sdc]
set ring_period 50.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Test controls
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints common.sdc]

# North: scene feed
set core_outside [at_mean_arrival core_clk]
set scene_inputs [get_ports {scene_valid scene_data[*] scene_last}]
set_input_delay {*}$core_outside -max 3.0 $scene_inputs
set_input_delay {*}$core_outside -min 0.0 $scene_inputs
set_output_delay {*}$core_outside -max 3.0 [get_ports scene_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports scene_ready]

# South: trigger
set trigger_inputs [get_ports {trig_valid trig_time[*]}]
set_input_delay {*}$core_outside -max 3.3 $trigger_inputs
set_input_delay {*}$core_outside -min 0.0 $trigger_inputs

# South: DAC samples and markers
set dac_outputs [get_ports {dac_data[*] dac_marker[*] dac_shot_ready}]
set_output_delay {*}$core_outside -max 2.7 $dac_outputs
set_output_delay {*}$core_outside -min 0.0 $dac_outputs

# West: register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 22.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 22.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan ports, a quarter period each way
# Chains 0 to 18 shift on core_clk and chain 19 on ring_clk.
set core_scan {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_in [get_ports -filter "direction == input" $core_scan]
set core_scan_out [get_ports -filter "direction == output" $core_scan]
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$ring_outside -max [expr {0.25 * $ring_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_outside -max [expr {0.25 * $ring_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[19]}]

# Resets
# Both resets are asynchronous outside pins that only reach the reset
# synchronizers here, so they are bounded to a core period with no hold check.
# The bound ends at the clear pins, because synthesis would otherwise carry it
# through the test_mode bypass, which case analysis holds off, into the
# partitions.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs -to [all_registers -async_pins]
set_false_path -hold -from $reset_inputs

source [file join $constraints paola_lwr_crossing.sdc]
