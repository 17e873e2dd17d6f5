# PAOLA-LWR subsystem top level, 166.7 MHz speed grade with the power target of release 2.1:
# the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 40000                  # ceiling: twice the top's own estimate of 20,000 cells

[limits]
ir_drop_pct = 1.0              # the top's share of the 3% static drop; render_part_167_lp has 2.0

[routing]
top_layer = "TopMetal1"        # TopMetal2 is reserved for chip power
top_supply_layer = "TopMetal2"

# Clocks: functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.0                # 166.7 MHz, a 666.7 MS/s DAC over four
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0               # 20 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.2]

# Clocks: scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 0.2]

# North: scene feed from the host link block
[[timing.port]]
name = ["scene_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# South: trigger timestamp from the DAC interface
[[timing.port]]
name = ["trig_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# South: samples and markers to the DAC interface
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 10

# West: register ring, 22 ns each way
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports while the functional clocks run
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, resets and test straps in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput, from the sustained workload's FIGURE cycles_per_shot line
[[goal]]
figure = "bench_cycles_per_shot"
max = 544

# Outline fixed at RTL freeze: 3,230.40 x 2,153.60 um, 1.5:1, within 7 mm2
[[goal]]
figure = "die_area_um2"
min = 6950000
max = 6960300

# Power of one copy, partitions included, on the sustained workload at the
# typical corner, at 166.7 MHz: at least 10% under release 2.0's 185.51 mW
[[goal]]
figure = "power_mw"
max = 167.0
