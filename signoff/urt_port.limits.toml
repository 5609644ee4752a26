# urt_port: one port partition, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 144000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.709

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 2.572
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["rx_clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.060]

# Outline at RTL freeze: 63% utilization at 1:1.1 (194.40 x 213.84 um)
[[goal]]
figure = "die_area_um2"
max = 41600
