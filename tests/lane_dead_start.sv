// Start state of the lane_dead test for a four-state run
//
// The lane_dead test of tb/urt_quad_tb.sv shows its fault only where the
// flops of port 3's rx_clk domain, which never sees an edge, start so that
// the lane FIFO's read half runs. Verilator starts there from all ones
// (+verilator+rand+reset+1, named with the run in designs/*.json). A
// four-state simulator starts its registers at X or at 0, and from either the
// read half stays stopped whether or not the fault is mended. This top gives
// the flops that matter the same all-ones start at time 0: the reset
// synchronizer's retiming flops (rx_rst reads 0 though rx_rst_n3 is low), the
// write half's idle flag, its write pointer (Gray 4'b1111, ten entries ahead
// of the read pointer) and the eight entries (each a start of allocation of
// all ones). Every other flop keeps the simulator's start.
//
// It reaches inside the design, which the sign-off's bench may not, so it is
// compiled beside the bench only for that run, as a second top:
//   poppy sim --top urt_quad_tb --top lane_dead_start --timescale 1ns/1ps \
//     RTL models/*.v tb/urt_ref_pkg.sv tb/urt_quad_tb.sv tests/lane_dead_start.sv \
//     +test=lane_dead +period_ns=0.709
// The names below are those of the RTL at 011622c.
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
