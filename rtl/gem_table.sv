// GEM table
module gem_table
  import urt_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Delineator events
  input  logic        dl_valid,
  input  logic [1:0]  dl_kind,
  input  logic [63:0] dl_data,
  input  logic [3:0]  dl_bytes,
  input  logic        dl_last,

  // Events with the lookup result
  output logic        gt_valid,
  output logic [1:0]  gt_kind,
  output logic [63:0] gt_data,
  output logic [3:0]  gt_bytes,
  output logic        gt_last,
  output logic        gt_known,
  output logic [5:0]  gt_tcont,

  // Register window
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        init_done
);

  // Clear every entry after reset
  logic [7:0] clear_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_addr <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hFF) begin
        init_done <= 1'b1;
      end
    end
  end

  // Register access, held until the SRAM is free
  logic        access_pending;
  logic        access_write;
  logic [7:0]  access_addr;
  logic        access_entry_valid;
  logic [5:0]  access_tcont;
  logic [15:0] access_port_id;
  logic        lookup;
  logic        access_issue;

  assign lookup = dl_valid && dl_kind == EV_HEADER;
  assign access_issue = access_pending && init_done && !lookup;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_pending <= 1'b0;
    end else if (reg_req) begin
      access_pending <= 1'b1;
    end else if (access_issue) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_entry_valid <= reg_wdata[31];
      access_tcont <= reg_wdata[21:16];
      access_port_id <= reg_wdata[15:0];
    end
  end

  // SRAM port: clear, then lookups ahead of register accesses
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [31:0] sram_entry;
  logic [63:0] sram_rdata;

  assign sram_enable = !init_done || lookup || access_issue;
  assign sram_write = !init_done || (access_issue && access_write);
  assign sram_entry = {access_entry_valid, 9'd0, access_tcont, access_port_id} & {32{init_done}};

  always_comb begin
    if (!init_done) begin
      sram_addr = clear_addr;
    end else if (lookup) begin
      sram_addr = dl_data[39:32];
    end else begin
      sram_addr = access_addr;
    end
  end

  urt_sram_256x64 u_sram (
    .clk(clk),
    .test_enable(scan_en),
    .enable(sram_enable),
    .write(sram_write),
    .addr(sram_addr),
    .wdata({32'd0, sram_entry}),
    .rdata(sram_rdata)
  );

  // Delay the events
  logic        read_valid;
  logic [1:0]  read_kind;
  logic [63:0] read_data;
  logic [3:0]  read_bytes;
  logic        read_last;
  logic        read_check;
  logic        read_access;
  logic        match_valid;
  logic [1:0]  match_kind;
  logic [63:0] match_data;
  logic [3:0]  match_bytes;
  logic        match_last;
  logic        match_check;
  logic        entry_valid;
  logic [5:0]  entry_tcont;
  logic [15:0] entry_port_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_access <= 1'b0;
      match_valid <= 1'b0;
      gt_valid <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      read_valid <= dl_valid;
      read_access <= access_issue;
      match_valid <= read_valid;
      gt_valid <= match_valid;
      reg_ack <= read_access;
    end
  end

  // Lookups during the clear report an unknown Port-ID
  always_ff @(posedge clk) begin
    read_kind <= dl_kind;
    read_data <= dl_data;
    read_bytes <= dl_bytes;
    read_last <= dl_last;
    read_check <= lookup && init_done;
    match_kind <= read_kind;
    match_data <= read_data;
    match_bytes <= read_bytes;
    match_last <= read_last;
    match_check <= read_check;
  end

  // Register the entry read
  always_ff @(posedge clk) begin
    entry_valid <= sram_rdata[31];
    entry_tcont <= sram_rdata[21:16];
    entry_port_id <= sram_rdata[15:0];
  end

  // Compare the full Port-ID
  always_ff @(posedge clk) begin
    gt_kind <= match_kind;
    gt_data <= match_data;
    gt_bytes <= match_bytes;
    gt_last <= match_last;
    gt_known <= match_check && entry_valid && entry_port_id == match_data[47:32];
    gt_tcont <= entry_tcont;
  end

  assign reg_rdata = {entry_valid, 9'd0, entry_tcont, entry_port_id};

endmodule
