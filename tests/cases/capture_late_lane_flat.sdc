# Flat quad constraints with one late lane

source constraints/urt_quad_flat.func.sdc

# Move the window of rx_data2[7] past the opposite edge
# As in capture_late_lane.sdc, the lane's data settles 1.6 ns after the
# launching edge, so it must miss setup on both edges of port 2 and set the
# port's worst setup figure. The early side of both edges is given again,
# because a delay without -add_delay replaces all of the port's delays.
set late_lane [get_ports {rx_data2[7]}]
set rx_edge [get_clocks rx_clk2]
set_input_delay -clock $rx_edge -max 1600 $late_lane
set_input_delay -clock $rx_edge -min 380 -add_delay $late_lane
set_input_delay -clock $rx_edge -clock_fall -max 1600 -add_delay $late_lane
set_input_delay -clock $rx_edge -clock_fall -min 380 -add_delay $late_lane
