# Render partition (hardened, four instances), 166.7 MHz speed grade with the power target of release 2.1:
# the specification's limits.
# Port budgets come from the clock plan and stand in the partition's own configuration.
kind = "block"
kit = "ihp-sg13g2"
cells = 56000                  # ceiling: twice the partition's estimate of 28,000 cells

[limits]
ir_drop_pct = 2.0              # the partition's share of the 3% static drop; paola_lwr_167_lp has 1.0

[routing]
top_layer = "Metal5"           # Metal5 and TopMetal1 also carry the grid
top_supply_layer = "TopMetal1"

# Clocks: functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.0                # 166.7 MHz, a 666.7 MS/s DAC over four
uncertainty_ns = [0.05, 0.2]

# Clocks: scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 0.2]

# Power on the sustained workload at the typical corner, at 166.7 MHz:
# at least 10% under release 2.0's 41.28 mW per partition
[[goal]]
figure = "power_mw"
max = 37.0
