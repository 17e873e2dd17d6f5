# Ring node strap and the ring/core crossing, the same in every mode

# Node number strap
# ring_node_id is tied at chip level and never changes while the ring runs,
# so it only needs a bound of one ring period and no hold check.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports {ring_node_id[*]}]
set_false_path -hold -from [get_ports {ring_node_id[*]}]

# Ring node to register file
# Requests and acknowledges pass two-flop synchronizers, and the address, data
# and read-back registers hold still while they are sampled. One core period
# keeps each word ahead of its synchronized request, and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
