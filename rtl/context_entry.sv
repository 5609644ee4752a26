// Context entry
module context_entry (
  input  logic         clk,
  input  logic         scan_en,

  // Port-ID compare
  input  logic [15:0]  match_port_id,
  output logic         match,

  // Open fields, written when the frame opens and when it is released
  input  logic         open_write,
  input  logic         open_valid,
  input  logic [15:0]  open_port_id,
  input  logic [31:0]  open_time,

  // Progress fields, written back at the end of each fragment
  input  logic         progress_write,
  input  logic [7:0]   progress_head,
  input  logic [7:0]   progress_tail,
  input  logic [13:0]  progress_bytes,
  input  logic [43:0]  progress_hash,

  // Contents
  output logic         valid,
  output logic [15:0]  port_id,
  output logic [31:0]  first_time,
  output logic [7:0]   head,
  output logic [7:0]   tail,
  output logic [13:0]  bytes,
  output logic [43:0]  hash
);

  logic open_clk;
  logic progress_clk;

  // Gate each field group
  urt_icg u_open_icg (
    .clk(clk),
    .enable(open_write),
    .test_enable(scan_en),
    .gclk(open_clk)
  );

  urt_icg u_progress_icg (
    .clk(clk),
    .enable(progress_write),
    .test_enable(scan_en),
    .gclk(progress_clk)
  );

  // Store open fields
  always_ff @(posedge open_clk) begin
    valid <= open_valid;
    port_id <= open_port_id;
    first_time <= open_time;
  end

  // Store progress fields
  always_ff @(posedge progress_clk) begin
    head <= progress_head;
    tail <= progress_tail;
    bytes <= progress_bytes;
    hash <= progress_hash;
  end

  // Compare Port-ID
  assign match = valid && (port_id == match_port_id);

endmodule
