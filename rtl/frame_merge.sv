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

  // One pulse for each frame that a partition has queued to send
  input  logic [3:0]        in_queued,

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
  logic [1:0] grant_port;
  logic       slice_ready;
  logic       take;
  logic [1:0] lead_port;

  // Stay on the owner until its frame ends, then serve the lead port
  // The port with the most frames waiting goes next, and the merge waits for
  // its first beat rather than start another port's frame, so that a port of
  // short frames waits for at most the frame on the stream, not for one frame
  // of each other port. Every counted frame has its beats on the way.
  assign grant_port = owner_locked ? owner : lead_port;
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

  // Count each port's frames waiting, from its queue records to its last beat
  // A record leaves the partition before the frame's first beat and passes
  // the same number of spine stages, so a count never goes below zero.
  logic [3:0][7:0] waiting;
  logic [3:0][7:0] waiting_with_records;
  logic            ends;

  assign ends = take && in_eop[grant_port];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      waiting_with_records[p] = waiting[p] + 8'(in_queued[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
    end else begin
      waiting <= waiting_with_records;
      if (ends) begin
        waiting[grant_port] <= waiting_with_records[grant_port] - 8'd1;
      end
    end
  end

  // Find the lead port for the next decision
  // The lead is found for each way this cycle can end, no frame ended or a
  // frame of port 0 to 3 ended, so that the grant only selects among finished
  // results. Ports with equal counts are taken in turn from the port after
  // the last one served.
  function automatic logic [1:0] lead_of(input logic [3:0][7:0] counts, input logic [1:0] last);
    logic [7:0] most;
    logic [1:0] lead;
    most = counts[0];
    for (int p = 1; p < 4; p++) begin
      if (counts[p] > most) begin
        most = counts[p];
      end
    end
    lead = last;
    for (int k = 4; k >= 1; k--) begin
      if (counts[2'(last + 2'(k))] == most) begin
        lead = 2'(last + 2'(k));
      end
    end
    return lead;
  endfunction

  logic [1:0]      lead_none;
  logic [3:0][1:0] lead_after;

  assign lead_none = lead_of(waiting_with_records, owner);

  for (genvar g = 0; g < 4; g++) begin : g_lead
    logic [3:0][7:0] counts;

    always_comb begin
      counts = waiting_with_records;
      counts[g] = waiting_with_records[g] - 8'd1;
    end

    assign lead_after[g] = lead_of(counts, 2'(g));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_port <= 2'd0;
    end else if (ends) begin
      lead_port <= lead_after[grant_port];
    end else begin
      lead_port <= lead_none;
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

  // Check that no frame ends without its record
  for (genvar p = 0; p < 4; p++) begin : g_check
    assert property (@(posedge clk) disable iff (rst || !checks_armed) (take && in_eop[grant_port] && grant_port == 2'(p)) |-> waiting[p] != 8'd0 || in_queued[p])
      else $error("frame_merge: frame of port %0d ended with no frame counted", p);
    assert property (@(posedge clk) disable iff (rst || !checks_armed) in_queued[p] |-> waiting[p] != 8'hFF)
      else $error("frame_merge: count of port %0d overflows", p);
  end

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
