// Port partition
module urt_port
  import urt_pkg::*;
(
  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // PHY lanes
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [31:0]  rx_data,
  input  logic         rx_ctl,

  // Frame output
  output logic         po_valid,
  input  logic         po_ready,
  output logic [127:0] po_data,
  output logic         po_sop,
  output logic         po_eop,
  output logic [3:0]   po_bytes,
  output logic [15:0]  po_port_id,
  output logic [5:0]   po_tcont,

  // Sketch record
  output logic         sk_valid,
  output logic [43:0]  sk_index,
  output logic [15:0]  sk_bytes,

  // Register bus
  input  logic         rb_req,
  input  logic         rb_write,
  input  logic         rb_tag,
  input  logic [15:0]  rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic [31:0]  rb_rdata,
  output logic         rb_ack,
  output logic         rb_ack_tag,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in_core,
  output logic [3:0]   scan_out_core,
  input  logic         scan_in_rx,
  output logic         scan_out_rx
);

  // Resets
  logic core_rst;
  logic rx_rst;
  logic rx_pin_rst;

  urt_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst(core_rst)
  );

  urt_reset_sync u_rx_reset (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .scan_mode(scan_mode),
    .rst(rx_rst)
  );

  urt_reset_sync u_rx_pin_reset (
    .clk(core_clk),
    .rst_n(rx_rst_n),
    .scan_mode(scan_mode),
    .rst(rx_pin_rst)
  );

  // Capture
  logic        cap_valid;
  logic [63:0] cap_data;
  logic        cap_soa;

  rx_capture u_rx_capture (
    .rx_clk(rx_clk),
    .rx_rst(rx_rst),
    .rx_data(rx_data),
    .rx_ctl(rx_ctl),
    .cap_valid(cap_valid),
    .cap_data(cap_data),
    .cap_soa(cap_soa)
  );

  // Clock crossing
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_soa;
  logic        fifo_pop;
  logic        rx_reset_core;

  rx_fifo u_rx_fifo (
    .rx_clk(rx_clk),
    .rx_rst(rx_rst),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .rx_pin_rst(rx_pin_rst),
    .scan_en(scan_en),
    .wr_valid(cap_valid),
    .wr_data(cap_data),
    .wr_soa(cap_soa),
    .rd_valid(fifo_valid),
    .rd_data(fifo_data),
    .rd_soa(fifo_soa),
    .rd_pop(fifo_pop),
    .rx_reset_core(rx_reset_core)
  );

  // Delineation
  logic        dl_valid;
  logic [1:0]  dl_kind;
  logic [63:0] dl_data;
  logic [3:0]  dl_bytes;
  logic        dl_last;
  logic        cnt_hec_clean;
  logic        cnt_hec_corr1;
  logic        cnt_hec_corr2;
  logic        cnt_hec_reject;
  logic        cnt_idle;
  logic        cnt_lod;

  xgem_delineator u_xgem_delineator (
    .clk(core_clk),
    .rst(core_rst),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_soa(fifo_soa),
    .fifo_pop(fifo_pop),
    .rx_reset(rx_reset_core),
    .dl_valid(dl_valid),
    .dl_kind(dl_kind),
    .dl_data(dl_data),
    .dl_bytes(dl_bytes),
    .dl_last(dl_last),
    .cnt_hec_clean(cnt_hec_clean),
    .cnt_hec_corr1(cnt_hec_corr1),
    .cnt_hec_corr2(cnt_hec_corr2),
    .cnt_hec_reject(cnt_hec_reject),
    .cnt_idle(cnt_idle),
    .cnt_lod(cnt_lod)
  );

  // GEM table lookup
  logic        gt_valid;
  logic [1:0]  gt_kind;
  logic [63:0] gt_data;
  logic [3:0]  gt_bytes;
  logic        gt_last;
  logic        gt_known;
  logic [5:0]  gt_tcont;
  logic        gt_req;
  logic        gt_write;
  logic [7:0]  gt_addr;
  logic [31:0] gt_wdata;
  logic        gt_ack;
  logic [31:0] gt_rdata;
  logic        gt_init_done;

  gem_table u_gem_table (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .dl_valid(dl_valid),
    .dl_kind(dl_kind),
    .dl_data(dl_data),
    .dl_bytes(dl_bytes),
    .dl_last(dl_last),
    .gt_valid(gt_valid),
    .gt_kind(gt_kind),
    .gt_data(gt_data),
    .gt_bytes(gt_bytes),
    .gt_last(gt_last),
    .gt_known(gt_known),
    .gt_tcont(gt_tcont),
    .reg_req(gt_req),
    .reg_write(gt_write),
    .reg_addr(gt_addr),
    .reg_wdata(gt_wdata),
    .reg_ack(gt_ack),
    .reg_rdata(gt_rdata),
    .init_done(gt_init_done)
  );

  // Reassembly
  logic         cd_valid;
  logic         cd_drop;
  logic [7:0]   cd_head;
  logic [15:0]  cd_bytes;
  logic [15:0]  cd_port_id;
  logic [5:0]   cd_tcont;
  logic [43:0]  cd_hash;
  logic [7:0]   fo_queue_free;
  logic         hist_valid;
  logic [7:0]   hist_gem;
  logic [3:0]   hist_bin;
  logic         tc_valid;
  logic [5:0]   tc_tcont;
  logic         tc_frag;
  logic         tc_delay_en;
  logic [31:0]  tc_delay;
  logic [31:0]  age_limit;
  logic [5:0]   open_contexts;
  logic [8:0]   open_pages;
  logic         cnt_unknown;
  logic         cnt_fragments;
  logic         cnt_frames_done;
  logic         cnt_drop_context;
  logic         cnt_drop_page;
  logic         cnt_drop_cap;
  logic         cnt_drop_trunc;
  logic         cnt_drop_aged;
  logic         cnt_drop_discard;
  logic         cnt_drop_queue;

  // Context file to fragment buffer
  logic         pk_merge;
  logic [63:0]  pk_word;
  logic [3:0]   pk_bytes;
  logic [3:0]   pk_offset;
  logic         pk_commit;
  logic         pk_start;
  logic         pk_fetch;
  logic [1:0]   pk_fetch_bank;
  logic [7:0]   pk_fetch_page;
  logic         pk_write;
  logic         pk_write_spill;
  logic [1:0]   pk_write_bank;
  logic [7:0]   pk_write_page;
  logic         pk_alloc;
  logic         pk_link;
  logic [7:0]   pk_link_page;
  logic         fb_free_avail;
  logic [7:0]   fb_free_page;
  logic [127:0] fb_row_merged;
  logic [8:0]   free_pages;

  context_file u_context_file (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .gt_valid(gt_valid),
    .gt_kind(gt_kind),
    .gt_data(gt_data),
    .gt_bytes(gt_bytes),
    .gt_last(gt_last),
    .gt_known(gt_known),
    .gt_tcont(gt_tcont),
    .age_limit(age_limit),
    .pk_merge(pk_merge),
    .pk_word(pk_word),
    .pk_bytes(pk_bytes),
    .pk_offset(pk_offset),
    .pk_commit(pk_commit),
    .pk_start(pk_start),
    .pk_fetch(pk_fetch),
    .pk_fetch_bank(pk_fetch_bank),
    .pk_fetch_page(pk_fetch_page),
    .pk_write(pk_write),
    .pk_write_spill(pk_write_spill),
    .pk_write_bank(pk_write_bank),
    .pk_write_page(pk_write_page),
    .pk_alloc(pk_alloc),
    .pk_link(pk_link),
    .pk_link_page(pk_link_page),
    .fb_free_avail(fb_free_avail),
    .fb_free_page(fb_free_page),
    .fb_row_merged(fb_row_merged),
    .cd_valid(cd_valid),
    .cd_drop(cd_drop),
    .cd_head(cd_head),
    .cd_bytes(cd_bytes),
    .cd_port_id(cd_port_id),
    .cd_tcont(cd_tcont),
    .cd_hash(cd_hash),
    .fo_queue_free(fo_queue_free),
    .hist_valid(hist_valid),
    .hist_gem(hist_gem),
    .hist_bin(hist_bin),
    .tc_valid(tc_valid),
    .tc_tcont(tc_tcont),
    .tc_frag(tc_frag),
    .tc_delay_en(tc_delay_en),
    .tc_delay(tc_delay),
    .open_contexts(open_contexts),
    .open_pages(open_pages),
    .cnt_unknown(cnt_unknown),
    .cnt_fragments(cnt_fragments),
    .cnt_frames_done(cnt_frames_done),
    .cnt_drop_context(cnt_drop_context),
    .cnt_drop_page(cnt_drop_page),
    .cnt_drop_cap(cnt_drop_cap),
    .cnt_drop_trunc(cnt_drop_trunc),
    .cnt_drop_aged(cnt_drop_aged),
    .cnt_drop_discard(cnt_drop_discard),
    .cnt_drop_queue(cnt_drop_queue)
  );

  // Fragment buffer
  logic         fo_rd_req;
  logic [1:0]   fo_rd_bank;
  logic [7:0]   fo_rd_page;
  logic         fb_rd_gnt;
  logic         fb_rd_valid;
  logic [127:0] fb_rd_data;
  logic [7:0]   fo_link_page;
  logic [7:0]   fb_link_next;
  logic         fo_release;
  logic [7:0]   fo_release_page;

  frag_buffer u_frag_buffer (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .pk_merge(pk_merge),
    .pk_word(pk_word),
    .pk_bytes(pk_bytes),
    .pk_offset(pk_offset),
    .pk_commit(pk_commit),
    .pk_start(pk_start),
    .pk_fetch(pk_fetch),
    .pk_fetch_bank(pk_fetch_bank),
    .pk_fetch_page(pk_fetch_page),
    .pk_write(pk_write),
    .pk_write_spill(pk_write_spill),
    .pk_write_bank(pk_write_bank),
    .pk_write_page(pk_write_page),
    .pk_alloc(pk_alloc),
    .pk_link(pk_link),
    .pk_link_page(pk_link_page),
    .free_avail(fb_free_avail),
    .free_page(fb_free_page),
    .row_merged(fb_row_merged),
    .rd_req(fo_rd_req),
    .rd_bank(fo_rd_bank),
    .rd_page(fo_rd_page),
    .rd_gnt(fb_rd_gnt),
    .rd_valid(fb_rd_valid),
    .rd_data(fb_rd_data),
    .link_page(fo_link_page),
    .link_next(fb_link_next),
    .release_valid(fo_release),
    .release_page(fo_release_page),
    .free_pages(free_pages)
  );

  // Frame output and sketch record
  logic cnt_frames_out;

  frame_output u_frame_output (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .cd_valid(cd_valid),
    .cd_drop(cd_drop),
    .cd_head(cd_head),
    .cd_bytes(cd_bytes),
    .cd_port_id(cd_port_id),
    .cd_tcont(cd_tcont),
    .cd_hash(cd_hash),
    .queue_free(fo_queue_free),
    .rd_req(fo_rd_req),
    .rd_bank(fo_rd_bank),
    .rd_page(fo_rd_page),
    .rd_gnt(fb_rd_gnt),
    .rd_valid(fb_rd_valid),
    .rd_data(fb_rd_data),
    .link_page(fo_link_page),
    .link_next(fb_link_next),
    .release_valid(fo_release),
    .release_page(fo_release_page),
    .po_valid(po_valid),
    .po_ready(po_ready),
    .po_data(po_data),
    .po_sop(po_sop),
    .po_eop(po_eop),
    .po_bytes(po_bytes),
    .po_port_id(po_port_id),
    .po_tcont(po_tcont),
    .sk_valid(sk_valid),
    .sk_index(sk_index),
    .sk_bytes(sk_bytes),
    .cnt_frames_out(cnt_frames_out)
  );

  // Delay histograms
  logic        hs_req;
  logic        hs_write;
  logic [11:0] hs_addr;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic        hs_init_done;

  gem_histogram u_gem_histogram (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .upd_valid(hist_valid),
    .upd_gem(hist_gem),
    .upd_bin(hist_bin),
    .reg_req(hs_req),
    .reg_write(hs_write),
    .reg_addr(hs_addr),
    .reg_wdata(hs_wdata),
    .reg_ack(hs_ack),
    .reg_rdata(hs_rdata),
    .init_done(hs_init_done)
  );

  // T-CONT statistics
  logic        ts_req;
  logic        ts_write;
  logic [6:0]  ts_addr;
  logic [31:0] ts_wdata;
  logic        ts_ack;
  logic [31:0] ts_rdata;
  logic        ts_init_done;

  tcont_stats u_tcont_stats (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .upd_valid(tc_valid),
    .upd_tcont(tc_tcont),
    .upd_frag(tc_frag),
    .upd_delay_en(tc_delay_en),
    .upd_delay(tc_delay),
    .reg_req(ts_req),
    .reg_write(ts_write),
    .reg_addr(ts_addr),
    .reg_wdata(ts_wdata),
    .reg_ack(ts_ack),
    .reg_rdata(ts_rdata),
    .init_done(ts_init_done)
  );

  // Registers
  port_regs u_port_regs (
    .clk(core_clk),
    .rst(core_rst),
    .rb_req(rb_req),
    .rb_write(rb_write),
    .rb_tag(rb_tag),
    .rb_addr(rb_addr),
    .rb_wdata(rb_wdata),
    .rb_rdata(rb_rdata),
    .rb_ack(rb_ack),
    .rb_ack_tag(rb_ack_tag),
    .age_limit(age_limit),
    .open_contexts(open_contexts),
    .open_pages(open_pages),
    .free_pages(free_pages),
    .gt_req(gt_req),
    .gt_write(gt_write),
    .gt_addr(gt_addr),
    .gt_wdata(gt_wdata),
    .gt_ack(gt_ack),
    .gt_rdata(gt_rdata),
    .gt_init_done(gt_init_done),
    .ts_req(ts_req),
    .ts_write(ts_write),
    .ts_addr(ts_addr),
    .ts_wdata(ts_wdata),
    .ts_ack(ts_ack),
    .ts_rdata(ts_rdata),
    .ts_init_done(ts_init_done),
    .hs_req(hs_req),
    .hs_write(hs_write),
    .hs_addr(hs_addr),
    .hs_wdata(hs_wdata),
    .hs_ack(hs_ack),
    .hs_rdata(hs_rdata),
    .hs_init_done(hs_init_done),
    .cnt_hec_clean(cnt_hec_clean),
    .cnt_hec_corr1(cnt_hec_corr1),
    .cnt_hec_corr2(cnt_hec_corr2),
    .cnt_hec_reject(cnt_hec_reject),
    .cnt_idle(cnt_idle),
    .cnt_lod(cnt_lod),
    .cnt_unknown(cnt_unknown),
    .cnt_fragments(cnt_fragments),
    .cnt_frames_done(cnt_frames_done),
    .cnt_drop_context(cnt_drop_context),
    .cnt_drop_page(cnt_drop_page),
    .cnt_drop_cap(cnt_drop_cap),
    .cnt_drop_trunc(cnt_drop_trunc),
    .cnt_drop_aged(cnt_drop_aged),
    .cnt_drop_discard(cnt_drop_discard),
    .cnt_drop_queue(cnt_drop_queue),
    .cnt_frames_out(cnt_frames_out)
  );

  // Scan outputs are stitched in the layout
  assign scan_out_core = '0;
  assign scan_out_rx = 1'b0;

endmodule
