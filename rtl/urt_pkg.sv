// Shared sizes and helpers
package urt_pkg;

  // Sizing
  localparam int CONTEXTS = 56;
  localparam int PAGES = 256;
  localparam int OPEN_PAGE_CAP = 192;
  localparam int OUT_QUEUE_DEPTH = 192;
  localparam int SKETCH_QUEUE_DEPTH = 8;

  // Event kinds from the delineator
  localparam logic [1:0] EV_HEADER = 2'd0;
  localparam logic [1:0] EV_DATA = 2'd1;
  localparam logic [1:0] EV_TRUNC = 2'd2;

  // Idle Port-ID
  localparam logic [15:0] IDLE_PORT_ID = 16'hFFFF;

  // Partition address map (byte addresses on rb_addr)
  localparam logic [15:0] RB_REGS_BASE = 16'h0000;
  localparam logic [15:0] RB_GEM_BASE = 16'h1000;
  localparam logic [15:0] RB_TCONT_BASE = 16'h2000;
  localparam logic [15:0] RB_HIST_BASE = 16'h4000;

  // Hardware clear after core reset
  localparam int INIT_ROWS = 256;

  // H3 matrix for the sketch key: 146 rows of 44 bits, from xorshift64
  localparam int H3_KEY_BITS = 146;

  function automatic logic [H3_KEY_BITS-1:0][43:0] h3_table();
    logic [63:0] state;
    logic [H3_KEY_BITS-1:0][43:0] table_rows;
    state = 64'h2545_F491_4F6C_DD1D;
    for (int k = 0; k < H3_KEY_BITS; k++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      table_rows[k] = state[43:0];
    end
    return table_rows;
  endfunction

  localparam logic [H3_KEY_BITS-1:0][43:0] H3_ROWS = h3_table();

  // Hash a 128-bit block of the first 16 bytes (bits 0 to 127 of the key)
  function automatic logic [43:0] h3_bytes(input logic [127:0] block);
    logic [43:0] acc;
    acc = '0;
    for (int k = 0; k < 128; k++) begin
      if (block[k]) begin
        acc = acc ^ H3_ROWS[k];
      end
    end
    return acc;
  endfunction

  // Hash a Port-ID (key bits 128 to 143)
  function automatic logic [43:0] h3_port_id(input logic [15:0] port_id);
    logic [43:0] acc;
    acc = '0;
    for (int k = 0; k < 16; k++) begin
      if (port_id[k]) begin
        acc = acc ^ H3_ROWS[128 + k];
      end
    end
    return acc;
  endfunction

  // Hash a port number (key bits 144 and 145)
  function automatic logic [43:0] h3_port(input logic [1:0] port);
    logic [43:0] acc;
    acc = '0;
    for (int k = 0; k < 2; k++) begin
      if (port[k]) begin
        acc = acc ^ H3_ROWS[144 + k];
      end
    end
    return acc;
  endfunction

endpackage
