# PHY lane capture

# The PHY's window at the pins is 380 ps either side of each rx clock edge, so
# data for one edge arrives 906 ps after the other edge and holds until 380 ps
# after it. The delays count against the clock pin, not the registers' tree.
proc constrain_rx_lanes {clock lanes} {
  set edge [get_clocks $clock]

  # Apply the window to both edges
  set_input_delay -clock $edge -max 906 $lanes
  set_input_delay -clock $edge -min 380 $lanes
  set_input_delay -clock $edge -clock_fall -max 906 -add_delay $lanes
  set_input_delay -clock $edge -clock_fall -min 380 -add_delay $lanes

  # Time every edge pair
  # Data launched at one edge is captured at the other, so the opposite-edge
  # setup and the same-edge hold checks bind. The other two pairs are looser
  # by half a period, so they stay timed and need no exception.
}
