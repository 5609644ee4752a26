// Quad top
module urt_quad
  import urt_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // PHY lanes, one group per port
  input  logic         rx_clk0,
  input  logic         rx_rst_n0,
  input  logic [31:0]  rx_data0,
  input  logic         rx_ctl0,
  input  logic         rx_clk1,
  input  logic         rx_rst_n1,
  input  logic [31:0]  rx_data1,
  input  logic         rx_ctl1,
  input  logic         rx_clk2,
  input  logic         rx_rst_n2,
  input  logic [31:0]  rx_data2,
  input  logic         rx_ctl2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n3,
  input  logic [31:0]  rx_data3,
  input  logic         rx_ctl3,

  // Frame stream
  output logic         fs_valid,
  input  logic         fs_ready,
  output logic [127:0] fs_data,
  output logic         fs_sop,
  output logic         fs_eop,
  output logic [3:0]   fs_bytes,
  output logic [1:0]   fs_port,
  output logic [15:0]  fs_port_id,
  output logic [5:0]   fs_tcont,

  // AXI4-Lite register port
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [19:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [19:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [17:0]  scan_in_core,
  output logic [17:0]  scan_out_core,
  input  logic [3:0]   scan_in_rx,
  output logic [3:0]   scan_out_rx,
  input  logic         scan_in_axi,
  output logic         scan_out_axi
);

  // Resets
  logic core_rst;
  logic core_release_n;
  logic axi_rst;

  // Give the partitions a release already timed to core_clk, so that the
  // spine's long reset wires are timed as a core path and not as a crossing
  urt_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst(core_rst),
    .release_n(core_release_n)
  );

  urt_reset_sync u_axi_reset (
    .clk(axi_clk),
    .rst_n(axi_rst_n),
    .scan_mode(scan_mode),
    .rst(axi_rst)
  );

  // Partition side of the spine
  logic [3:0]         po_valid;
  logic [3:0]         po_ready;
  logic [3:0][127:0]  po_data;
  logic [3:0]         po_sop;
  logic [3:0]         po_eop;
  logic [3:0][3:0]    po_bytes;
  logic [3:0][15:0]   po_port_id;
  logic [3:0][5:0]    po_tcont;
  logic [3:0]         sk_valid;
  logic [3:0][43:0]   sk_index;
  logic [3:0][15:0]   sk_bytes;
  logic [3:0]         rb_req;
  logic [3:0]         rb_write;
  logic [3:0]         rb_tag;
  logic [3:0][15:0]   rb_addr;
  logic [3:0][31:0]   rb_wdata;
  logic [3:0][31:0]   rb_rdata;
  logic [3:0]         rb_ack;
  logic [3:0]         rb_ack_tag;

  // Merge side of the spine
  logic [3:0]         mg_valid;
  logic [3:0]         mg_ready;
  logic [3:0][127:0]  mg_data;
  logic [3:0]         mg_sop;
  logic [3:0]         mg_eop;
  logic [3:0][3:0]    mg_bytes;
  logic [3:0][15:0]   mg_port_id;
  logic [3:0][5:0]    mg_tcont;
  logic [3:0]         sr_valid;
  logic [3:0][43:0]   sr_index;
  logic [3:0][15:0]   sr_bytes;
  logic [3:0]         br_req;
  logic [3:0]         br_write;
  logic [3:0]         br_tag;
  logic [3:0][15:0]   br_addr;
  logic [3:0][31:0]   br_wdata;
  logic [3:0][31:0]   br_rdata;
  logic [3:0]         br_ack;
  logic [3:0]         br_ack_tag;

  // Partitions
  urt_port u_port0 (
    .core_clk(core_clk),
    .core_rst_n(core_release_n),
    .rx_clk(rx_clk0),
    .rx_rst_n(rx_rst_n0),
    .rx_data(rx_data0),
    .rx_ctl(rx_ctl0),
    .po_valid(po_valid[0]),
    .po_ready(po_ready[0]),
    .po_data(po_data[0]),
    .po_sop(po_sop[0]),
    .po_eop(po_eop[0]),
    .po_bytes(po_bytes[0]),
    .po_port_id(po_port_id[0]),
    .po_tcont(po_tcont[0]),
    .sk_valid(sk_valid[0]),
    .sk_index(sk_index[0]),
    .sk_bytes(sk_bytes[0]),
    .rb_req(rb_req[0]),
    .rb_write(rb_write[0]),
    .rb_tag(rb_tag[0]),
    .rb_addr(rb_addr[0]),
    .rb_wdata(rb_wdata[0]),
    .rb_rdata(rb_rdata[0]),
    .rb_ack(rb_ack[0]),
    .rb_ack_tag(rb_ack_tag[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in_core(scan_in_core[3:0]),
    .scan_out_core(scan_out_core[3:0]),
    .scan_in_rx(scan_in_rx[0]),
    .scan_out_rx(scan_out_rx[0])
  );

  urt_port u_port1 (
    .core_clk(core_clk),
    .core_rst_n(core_release_n),
    .rx_clk(rx_clk1),
    .rx_rst_n(rx_rst_n1),
    .rx_data(rx_data1),
    .rx_ctl(rx_ctl1),
    .po_valid(po_valid[1]),
    .po_ready(po_ready[1]),
    .po_data(po_data[1]),
    .po_sop(po_sop[1]),
    .po_eop(po_eop[1]),
    .po_bytes(po_bytes[1]),
    .po_port_id(po_port_id[1]),
    .po_tcont(po_tcont[1]),
    .sk_valid(sk_valid[1]),
    .sk_index(sk_index[1]),
    .sk_bytes(sk_bytes[1]),
    .rb_req(rb_req[1]),
    .rb_write(rb_write[1]),
    .rb_tag(rb_tag[1]),
    .rb_addr(rb_addr[1]),
    .rb_wdata(rb_wdata[1]),
    .rb_rdata(rb_rdata[1]),
    .rb_ack(rb_ack[1]),
    .rb_ack_tag(rb_ack_tag[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in_core(scan_in_core[7:4]),
    .scan_out_core(scan_out_core[7:4]),
    .scan_in_rx(scan_in_rx[1]),
    .scan_out_rx(scan_out_rx[1])
  );

  urt_port u_port2 (
    .core_clk(core_clk),
    .core_rst_n(core_release_n),
    .rx_clk(rx_clk2),
    .rx_rst_n(rx_rst_n2),
    .rx_data(rx_data2),
    .rx_ctl(rx_ctl2),
    .po_valid(po_valid[2]),
    .po_ready(po_ready[2]),
    .po_data(po_data[2]),
    .po_sop(po_sop[2]),
    .po_eop(po_eop[2]),
    .po_bytes(po_bytes[2]),
    .po_port_id(po_port_id[2]),
    .po_tcont(po_tcont[2]),
    .sk_valid(sk_valid[2]),
    .sk_index(sk_index[2]),
    .sk_bytes(sk_bytes[2]),
    .rb_req(rb_req[2]),
    .rb_write(rb_write[2]),
    .rb_tag(rb_tag[2]),
    .rb_addr(rb_addr[2]),
    .rb_wdata(rb_wdata[2]),
    .rb_rdata(rb_rdata[2]),
    .rb_ack(rb_ack[2]),
    .rb_ack_tag(rb_ack_tag[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in_core(scan_in_core[11:8]),
    .scan_out_core(scan_out_core[11:8]),
    .scan_in_rx(scan_in_rx[2]),
    .scan_out_rx(scan_out_rx[2])
  );

  urt_port u_port3 (
    .core_clk(core_clk),
    .core_rst_n(core_release_n),
    .rx_clk(rx_clk3),
    .rx_rst_n(rx_rst_n3),
    .rx_data(rx_data3),
    .rx_ctl(rx_ctl3),
    .po_valid(po_valid[3]),
    .po_ready(po_ready[3]),
    .po_data(po_data[3]),
    .po_sop(po_sop[3]),
    .po_eop(po_eop[3]),
    .po_bytes(po_bytes[3]),
    .po_port_id(po_port_id[3]),
    .po_tcont(po_tcont[3]),
    .sk_valid(sk_valid[3]),
    .sk_index(sk_index[3]),
    .sk_bytes(sk_bytes[3]),
    .rb_req(rb_req[3]),
    .rb_write(rb_write[3]),
    .rb_tag(rb_tag[3]),
    .rb_addr(rb_addr[3]),
    .rb_wdata(rb_wdata[3]),
    .rb_rdata(rb_rdata[3]),
    .rb_ack(rb_ack[3]),
    .rb_ack_tag(rb_ack_tag[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in_core(scan_in_core[15:12]),
    .scan_out_core(scan_out_core[15:12]),
    .scan_in_rx(scan_in_rx[3]),
    .scan_out_rx(scan_out_rx[3])
  );

  // Spine stages; the east ports sit farther from the west leg
  for (genvar p = 0; p < 4; p++) begin : g_spine
    localparam int STAGES = (p == 3) ? 3 : ((p == 2) ? 2 : 1);

    spine_regs #(
      .STAGES(STAGES)
    ) u_spine (
      .clk(core_clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .up_valid(po_valid[p]),
      .up_ready(po_ready[p]),
      .up_data(po_data[p]),
      .up_sop(po_sop[p]),
      .up_eop(po_eop[p]),
      .up_bytes(po_bytes[p]),
      .up_port_id(po_port_id[p]),
      .up_tcont(po_tcont[p]),
      .dn_valid(mg_valid[p]),
      .dn_ready(mg_ready[p]),
      .dn_data(mg_data[p]),
      .dn_sop(mg_sop[p]),
      .dn_eop(mg_eop[p]),
      .dn_bytes(mg_bytes[p]),
      .dn_port_id(mg_port_id[p]),
      .dn_tcont(mg_tcont[p]),
      .sk_up_valid(sk_valid[p]),
      .sk_up_index(sk_index[p]),
      .sk_up_bytes(sk_bytes[p]),
      .sk_dn_valid(sr_valid[p]),
      .sk_dn_index(sr_index[p]),
      .sk_dn_bytes(sr_bytes[p]),
      .req_up_valid(br_req[p]),
      .req_up_write(br_write[p]),
      .req_up_tag(br_tag[p]),
      .req_up_addr(br_addr[p]),
      .req_up_wdata(br_wdata[p]),
      .req_dn_valid(rb_req[p]),
      .req_dn_write(rb_write[p]),
      .req_dn_tag(rb_tag[p]),
      .req_dn_addr(rb_addr[p]),
      .req_dn_wdata(rb_wdata[p]),
      .ack_up_valid(rb_ack[p]),
      .ack_up_tag(rb_ack_tag[p]),
      .ack_up_rdata(rb_rdata[p]),
      .ack_dn_valid(br_ack[p]),
      .ack_dn_tag(br_ack_tag[p]),
      .ack_dn_rdata(br_rdata[p])
    );
  end

  // Four-way merge
  logic [3:0] cnt_merge_frames;

  frame_merge u_frame_merge (
    .clk(core_clk),
    .rst(core_rst),
    .in_valid(mg_valid),
    .in_ready(mg_ready),
    .in_data(mg_data),
    .in_sop(mg_sop),
    .in_eop(mg_eop),
    .in_bytes(mg_bytes),
    .in_port_id(mg_port_id),
    .in_tcont(mg_tcont),
    .in_queued(sr_valid),
    .fs_valid(fs_valid),
    .fs_ready(fs_ready),
    .fs_data(fs_data),
    .fs_sop(fs_sop),
    .fs_eop(fs_eop),
    .fs_bytes(fs_bytes),
    .fs_port(fs_port),
    .fs_port_id(fs_port_id),
    .fs_tcont(fs_tcont),
    .cnt_frames(cnt_merge_frames)
  );

  // Count-min sketch
  logic        sr_req;
  logic        sr_write;
  logic [15:0] sr_addr;
  logic [31:0] sr_wdata;
  logic        sr_ack;
  logic [31:0] sr_rdata;
  logic        sketch_init_done;

  flow_sketch u_flow_sketch (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .rec_valid(sr_valid),
    .rec_index(sr_index),
    .rec_bytes(sr_bytes),
    .reg_req(sr_req),
    .reg_write(sr_write),
    .reg_addr(sr_addr),
    .reg_wdata(sr_wdata),
    .reg_ack(sr_ack),
    .reg_rdata(sr_rdata),
    .init_done(sketch_init_done)
  );

  // AXI4-Lite slave
  logic        ax_req;
  logic        ax_write;
  logic [19:0] ax_addr;
  logic [31:0] ax_wdata;
  logic        ax_full_strobe;
  logic        ax_done;
  logic [31:0] ax_rdata;
  logic        ax_error;
  logic        ax_core_in_reset;

  axi_slave u_axi_slave (
    .clk(axi_clk),
    .rst(axi_rst),
    .core_in_reset(ax_core_in_reset),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .req(ax_req),
    .req_write(ax_write),
    .req_addr(ax_addr),
    .req_wdata(ax_wdata),
    .req_full_strobe(ax_full_strobe),
    .done(ax_done),
    .done_rdata(ax_rdata),
    .done_error(ax_error)
  );

  // Register bridge
  reg_bridge u_reg_bridge (
    .axi_clk(axi_clk),
    .axi_rst(axi_rst),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .req(ax_req),
    .req_write(ax_write),
    .req_addr(ax_addr),
    .req_wdata(ax_wdata),
    .req_full_strobe(ax_full_strobe),
    .done(ax_done),
    .done_rdata(ax_rdata),
    .done_error(ax_error),
    .core_in_reset(ax_core_in_reset),
    .rb_req(br_req),
    .rb_write(br_write),
    .rb_tag(br_tag),
    .rb_addr(br_addr),
    .rb_wdata(br_wdata),
    .rb_rdata(br_rdata),
    .rb_ack(br_ack),
    .rb_ack_tag(br_ack_tag),
    .sr_req(sr_req),
    .sr_write(sr_write),
    .sr_addr(sr_addr),
    .sr_wdata(sr_wdata),
    .sr_ack(sr_ack),
    .sr_rdata(sr_rdata),
    .sketch_init_done(sketch_init_done),
    .merge_frames(cnt_merge_frames)
  );

  // Scan outputs of the top's own chains are stitched in the layout
  assign scan_out_core[17:16] = '0;
  assign scan_out_axi = 1'b0;

endmodule
