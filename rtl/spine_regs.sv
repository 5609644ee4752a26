// Spine pipeline stages
module spine_regs #(
  parameter int STAGES = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Frame stream, partition to merge
  input  logic         up_valid,
  output logic         up_ready,
  input  logic [127:0] up_data,
  input  logic         up_sop,
  input  logic         up_eop,
  input  logic [3:0]   up_bytes,
  input  logic [15:0]  up_port_id,
  input  logic [5:0]   up_tcont,
  output logic         dn_valid,
  input  logic         dn_ready,
  output logic [127:0] dn_data,
  output logic         dn_sop,
  output logic         dn_eop,
  output logic [3:0]   dn_bytes,
  output logic [15:0]  dn_port_id,
  output logic [5:0]   dn_tcont,

  // Sketch record, partition to sketch
  input  logic         sk_up_valid,
  input  logic [43:0]  sk_up_index,
  input  logic [15:0]  sk_up_bytes,
  output logic         sk_dn_valid,
  output logic [43:0]  sk_dn_index,
  output logic [15:0]  sk_dn_bytes,

  // Register request, bridge to partition
  input  logic         req_up_valid,
  input  logic         req_up_write,
  input  logic         req_up_tag,
  input  logic [15:0]  req_up_addr,
  input  logic [31:0]  req_up_wdata,
  output logic         req_dn_valid,
  output logic         req_dn_write,
  output logic         req_dn_tag,
  output logic [15:0]  req_dn_addr,
  output logic [31:0]  req_dn_wdata,

  // Register answer, partition to bridge
  input  logic         ack_up_valid,
  input  logic         ack_up_tag,
  input  logic [31:0]  ack_up_rdata,
  output logic         ack_dn_valid,
  output logic         ack_dn_tag,
  output logic [31:0]  ack_dn_rdata
);

  localparam int BEAT_BITS = 128 + 1 + 1 + 4 + 16 + 6;
  localparam int RECORD_BITS = 44 + 16;
  localparam int REQUEST_BITS = 1 + 1 + 16 + 32;
  localparam int ACK_BITS = 1 + 32;

  // Frame stream skid stages
  logic [STAGES:0]                valid;
  logic [STAGES:0]                ready;
  logic [STAGES:0][BEAT_BITS-1:0] beat;

  assign valid[0] = up_valid;
  assign beat[0] = {up_data, up_sop, up_eop, up_bytes, up_port_id, up_tcont};
  assign up_ready = ready[0];

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic                 main_valid;
    logic [BEAT_BITS-1:0] main_beat;
    logic                 skid_valid;
    logic [BEAT_BITS-1:0] skid_beat;
    logic                 take;
    logic                 main_open;

    // Keep the ready registered, and park a beat taken during a stall in the skid
    assign ready[i] = !skid_valid;
    assign take = valid[i] && !skid_valid;
    assign main_open = !main_valid || ready[i+1];

    always_ff @(posedge clk) begin
      if (rst) begin
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else if (main_open) begin
        main_valid <= skid_valid || take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end

    // Clock the beat registers only when a beat moves in
    // An idle stage keeps its last beat, which nothing reads while its valid
    // is low, and the skid takes every beat that the stage takes.
    logic main_clk;
    logic skid_clk;

    urt_icg u_main_icg (
      .clk(clk),
      .enable(main_open && (skid_valid || take)),
      .test_enable(scan_en),
      .gclk(main_clk)
    );

    urt_icg u_skid_icg (
      .clk(clk),
      .enable(take),
      .test_enable(scan_en),
      .gclk(skid_clk)
    );

    always_ff @(posedge main_clk) begin
      main_beat <= skid_valid ? skid_beat : beat[i];
    end

    always_ff @(posedge skid_clk) begin
      skid_beat <= beat[i];
    end

    assign valid[i+1] = main_valid;
    assign beat[i+1] = main_beat;
  end

  assign dn_valid = valid[STAGES];
  assign ready[STAGES] = dn_ready;
  assign {dn_data, dn_sop, dn_eop, dn_bytes, dn_port_id, dn_tcont} = beat[STAGES];

  // Sketch record, request and answer pipelines
  logic [STAGES:0]                   record_valid;
  logic [STAGES:0][RECORD_BITS-1:0]  record;
  logic [STAGES:0]                   request_valid;
  logic [STAGES:0][REQUEST_BITS-1:0] request;
  logic [STAGES:0]                   ack_valid;
  logic [STAGES:0][ACK_BITS-1:0]     ack;

  assign record_valid[0] = sk_up_valid;
  assign record[0] = {sk_up_index, sk_up_bytes};
  assign request_valid[0] = req_up_valid;
  assign request[0] = {req_up_write, req_up_tag, req_up_addr, req_up_wdata};
  assign ack_valid[0] = ack_up_valid;
  assign ack[0] = {ack_up_tag, ack_up_rdata};

  for (genvar i = 0; i < STAGES; i++) begin : g_pipe
    always_ff @(posedge clk) begin
      if (rst) begin
        record_valid[i+1] <= 1'b0;
        request_valid[i+1] <= 1'b0;
        ack_valid[i+1] <= 1'b0;
      end else begin
        record_valid[i+1] <= record_valid[i];
        request_valid[i+1] <= request_valid[i];
        ack_valid[i+1] <= ack_valid[i];
      end
    end

    // Clock each pipe's word only with its valid
    logic record_clk;
    logic request_clk;
    logic ack_clk;

    urt_icg u_record_icg (
      .clk(clk),
      .enable(record_valid[i]),
      .test_enable(scan_en),
      .gclk(record_clk)
    );

    urt_icg u_request_icg (
      .clk(clk),
      .enable(request_valid[i]),
      .test_enable(scan_en),
      .gclk(request_clk)
    );

    urt_icg u_ack_icg (
      .clk(clk),
      .enable(ack_valid[i]),
      .test_enable(scan_en),
      .gclk(ack_clk)
    );

    always_ff @(posedge record_clk) begin
      record[i+1] <= record[i];
    end

    always_ff @(posedge request_clk) begin
      request[i+1] <= request[i];
    end

    always_ff @(posedge ack_clk) begin
      ack[i+1] <= ack[i];
    end
  end

  assign sk_dn_valid = record_valid[STAGES];
  assign {sk_dn_index, sk_dn_bytes} = record[STAGES];
  assign req_dn_valid = request_valid[STAGES];
  assign {req_dn_write, req_dn_tag, req_dn_addr, req_dn_wdata} = request[STAGES];
  assign ack_dn_valid = ack_valid[STAGES];
  assign {ack_dn_tag, ack_dn_rdata} = ack[STAGES];

endmodule
