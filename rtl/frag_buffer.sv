// Fragment buffer
module frag_buffer
  import urt_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Packing from the context file
  input  logic         pk_merge,
  input  logic [63:0]  pk_word,
  input  logic [3:0]   pk_bytes,
  input  logic [3:0]   pk_offset,
  input  logic         pk_commit,
  input  logic         pk_load,
  input  logic [119:0] pk_load_row,
  input  logic         pk_write,
  input  logic         pk_write_spill,
  input  logic [1:0]   pk_write_bank,
  input  logic [7:0]   pk_write_page,
  input  logic         pk_alloc,
  input  logic         pk_link,
  input  logic [7:0]   pk_link_page,
  output logic         free_avail,
  output logic [7:0]   free_page,
  output logic [119:0] row_next,
  output logic [127:0] row_merged,

  // Frame output read port
  input  logic         rd_req,
  input  logic [1:0]   rd_bank,
  input  logic [7:0]   rd_page,
  output logic         rd_gnt,
  output logic         rd_valid,
  output logic [127:0] rd_data,

  // Page links and release
  input  logic [7:0]   link_page,
  output logic [7:0]   link_next,
  input  logic         release_valid,
  input  logic [7:0]   release_page,
  output logic [8:0]   free_pages
);

  // Pack words into rows
  logic [127:0] row_spill;

  row_packer u_row_packer (
    .clk(clk),
    .scan_en(scan_en),
    .merge(pk_merge),
    .word(pk_word),
    .bytes(pk_bytes),
    .offset(pk_offset),
    .commit(pk_commit),
    .load(pk_load),
    .load_row(pk_load_row),
    .row_next(row_next),
    .row_merged(row_merged),
    .row_spill(row_spill)
  );

  // Keep the free pages
  page_pool u_page_pool (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .alloc(pk_alloc),
    .release_valid(release_valid),
    .release_page(release_page),
    .free_avail(free_avail),
    .free_page(free_page),
    .free_pages(free_pages)
  );

  // Link the pages, one gated byte for each
  logic [7:0]       links [PAGES];
  logic [PAGES-1:0] link_clk;

  for (genvar p = 0; p < PAGES; p++) begin : g_link
    urt_icg u_icg (
      .clk(clk),
      .enable(pk_link && (pk_link_page == 8'(p))),
      .test_enable(scan_en),
      .gclk(link_clk[p])
    );

    logic [7:0] link;

    always_ff @(posedge link_clk[p]) begin
      link <= free_page;
    end

    assign links[p] = link;
  end

  assign link_next = links[link_page];

  // Give a write its bank for the cycle and grant reads of the other banks
  logic [127:0] write_data;
  logic [3:0]   bank_write;
  logic [3:0]   bank_read;
  logic [127:0] bank_data [4];

  assign write_data = pk_write_spill ? row_spill : row_merged;
  assign rd_gnt = rd_req && !(pk_write && (pk_write_bank == rd_bank));

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_write[b] = pk_write && (pk_write_bank == 2'(b));
    assign bank_read[b] = rd_gnt && (rd_bank == 2'(b));

    urt_sram_256x128 u_sram (
      .clk(clk),
      .test_enable(scan_en),
      .enable(bank_write[b] || bank_read[b]),
      .write(bank_write[b]),
      .addr(bank_write[b] ? pk_write_page : rd_page),
      .wdata(write_data),
      .rdata(bank_data[b])
    );
  end

  // Register the read data one cycle after the macro gives it
  logic       read_pending;
  logic [1:0] read_bank;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_pending <= rd_gnt;
      rd_valid <= read_pending;
    end
    read_bank <= rd_bank;
  end

  urt_icg u_read_icg (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= bank_data[read_bank];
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

  // Check that no granted read meets a write in its bank
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(|(bank_write & bank_read)))
    else $error("frag_buffer: read and write in one bank");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) pk_link |-> pk_alloc)
    else $error("frag_buffer: link written without a page taken");

endmodule
