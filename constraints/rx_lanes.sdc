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

  # Find the capture pins that the lanes reach
  # A path filter that joins a clock edge with the ports themselves finds
  # nothing in some timers, so the exceptions name these pins instead.
  set capture [get_fanout -flat -from $lanes -endpoints_only]

  # Lane data is captured at the edge after the one that launched it, so the
  # same-edge setup checks (a full period later) are not real paths.
  set_false_path -setup -rise_from $edge -through $capture -rise_to $edge
  set_false_path -setup -fall_from $edge -through $capture -fall_to $edge

  # The binding hold check is the same-edge one, where the next data arrives
  # 380 ps after the edge. The opposite-edge hold checks count against an edge
  # a half period earlier and would hide a lane that misses, so they are cut.
  set_false_path -hold -rise_from $edge -through $capture -fall_to $edge
  set_false_path -hold -fall_from $edge -through $capture -rise_to $edge
}
