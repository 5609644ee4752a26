// Free-page pool
module page_pool
  import urt_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // Take the offered page
  input  logic       alloc,

  // Return a page
  input  logic       release_valid,
  input  logic [7:0] release_page,

  // Offered page and count
  output logic       free_avail,
  output logic [7:0] free_page,
  output logic [8:0] free_pages
);

  localparam int GROUPS = PAGES / 16;

  // Find the lowest set bit
  function automatic logic [1:0] first_of_4(input logic [3:0] bits);
    logic [1:0] index;
    index = 2'd3;
    if (bits[2]) begin
      index = 2'd2;
    end
    if (bits[1]) begin
      index = 2'd1;
    end
    if (bits[0]) begin
      index = 2'd0;
    end
    return index;
  endfunction

  function automatic logic [3:0] first_of_16(input logic [15:0] bits);
    logic [3:0] nibble_any;
    logic [1:0] nibble_first [4];
    logic [1:0] upper;
    for (int n = 0; n < 4; n++) begin
      nibble_any[n] = |bits[4*n +: 4];
      nibble_first[n] = first_of_4(bits[4*n +: 4]);
    end
    upper = first_of_4(nibble_any);
    return {upper, nibble_first[upper]};
  endfunction

  // Keep a free bit for each page, gated in groups of 16
  logic [15:0]       free_map [GROUPS];
  logic [GROUPS-1:0] group_clk;
  logic [GROUPS-1:0] group_any;
  logic [3:0]        group_first [GROUPS];
  logic [3:0]        first_group;
  logic [7:0]        first_free;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    urt_icg u_icg (
      .clk(clk),
      .enable(rst || (alloc && (free_page[7:4] == g)) || (release_valid && (release_page[7:4] == g))),
      .test_enable(scan_en),
      .gclk(group_clk[g])
    );

    logic [15:0] free_bits;

    always_ff @(posedge group_clk[g]) begin
      for (int j = 0; j < 16; j++) begin
        if (rst) begin
          free_bits[j] <= 1'b1;
        end else if (release_valid && (release_page == 8'(16*g + j))) begin
          free_bits[j] <= 1'b1;
        end else if (alloc && (free_page == 8'(16*g + j))) begin
          free_bits[j] <= 1'b0;
        end
      end
    end

    assign free_map[g] = free_bits;

    assign group_any[g] = |free_map[g];
    assign group_first[g] = first_of_16(free_map[g]);
  end

  // Find the lowest free page
  assign first_group = first_of_16(group_any);
  assign first_free = {first_group, group_first[first_group]};

  // Offer it a cycle later
  // The offer is stale for one cycle after a page is taken, which is harmless
  // because takes are at least one word slot apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_avail <= 1'b0;
      free_page <= 8'd0;
      free_pages <= 9'(PAGES);
    end else begin
      free_avail <= |group_any;
      free_page <= first_free;
      free_pages <= free_pages + {8'd0, release_valid} - {8'd0, alloc};
    end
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

  // Check that a page is taken only while free and returned only while taken
  assert property (@(posedge clk) disable iff (rst || !checks_armed) alloc |-> (free_avail && free_map[free_page[7:4]][free_page[3:0]]))
    else $error("page_pool: took a page that is not free");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) release_valid |-> !free_map[release_page[7:4]][release_page[3:0]])
    else $error("page_pool: returned a page that is already free");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(alloc && release_valid && (release_page == free_page)))
    else $error("page_pool: page taken and returned in one cycle");

endmodule
