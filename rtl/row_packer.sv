// Row packer
module row_packer (
  input  logic         clk,
  input  logic         scan_en,

  // Word to append at a byte offset in the row
  input  logic         merge,
  input  logic [63:0]  word,
  input  logic [3:0]   bytes,
  input  logic [3:0]   offset,

  // Partial row updates
  input  logic         commit,
  input  logic         clear,
  input  logic         fetched,
  input  logic [119:0] fetched_row,

  // Results
  output logic [127:0] row_merged,
  output logic [127:0] row_spill
);

  // Merge in a window of the 15 bytes of the partial row and the 8 that a word adds
  logic [63:0]  word_kept;
  logic [183:0] placed;
  logic [183:0] window;
  logic [4:0]   span;

  logic [119:0] row;
  logic [119:0] row_start;
  logic [119:0] row_next;
  logic [183:0] merged;
  logic         merged_done;
  logic         merged_clk;
  logic         row_clk;

  // Clear the padding bytes of the word
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      word_kept[63 - 8*k -: 8] = (k < bytes) ? word[63 - 8*k -: 8] : 8'd0;
    end
  end

  // Place the word after the filled bytes
  // The partial row is zero past its last byte, because it is cleared or read
  // back from a row written here, and every merge clears past the word. A row
  // that returns from the buffer in the cycle of the merge passes straight in.
  assign row_start = fetched ? fetched_row : row;
  assign placed = {word_kept, 120'd0} >> {offset, 3'b000};
  assign window = placed | {row_start, 64'd0};
  assign span = {1'b0, offset} + {1'b0, bytes};

  urt_icg u_merged_icg (
    .clk(clk),
    .enable(merge),
    .test_enable(scan_en),
    .gclk(merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged <= window;
    merged_done <= span[4];
  end

  // Split the merged window into the full row and what spills past it
  assign row_merged = merged[183:56];
  assign row_spill = {merged[55:0], 72'd0};
  assign row_next = merged_done ? {merged[55:0], 64'd0} : merged[183:64];

  urt_icg u_row_icg (
    .clk(clk),
    .enable(clear || commit || fetched),
    .test_enable(scan_en),
    .gclk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (clear) begin
      row <= '0;
    end else if (commit) begin
      row <= row_next;
    end else begin
      row <= fetched_row;
    end
  end

endmodule
