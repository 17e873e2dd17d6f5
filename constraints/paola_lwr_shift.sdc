# paola_lwr, scan shift
source /opt/signoff/sdc.tcl
set constraints [file dirname [info script]]

# Clocks
set core_period 40.0
set ring_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Test controls
# Scan enable is held high through the shift, and test_mode bypasses the
# reset synchronizers so that the reset pins drive every register directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints common.sdc]

# Core ports, a quarter period each way
# Chains 0 to 18 shift on core_clk and chain 19 on ring_clk.
set core_outside [at_mean_arrival core_clk]
set core_scan {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_inputs [concat [get_ports {core_rst_n scene_valid scene_data[*] scene_last trig_valid trig_time[*]}] \
                   [get_ports -filter "direction == input" $core_scan]]
set core_outputs [concat [get_ports {scene_ready dac_data[*] dac_marker[*] dac_shot_ready}] \
                    [get_ports -filter "direction == output" $core_scan]]
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Ring ports, a quarter period each way
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[19]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[19]}]
set_input_delay {*}$ring_outside -max [expr {0.25 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.25 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

source [file join $constraints paola_lwr_crossing.sdc]
