// Start state of the dead lane run

// Force the never-clocked rx_clk flops of port 3 to all ones at time 0, the
// start at which the fault shows (see the lane_dead test), then release them.
// A four-state run otherwise starts them at X, where the read half of the lane
// FIFO stays stopped whether or not the fault is mended.
module lane_dead_start;

  initial begin
    force urt_quad_tb.dut.u_port3.u_rx_reset.retime1 = 1'b1;
    force urt_quad_tb.dut.u_port3.u_rx_reset.retime2 = 1'b1;
    force urt_quad_tb.dut.u_port3.u_rx_fifo.write_idle = 1'b1;
    force urt_quad_tb.dut.u_port3.u_rx_fifo.write_count = 4'b1111;
    force urt_quad_tb.dut.u_port3.u_rx_fifo.write_gray = 4'b1111;
    force urt_quad_tb.dut.u_port3.u_rx_fifo.g_entry[0].stored = '1;
    force urt_quad_tb.dut.u_port3.u_rx_fifo.g_entry[1].stored = '1;
    force urt_quad_tb.dut.u_port3.u_rx_fifo.g_entry[2].stored = '1;
    force urt_quad_tb.dut.u_port3.u_rx_fifo.g_entry[3].stored = '1;
    force urt_quad_tb.dut.u_port3.u_rx_fifo.g_entry[4].stored = '1;
    force urt_quad_tb.dut.u_port3.u_rx_fifo.g_entry[5].stored = '1;
    force urt_quad_tb.dut.u_port3.u_rx_fifo.g_entry[6].stored = '1;
    force urt_quad_tb.dut.u_port3.u_rx_fifo.g_entry[7].stored = '1;

    // Released before the first lane clock edge that any other port sees, the flops keep these values
    // until their own clock moves them
    #1;
    release urt_quad_tb.dut.u_port3.u_rx_reset.retime1;
    release urt_quad_tb.dut.u_port3.u_rx_reset.retime2;
    release urt_quad_tb.dut.u_port3.u_rx_fifo.write_idle;
    release urt_quad_tb.dut.u_port3.u_rx_fifo.write_count;
    release urt_quad_tb.dut.u_port3.u_rx_fifo.write_gray;
    release urt_quad_tb.dut.u_port3.u_rx_fifo.g_entry[0].stored;
    release urt_quad_tb.dut.u_port3.u_rx_fifo.g_entry[1].stored;
    release urt_quad_tb.dut.u_port3.u_rx_fifo.g_entry[2].stored;
    release urt_quad_tb.dut.u_port3.u_rx_fifo.g_entry[3].stored;
    release urt_quad_tb.dut.u_port3.u_rx_fifo.g_entry[4].stored;
    release urt_quad_tb.dut.u_port3.u_rx_fifo.g_entry[5].stored;
    release urt_quad_tb.dut.u_port3.u_rx_fifo.g_entry[6].stored;
    release urt_quad_tb.dut.u_port3.u_rx_fifo.g_entry[7].stored;
  end

endmodule
