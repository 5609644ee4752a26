// Per-GEM delay histograms
module gem_histogram (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Updates from reassembly
  input  logic        upd_valid,
  input  logic [7:0]  upd_gem,
  input  logic [3:0]  upd_bin,

  // Register window
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        init_done
);

  localparam int QUEUE_DEPTH = 4;

  function automatic logic [31:0] saturating_increment(input logic [31:0] value);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'd1;
    return sum[31:0] | {32{sum[32]}};
  endfunction

  // Clear every row after reset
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

  // Register access fields, held until the access completes
  logic        access_write;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (reg_req) begin
      access_write <= reg_write;
      access_wdata <= reg_wdata;
    end
  end

  // Operation queue, updates ahead of a register access of the same cycle
  logic [QUEUE_DEPTH-1:0]      queue_access;
  logic [QUEUE_DEPTH-1:0][7:0] queue_gem;
  logic [QUEUE_DEPTH-1:0][3:0] queue_bin;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_count;
  logic             push_update;
  logic             push_access;
  logic [1:0]       access_slot;
  logic             issue;
  logic             head_access;
  logic [7:0]       head_gem;
  logic [3:0]       head_bin;

  // Keep the last slot for the one register access that can be outstanding
  assign push_update = upd_valid && queue_count < 3'(QUEUE_DEPTH - 1);
  assign push_access = reg_req;
  assign access_slot = push_update ? queue_tail + 2'd1 : queue_tail;

  assign head_access = queue_access[queue_head];
  assign head_gem = queue_gem[queue_head];
  assign head_bin = queue_bin[queue_head];

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push_access && access_slot == 2'(i)) begin
        queue_access[i] <= 1'b1;
        queue_gem[i] <= reg_addr[11:4];
        queue_bin[i] <= reg_addr[3:0];
      end else if (push_update && queue_tail == 2'(i)) begin
        queue_access[i] <= 1'b0;
        queue_gem[i] <= upd_gem;
        queue_bin[i] <= upd_bin;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_tail <= queue_tail + 2'(push_update) + 2'(push_access);
      queue_head <= queue_head + 2'(issue);
      queue_count <= queue_count + 3'(push_update) + 3'(push_access) - 3'(issue);
    end
  end

  // Pipeline stages: issue (read), data, forward, compute, write, held
  logic         data_valid;
  logic         data_access;
  logic         data_writes;
  logic [1:0]   data_bank;
  logic [7:0]   data_addr;
  logic [1:0]   data_lane;
  logic         forward_valid;
  logic         forward_access;
  logic         forward_writes;
  logic [1:0]   forward_bank;
  logic [7:0]   forward_addr;
  logic [1:0]   forward_lane;
  logic [127:0] read_row;
  logic         compute_valid;
  logic         compute_access;
  logic         compute_writes;
  logic [1:0]   compute_bank;
  logic [7:0]   compute_addr;
  logic [1:0]   compute_lane;
  logic         compute_late;
  logic         compute_late_lane;
  logic [127:0] compute_row;
  logic [31:0]  compute_value;
  logic         write_valid;
  logic [1:0]   write_bank;
  logic [7:0]   write_addr;
  logic [1:0]   write_lane;
  logic [31:0]  write_value;
  logic [127:0] write_row;
  logic         held_valid;
  logic [1:0]   held_bank;
  logic [7:0]   held_addr;
  logic [127:0] held_row;

  // Hold the head while its bank is being written
  assign issue = queue_count != 0 && init_done && !(write_valid && write_bank == head_bin[3:2]);

  // Share the banks between reads and writes
  logic [3:0][127:0] bank_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic [7:0] bank_addr;

    assign bank_write = write_valid && write_bank == 2'(b);
    assign bank_read = issue && head_bin[3:2] == 2'(b);

    always_comb begin
      if (!init_done) begin
        bank_addr = clear_addr;
      end else if (bank_write) begin
        bank_addr = write_addr;
      end else begin
        bank_addr = head_gem;
      end
    end

    urt_sram_256x128 u_sram (
      .clk(clk),
      .test_enable(scan_en),
      .enable(!init_done || bank_write || bank_read),
      .write(!init_done || bank_write),
      .addr(bank_addr),
      .wdata(write_row & {128{init_done}}),
      .rdata(bank_rdata[b])
    );
  end

  // Forward the whole row of the youngest older write to the same row
  logic         hit_write;
  logic         hit_held;
  logic         hit_compute;
  logic [127:0] forward_row;

  assign hit_write = write_valid && write_bank == forward_bank && write_addr == forward_addr;
  assign hit_held = held_valid && held_bank == forward_bank && held_addr == forward_addr;
  assign hit_compute = compute_valid && compute_writes && compute_bank == forward_bank && compute_addr == forward_addr;

  always_comb begin
    if (hit_write) begin
      forward_row = write_row;
    end else if (hit_held) begin
      forward_row = held_row;
    end else begin
      forward_row = read_row;
    end
  end

  // The operation one ahead changes only its own lane of the forwarded row,
  // so take that lane from the write stage instead of the whole row. This
  // keeps the 128-bit select off the path through the increment.
  logic [31:0]  lane_value;
  logic [31:0]  lane_next;
  logic [127:0] row_next;

  assign lane_value = compute_late_lane ? write_value : compute_value;
  assign lane_next = compute_access ? access_wdata : saturating_increment(lane_value);

  // Select each lane by constant index. A lane index written into a part
  // select becomes a shift in the netlist that the simulator reads wrongly.
  always_comb begin
    row_next = compute_row;
    for (int lane = 0; lane < 4; lane++) begin
      if (compute_late && write_lane == 2'(lane)) begin
        row_next[32 * lane +: 32] = write_value;
      end
      if (compute_lane == 2'(lane)) begin
        row_next[32 * lane +: 32] = lane_next;
      end
    end
  end

  // Advance the stages
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      forward_valid <= 1'b0;
      compute_valid <= 1'b0;
      write_valid <= 1'b0;
      held_valid <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      data_valid <= issue;
      forward_valid <= data_valid;
      compute_valid <= forward_valid;
      write_valid <= compute_valid && compute_writes;
      held_valid <= write_valid;
      reg_ack <= compute_valid && compute_access;
    end
  end

  always_ff @(posedge clk) begin
    data_access <= head_access;
    data_writes <= !head_access || access_write;
    data_bank <= head_bin[3:2];
    data_addr <= head_gem;
    data_lane <= head_bin[1:0];
    read_row <= bank_rdata[data_bank];
    forward_access <= data_access;
    forward_writes <= data_writes;
    forward_bank <= data_bank;
    forward_addr <= data_addr;
    forward_lane <= data_lane;
    compute_access <= forward_access;
    compute_writes <= forward_writes;
    compute_bank <= forward_bank;
    compute_addr <= forward_addr;
    compute_lane <= forward_lane;
    compute_late <= hit_compute;
    compute_late_lane <= hit_compute && compute_lane == forward_lane;
    compute_row <= forward_row;
    compute_value <= forward_row[32 * forward_lane +: 32];
    write_bank <= compute_bank;
    write_addr <= compute_addr;
    write_lane <= compute_lane;
    write_value <= lane_next;
    write_row <= row_next;
    held_bank <= write_bank;
    held_addr <= write_addr;
    held_row <= write_row;
    reg_rdata <= lane_value;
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

  // Check that no update is refused
  assert property (@(posedge clk) disable iff (rst || !checks_armed) upd_valid |-> push_update)
    else $error("gem_histogram: update refused with the queue full");

endmodule
