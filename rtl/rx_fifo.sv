// Lane FIFO
module rx_fifo (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rx_pin_rst,
  input  logic        scan_en,

  // Write side
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        wr_soa,

  // Read side
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        rd_soa,
  input  logic        rd_pop,
  output logic        rx_reset_core
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // Sequence the resets of both halves
  // The read half stops on either reset and restarts only after the write
  // half reports, through its synchronizer, that it has cleared its pointer.
  // The write half clears only after it sees the read half stopped, with the
  // read pointer synchronizer held, so no side samples a pointer that jumps by
  // more than one Gray step. This relies on the read half staying stopped for
  // longer than the handshake round trip (about five rx_clk cycles), which
  // the minimum reset lengths give.
  logic read_ready;
  logic read_ready_rx;
  logic write_idle;
  logic write_idle_core;
  logic rx_reset_synced;

  urt_sync u_sync_rx_reset (
    .clk(core_clk),
    .rst(1'b0),
    .d(rx_rst),
    .q(rx_reset_synced)
  );

  // Stop the read half from the pin as well
  // rx_rst moves only on rx_clk edges, so a port whose PHY sends no clock
  // would otherwise keep its power-up value. rx_pin_rst is the pin's own
  // core_clk synchronizer, which asserts without rx_clk.
  assign rx_reset_core = rx_reset_synced || rx_pin_rst;

  urt_sync u_sync_write_idle (
    .clk(core_clk),
    .rst(core_rst),
    .d(write_idle),
    .q(write_idle_core)
  );

  // Keep this synchronizer out of rx_rst, or the write pointer would clear
  // before the read half has stopped.
  urt_sync u_sync_read_ready (
    .clk(rx_clk),
    .rst(1'b0),
    .d(read_ready),
    .q(read_ready_rx)
  );

  // Advance the write pointer
  logic [3:0] write_count;
  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic [3:0] read_gray_rx;
  logic       write_full;
  logic       write_enable;

  urt_sync #(
    .WIDTH(4)
  ) u_sync_read_gray (
    .clk(rx_clk),
    .rst(!read_ready_rx),
    .d(read_gray),
    .q(read_gray_rx)
  );

  assign write_full = write_gray == {~read_gray_rx[3:2], read_gray_rx[1:0]};
  assign write_enable = wr_valid && !write_idle && !write_full;

  always_ff @(posedge rx_clk) begin
    if (!read_ready_rx) begin
      write_idle <= 1'b1;
    end else if (!rx_rst) begin
      write_idle <= 1'b0;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!read_ready_rx) begin
      write_count <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_count <= write_count + 4'd1;
      write_gray <= to_gray(write_count + 4'd1);
    end
  end

  // Store the words, one clock gate per entry
  logic [DEPTH-1:0]       entry_clock;
  logic [DEPTH-1:0][64:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    urt_icg u_icg (
      .clk(rx_clk),
      .enable(write_enable && write_count[2:0] == i),
      .test_enable(scan_en),
      .gclk(entry_clock[i])
    );

    logic [64:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= {wr_soa, wr_data};
    end

    assign entry[i] = stored;
  end

  // Advance the read pointer
  logic       read_stop;
  logic [3:0] read_count;
  logic [3:0] write_gray_core;
  logic       memory_valid;
  logic       head_load;

  assign read_stop = core_rst || rx_reset_core || !read_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst || rx_reset_core) begin
      read_ready <= 1'b0;
    end else if (write_idle_core) begin
      read_ready <= 1'b1;
    end
  end

  urt_sync #(
    .WIDTH(4)
  ) u_sync_write_gray (
    .clk(core_clk),
    .rst(read_stop),
    .d(write_gray),
    .q(write_gray_core)
  );

  assign memory_valid = read_gray != write_gray_core;
  assign head_load = memory_valid && (!rd_valid || rd_pop);

  always_ff @(posedge core_clk) begin
    if (read_stop) begin
      read_count <= 4'd0;
      read_gray <= 4'd0;
      rd_valid <= 1'b0;
    end else begin
      if (head_load) begin
        read_count <= read_count + 4'd1;
        read_gray <= to_gray(read_count + 4'd1);
      end
      rd_valid <= head_load || (rd_valid && !rd_pop);
    end
  end

  // Load the head register
  // Entry data crosses here without a synchronizer. The write pointer that
  // covers an entry arrives at least two core_clk edges after the entry was
  // written, so the entry is stable when it is loaded.
  logic head_clock;

  urt_icg u_icg_head (
    .clk(core_clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gclk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    {rd_soa, rd_data} <= entry[read_count[2:0]];
  end

endmodule
