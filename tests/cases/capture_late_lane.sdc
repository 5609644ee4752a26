# Partition constraints with one late lane

source constraints/urt_port.func.sdc

# Move the window of rx_data[7] past the opposite edge
# The lane's data then settles 1.6 ns after the launching edge, later than
# the opposite edge that captures it, so it must miss setup on both edges.
# A delay given without -add_delay replaces all of the port's delays, so the
# early side of both edges is given again.
set late_lane [get_ports {rx_data[7]}]
set rx_edge [get_clocks rx_clk]
set_input_delay -clock $rx_edge -max 1600 $late_lane
set_input_delay -clock $rx_edge -min 380 -add_delay $late_lane
set_input_delay -clock $rx_edge -clock_fall -max 1600 -add_delay $late_lane
set_input_delay -clock $rx_edge -clock_fall -min 380 -add_delay $late_lane
