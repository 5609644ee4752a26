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
  input  logic         pk_start,
  input  logic         pk_fetch,
  input  logic [1:0]   pk_fetch_bank,
  input  logic [7:0]   pk_fetch_page,
  input  logic         pk_write,
  input  logic         pk_write_spill,
  input  logic [1:0]   pk_write_bank,
  input  logic [7:0]   pk_write_page,
  input  logic         pk_alloc,
  input  logic         pk_link,
  input  logic [7:0]   pk_link_page,
  output logic         free_avail,
  output logic [7:0]   free_page,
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
  // Each fragment starts from an empty row, or from the partly filled row that
  // the frame's previous fragment left in the buffer, which its first data
  // word merges with as the row returns from the bank.
  logic [127:0] row_spill;
  logic [127:0] bank_data [4];
  logic [1:0]   read_bank;
  logic [1:0]   fetch_read_bank;
  logic         fetch_go;
  logic [1:0]   fetch_bank;
  logic [7:0]   fetch_page;
  logic         fetch_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_return <= 1'b0;
    end else begin
      fetch_return <= fetch_go;
    end
    fetch_read_bank <= fetch_bank;
  end

  row_packer u_row_packer (
    .clk(clk),
    .scan_en(scan_en),
    .merge(pk_merge),
    .word(pk_word),
    .bytes(pk_bytes),
    .offset(pk_offset),
    .commit(pk_commit),
    .clear(pk_start),
    .fetched(fetch_return),
    .fetched_row(bank_data[fetch_read_bank][127:8]),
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

  // Hold each row write for a cycle while the page walk reads its bank
  // A held write takes its bank in the next cycle, which costs the walk a
  // cycle only where it reads one bank twice, at the boundary of two frames.
  // A row write and its spill come in consecutive cycles and are both written
  // by the third cycle after their data word merged, while the packer still
  // holds their data.
  logic       row_held;
  logic [1:0] row_held_bank;
  logic [7:0] row_held_page;
  logic       spill_held;
  logic [1:0] spill_held_bank;
  logic [7:0] spill_held_page;
  logic       row_wait;
  logic [1:0] row_bank;
  logic [7:0] row_page;
  logic       spill_wait;
  logic [1:0] spill_bank;
  logic [7:0] spill_page;
  logic [3:0] bank_busy;
  logic       row_go;
  logic       spill_go;

  assign row_wait = (pk_write && !pk_write_spill) || row_held;
  assign row_bank = row_held ? row_held_bank : pk_write_bank;
  assign row_page = row_held ? row_held_page : pk_write_page;
  assign spill_wait = (pk_write && pk_write_spill) || spill_held;
  assign spill_bank = spill_held ? spill_held_bank : pk_write_bank;
  assign spill_page = spill_held ? spill_held_page : pk_write_page;

  // Read back a partly filled row beside the page walk
  // The read goes in the cycle that asks for it, or where the walk reads the
  // same bank then, in the next one with the bank taken from the walk. A walk
  // that streams reads another bank in one of the two cycles.
  logic       fetch_defer;
  logic       fetch_late;
  logic [1:0] fetch_late_bank;
  logic [7:0] fetch_late_page;

  assign fetch_defer = pk_fetch && rd_req && (rd_bank == pk_fetch_bank);
  assign fetch_go = (pk_fetch && !fetch_defer) || fetch_late;
  assign fetch_bank = fetch_late ? fetch_late_bank : pk_fetch_bank;
  assign fetch_page = fetch_late ? fetch_late_page : pk_fetch_page;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_late <= 1'b0;
    end else begin
      fetch_late <= fetch_defer;
    end
    fetch_late_bank <= pk_fetch_bank;
    fetch_late_page <= pk_fetch_page;
  end

  assign rd_gnt = rd_req && !(fetch_go && fetch_bank == rd_bank)
    && !(row_held && row_held_bank == rd_bank) && !(spill_held && spill_held_bank == rd_bank);

  for (genvar b = 0; b < 4; b++) begin : g_busy
    assign bank_busy[b] = (rd_gnt && rd_bank == 2'(b)) || (fetch_go && fetch_bank == 2'(b));
  end

  assign row_go = row_wait && !bank_busy[row_bank];
  assign spill_go = spill_wait && !bank_busy[spill_bank] && !row_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_held <= 1'b0;
      spill_held <= 1'b0;
    end else begin
      row_held <= row_wait && !row_go;
      spill_held <= spill_wait && !spill_go;
    end
    row_held_bank <= row_bank;
    row_held_page <= row_page;
    spill_held_bank <= spill_bank;
    spill_held_page <= spill_page;
  end

  // Give each bank its access for the cycle
  logic [127:0] write_data;
  logic [7:0]   write_page;
  logic [1:0]   write_bank;
  logic         write_go;
  logic [3:0]   bank_write;
  logic [3:0]   bank_read;

  assign write_go = row_go || spill_go;
  assign write_bank = row_go ? row_bank : spill_bank;
  assign write_page = row_go ? row_page : spill_page;
  assign write_data = row_go ? row_merged : row_spill;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_write[b] = write_go && (write_bank == 2'(b));
    assign bank_read[b] = bank_busy[b];

    urt_sram_256x128 u_sram (
      .clk(clk),
      .test_enable(scan_en),
      .enable(bank_write[b] || bank_read[b]),
      .write(bank_write[b]),
      .addr(bank_write[b] ? write_page : ((fetch_go && fetch_bank == 2'(b)) ? fetch_page : rd_page)),
      .wdata(write_data),
      .rdata(bank_data[b])
    );
  end

  // Register the read data one cycle after the macro gives it
  logic       read_pending;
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

  // Check that a held write still finds its data and its row unread
  assert property (@(posedge clk) disable iff (rst || !checks_armed) pk_merge |-> !(row_wait && !row_go) && !(spill_wait && !spill_go))
    else $error("frag_buffer: row write still held at the next merge");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) pk_write |-> !(pk_write_spill ? spill_held : row_held))
    else $error("frag_buffer: row write arrived with one of its kind held");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) (!row_held || row_go) && (!spill_held || spill_go))
    else $error("frag_buffer: held row write not written in its second cycle");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) fetch_go |-> !row_wait && !spill_wait)
    else $error("frag_buffer: read back with a row write pending");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(rd_gnt && fetch_go && (rd_bank == fetch_bank)))
    else $error("frag_buffer: page walk and read back in one bank");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(pk_fetch && fetch_late))
    else $error("frag_buffer: read back asked for with one deferred");
  assert property (@(posedge clk) disable iff (rst || !checks_armed)
      rd_gnt |-> !(row_wait && !row_go && row_bank == rd_bank && row_page == rd_page)
              && !(spill_wait && !spill_go && spill_bank == rd_bank && spill_page == rd_page))
    else $error("frag_buffer: page walk read a row before its write");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) pk_merge |-> !fetch_late)
    else $error("frag_buffer: word merged before its row was read back");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) fetch_return |-> !pk_commit && !pk_start)
    else $error("frag_buffer: row read back in the cycle of another row update");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(pk_start && pk_commit))
    else $error("frag_buffer: row cleared and committed in one cycle");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) pk_link |-> pk_alloc)
    else $error("frag_buffer: link written without a page taken");

endmodule
