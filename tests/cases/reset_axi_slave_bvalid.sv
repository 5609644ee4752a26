// AXI4-Lite slave
module axi_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_in_reset,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [19:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [19:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Transfers to the bridge, one at a time
  output logic        req,
  output logic        req_write,
  output logic [19:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_full_strobe,
  input  logic        done,
  input  logic [31:0] done_rdata,
  input  logic        done_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Channel state
  logic        aw_held;
  logic [19:0] aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic        w_full;
  logic        ar_held;
  logic [19:0] ar_addr;
  logic        write_sent;
  logic        read_sent;
  logic        last_write;
  logic        aw_open;
  logic        w_open;
  logic        ar_open;

  // Gate the registered readies with both resets
  logic accepting;

  assign accepting = !rst && !core_in_reset;
  assign s_axi_awready = aw_open && accepting;
  assign s_axi_wready = w_open && accepting;
  assign s_axi_arready = ar_open && accepting;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_take;
  logic r_take;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign b_take = s_axi_bvalid && s_axi_bready;
  assign r_take = s_axi_rvalid && s_axi_rready;

  // Hold each channel until its response is taken
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;

  assign aw_held_next = (aw_held || aw_take) && !b_take;
  assign w_held_next = (w_held || w_take) && !b_take;
  assign ar_held_next = (ar_held || ar_take) && !r_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      aw_open <= 1'b1;
      w_open <= 1'b1;
      ar_open <= 1'b1;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      aw_open <= !aw_held_next;
      w_open <= !w_held_next;
      ar_open <= !ar_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr;
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_full <= &s_axi_wstrb;
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr;
    end
  end

  // Alternate between reads and writes when both wait
  logic write_waiting;
  logic read_waiting;
  logic send_write;
  logic send_read;

  assign write_waiting = aw_held && w_held && !write_sent && !s_axi_bvalid;
  assign read_waiting = ar_held && !read_sent && !s_axi_rvalid;
  assign send_write = !write_sent && !read_sent && write_waiting && (!read_waiting || !last_write);
  assign send_read = !write_sent && !read_sent && read_waiting && !send_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      write_sent <= 1'b0;
      read_sent <= 1'b0;
      last_write <= 1'b0;
    end else begin
      req <= send_write || send_read;
      if (send_write || send_read) begin
        last_write <= send_write;
      end
      if (send_write) begin
        write_sent <= 1'b1;
      end else if (done) begin
        write_sent <= 1'b0;
      end
      if (send_read) begin
        read_sent <= 1'b1;
      end else if (done) begin
        read_sent <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_write) begin
      req_write <= 1'b1;
      req_addr <= aw_addr;
      req_wdata <= w_data;
      req_full_strobe <= w_full;
    end else if (send_read) begin
      req_write <= 1'b0;
      req_addr <= ar_addr;
    end
  end

  // Return the bridge's answer on the channel that sent it
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      if (done && write_sent) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= done_error ? RESP_SLVERR : RESP_OKAY;
      end else if (b_take) begin
        s_axi_bvalid <= 1'b0;
      end
      if (done && read_sent) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= done_error ? RESP_SLVERR : RESP_OKAY;
      end else if (r_take) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done && read_sent) begin
      s_axi_rdata <= done_error ? 32'd0 : done_rdata;
    end
  end

endmodule
