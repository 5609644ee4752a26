# Flat quad, shift mode

source constraints/urt_quad.shift.sdc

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
