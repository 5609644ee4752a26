// Four-way frame merge
module frame_merge (
  input  logic             clk,
  input  logic             rst,

  // Streams from the spine
  input  logic [3:0]        in_valid,
  output logic [3:0]        in_ready,
  input  logic [3:0][127:0] in_data,
  input  logic [3:0]        in_sop,
  input  logic [3:0]        in_eop,
  input  logic [3:0][3:0]   in_bytes,
  input  logic [3:0][15:0]  in_port_id,
  input  logic [3:0][5:0]   in_tcont,

  // Frame stream
  output logic              fs_valid,
  input  logic              fs_ready,
  output logic [127:0]      fs_data,
  output logic              fs_sop,
  output logic              fs_eop,
  output logic [3:0]        fs_bytes,
  output logic [1:0]        fs_port,
  output logic [15:0]       fs_port_id,
  output logic [5:0]        fs_tcont,

  // One pulse per frame sent, by port
  output logic [3:0]        cnt_frames
);

  localparam int BEAT_BITS = 128 + 1 + 1 + 4 + 2 + 16 + 6;

  // Arbiter state
  logic       owner_locked;
  logic [1:0] owner;
  logic [1:0] next_port;
  logic [1:0] grant_port;
  logic       slice_ready;
  logic       take;

  // Pick the next port with a beat, starting after the last owner
  always_comb begin
    next_port = owner;
    for (int k = 3; k >= 1; k--) begin
      if (in_valid[2'(owner + 2'(k))]) begin
        next_port = 2'(owner + 2'(k));
      end
    end
  end

  // Stay on the owner until its frame ends
  assign grant_port = owner_locked ? owner : next_port;
  assign take = slice_ready && in_valid[grant_port];

  for (genvar p = 0; p < 4; p++) begin : g_ready
    assign in_ready[p] = slice_ready && (grant_port == 2'(p));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owner_locked <= 1'b0;
      owner <= 2'd3;
    end else if (take) begin
      owner_locked <= !in_eop[grant_port];
      owner <= grant_port;
    end
  end

  // Select the granted beat
  logic [BEAT_BITS-1:0] in_beat;

  assign in_beat = {
    in_data[grant_port],
    in_sop[grant_port],
    in_eop[grant_port],
    in_bytes[grant_port],
    grant_port,
    in_port_id[grant_port],
    in_tcont[grant_port]
  };

  // Output slice with a skid, so that fs_valid and slice_ready come from flops
  logic                 main_valid;
  logic [BEAT_BITS-1:0] main_beat;
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 main_open;

  assign slice_ready = !skid_valid;
  assign main_open = !main_valid || fs_ready;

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

  // Clear the output beat at reset and load it only when a beat enters, so
  // that the stream's side signals are never unknown while it is idle
  always_ff @(posedge clk) begin
    if (rst) begin
      main_beat <= '0;
    end else if (main_open && (skid_valid || take)) begin
      main_beat <= skid_valid ? skid_beat : in_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_beat <= in_beat;
    end
  end

  assign fs_valid = main_valid;
  assign {fs_data, fs_sop, fs_eop, fs_bytes, fs_port, fs_port_id, fs_tcont} = main_beat;

  // Count frames as their last beat leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_frames <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        cnt_frames[p] <= fs_valid && fs_ready && fs_eop && (fs_port == 2'(p));
      end
    end
  end

endmodule
