# Flat quad, func mode

source constraints/urt_quad.func.sdc

# Partition clock crossings
# Read flat, each partition's lane FIFO crosses from its rx_clk into core_clk
# through synchronizers, as the partition's own constraints state. Each
# crossing is bounded by one core period of data delay and has no hold check.
foreach port $ports {
  set rx_clock [get_clocks rx_clk$port]
  set_max_delay 709 -ignore_clock_latency -from $rx_clock -to [get_clocks core_clk]
  set_false_path -hold -from $rx_clock -to [get_clocks core_clk]
  set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to $rx_clock
  set_false_path -hold -from [get_clocks core_clk] -to $rx_clock
}

# Partition reset release
# The top's synchronized core release enters each partition's own reset
# synchronizer, which takes it as asynchronous, as the partition's constraints
# do at its core_rst_n pin. The release keeps its recovery bound and has no
# removal check. A release that misses removal is taken one edge later: the
# first stage samples a constant 1 and the second samples the first, which the
# clear held at 0, so the partition leaves reset at most one cycle later and
# still after the top.
set_false_path -hold -to [get_pins u_port*/u_core_reset.*/RESETN]
