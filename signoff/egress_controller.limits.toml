# Krakow-FXS partition egress_controller: limits from the requirements
kind = "block"
kit = "asap7"
cells = 38000                       # twice the partition's estimate of 19,000

[timing]

[[timing.clock]]
name = "core_clk"                   # port clk, 1.09375 GHz
modes = ["func"]
period_ns = 0.9143
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "scan_clk"                   # port clk in scan shift
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[limits]
ir_drop_pct = 1.0                   # of 2.5 for both levels; the top keeps 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"
