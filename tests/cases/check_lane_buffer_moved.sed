# Move one lane buffer of u_port2 out from under its pin
s/\(- lane_buf_rx_data2_5 BUFx4_ASAP7_75t_R + FIXED ( \)[0-9]* /\1450000 /
