// Port registers
module port_regs (
  input  logic        clk,
  input  logic        rst,

  // Register bus
  input  logic        rb_req,
  input  logic        rb_write,
  input  logic        rb_tag,
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic [31:0] rb_rdata,
  output logic        rb_ack,
  output logic        rb_ack_tag,

  // Control and status
  output logic [31:0] age_limit,
  input  logic [5:0]  open_contexts,
  input  logic [8:0]  open_pages,
  input  logic [8:0]  free_pages,

  // GEM table window
  output logic        gt_req,
  output logic        gt_write,
  output logic [7:0]  gt_addr,
  output logic [31:0] gt_wdata,
  input  logic        gt_ack,
  input  logic [31:0] gt_rdata,
  input  logic        gt_init_done,

  // T-CONT statistics window
  output logic        ts_req,
  output logic        ts_write,
  output logic [6:0]  ts_addr,
  output logic [31:0] ts_wdata,
  input  logic        ts_ack,
  input  logic [31:0] ts_rdata,
  input  logic        ts_init_done,

  // Histogram window
  output logic        hs_req,
  output logic        hs_write,
  output logic [11:0] hs_addr,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata,
  input  logic        hs_init_done,

  // Event pulses
  input  logic        cnt_hec_clean,
  input  logic        cnt_hec_corr1,
  input  logic        cnt_hec_corr2,
  input  logic        cnt_hec_reject,
  input  logic        cnt_idle,
  input  logic        cnt_lod,
  input  logic        cnt_unknown,
  input  logic        cnt_fragments,
  input  logic        cnt_frames_done,
  input  logic        cnt_drop_context,
  input  logic        cnt_drop_page,
  input  logic        cnt_drop_cap,
  input  logic        cnt_drop_trunc,
  input  logic        cnt_drop_aged,
  input  logic        cnt_drop_discard,
  input  logic        cnt_drop_queue,
  input  logic        cnt_frames_out
);

  localparam logic [31:0] PORT_ID = 32'h5552_5450;
  localparam logic [31:0] AGE_LIMIT_RESET = 32'h0020_0000;
  localparam int COUNTERS = 17;
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_AGE_LIMIT = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_COUNTERS = 10'h010;

  function automatic logic [31:0] saturating_increment(input logic [31:0] value);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'd1;
    return sum[31:0] | {32{sum[32]}};
  endfunction

  // Capture the request at the boundary
  logic        request_pending;
  logic        request_write;
  logic        request_tag;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (rb_req) begin
      request_write <= rb_write;
      request_tag <= rb_tag;
      request_addr <= rb_addr;
      request_wdata <= rb_wdata;
    end
  end

  // Decode the offset
  logic       in_local;
  logic       in_gem;
  logic       in_tcont;
  logic       in_hist;
  logic       in_window;
  logic [9:0] word;

  assign in_local = request_addr[15:12] == 4'h0;
  assign in_gem = request_addr[15:10] == 6'b0001_00;
  assign in_tcont = request_addr[15:9] == 7'b0010_000;
  assign in_hist = request_addr[15:14] == 2'b01;
  assign in_window = in_gem || in_tcont || in_hist;
  assign word = request_addr[11:2];

  // Window requests share the held address and data
  assign gt_write = request_write;
  assign gt_addr = request_addr[9:2];
  assign gt_wdata = request_wdata;
  assign ts_write = request_write;
  assign ts_addr = request_addr[8:2];
  assign ts_wdata = request_wdata;
  assign hs_write = request_write;
  assign hs_addr = request_addr[13:2];
  assign hs_wdata = request_wdata;

  // Serve requests only after every hardware clear
  logic cleared;
  logic window_wait;
  logic start;
  logic window_ack;
  logic finish;

  assign start = request_pending && !window_wait && cleared;
  assign window_ack = gt_ack || ts_ack || hs_ack;
  assign finish = (start && !in_window) || window_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      cleared <= 1'b0;
      request_pending <= 1'b0;
      window_wait <= 1'b0;
      gt_req <= 1'b0;
      ts_req <= 1'b0;
      hs_req <= 1'b0;
      rb_ack <= 1'b0;
    end else begin
      cleared <= gt_init_done && ts_init_done && hs_init_done;
      gt_req <= start && in_gem;
      ts_req <= start && in_tcont;
      hs_req <= start && in_hist;
      rb_ack <= finish;
      if (rb_req) begin
        request_pending <= 1'b1;
      end else if (finish) begin
        request_pending <= 1'b0;
      end
      if (start && in_window) begin
        window_wait <= 1'b1;
      end else if (window_ack) begin
        window_wait <= 1'b0;
      end
    end
  end

  // Count events
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_clear;
  logic [COUNTERS-1:0][31:0] count_value;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    assign count_clear[k] = start && in_local && request_write && word == WORD_COUNTERS + 10'(k);

    // A clear in the same cycle as an event leaves the event counted
    logic [31:0] count;

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
      end else if (count_clear[k]) begin
        count <= {31'd0, count_event[k]};
      end else if (count_event[k]) begin
        count <= saturating_increment(count);
      end
    end

    assign count_value[k] = count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_event <= '0;
    end else begin
      count_event <= {
        cnt_drop_queue,
        cnt_drop_discard,
        cnt_drop_aged,
        cnt_drop_trunc,
        cnt_drop_cap,
        cnt_drop_page,
        cnt_drop_context,
        cnt_frames_out,
        cnt_frames_done,
        cnt_fragments,
        cnt_unknown,
        cnt_lod,
        cnt_idle,
        cnt_hec_reject,
        cnt_hec_corr2,
        cnt_hec_corr1,
        cnt_hec_clean
      };
    end
  end

  // Hold the age limit
  always_ff @(posedge clk) begin
    if (rst) begin
      age_limit <= AGE_LIMIT_RESET;
    end else if (start && in_local && request_write && word == WORD_AGE_LIMIT) begin
      age_limit <= request_wdata;
    end
  end

  // Select the local read value
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (in_local) begin
      if (word == WORD_ID) begin
        local_rdata = PORT_ID;
      end
      if (word == WORD_AGE_LIMIT) begin
        local_rdata = age_limit;
      end
      if (word == WORD_STATUS) begin
        local_rdata = {6'd0, open_pages, free_pages, 2'd0, open_contexts};
      end
      for (int k = 0; k < COUNTERS; k++) begin
        if (word == WORD_COUNTERS + 10'(k)) begin
          local_rdata = count_value[k];
        end
      end
    end
  end

  // Answer with the tag of the request
  logic [31:0] window_rdata;

  assign window_rdata = ({32{gt_ack}} & gt_rdata) | ({32{ts_ack}} & ts_rdata) | ({32{hs_ack}} & hs_rdata);

  always_ff @(posedge clk) begin
    if (finish) begin
      rb_rdata <= window_ack ? window_rdata : local_rdata;
      rb_ack_tag <= request_tag;
    end
  end

  // Arm the checks at the first reset
  // A run can start from any state, and the checks below hold only once a
  // reset has been seen.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the bus rule of one request at a time
  assert property (@(posedge clk) disable iff (rst || !checks_armed) rb_req |-> !request_pending)
    else $error("port_regs: request while one is outstanding");

endmodule
