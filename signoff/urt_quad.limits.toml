# urt_quad: the quad top with four urt_port partitions
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.709

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 2.572
uncertainty_ns = [0.008, 0.060]

# Scan shift clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["axi_clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.060]

# PHY lanes, DDR and center-aligned, valid 380 ps either side of each rx_clk edge at the pins
[[timing.port]]
name = ["rx_data*", "rx_ctl*"]
modes = ["func"]
input_ns = [0.380, 0.906]
both_edges = true
against = "pin"
driver = "BUFx2_ASAP7_75t_R"

# Frame stream to the adjacent packet buffer
[[timing.port]]
name = ["fs_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AXI4-Lite register port on axi_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.780]
output_ns = [0.0, 0.780]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# Tester timing in scan shift, a quarter of the shift period either side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Every other port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained line rate on the slowest port, from the workload run
[[goal]]
figure = "bench_port_gbps"
min = 24.88

# Outline at RTL freeze: the L's 2.2:1 bounding box over four partitions in a
# row with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 304400
