# Krakow-FXS top level: limits from the requirements
kind = "block"
kit = "asap7"
cells = 28000                       # twice the top's own estimate of 14,000

[timing]

[[timing.clock]]
name = "core_clk"                   # PLL output, 1.09375 GHz
modes = ["func"]
period_ns = 0.9143
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "ref_clk"                    # 156.25 MHz reference into the PLL
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "scan_clk"                   # ref_clk through the PLL bypass
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.port]]
name = "ingress*"
modes = ["func"]
input_ns = [0.0, 0.366]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "egress*"
modes = ["func"]
output_ns = [0.0, 0.366]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_irq"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 1.5                   # of 2.5 for both levels; each partition keeps 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_sustained_slots"    # FIGURE sustained_slots from the workload run
min = 80
