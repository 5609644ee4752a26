# Tie the scan input of lane capture flop fall_data[0] low, which cuts the lane chain
/^ *SDF[HL]x[0-9]_ASAP7_75t_[A-Z]* \\u_rx_capture\.fall_data\[0\]\$_DFF_N_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
