// Per-T-CONT statistics
module tcont_stats (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Updates from reassembly
  input  logic        upd_valid,
  input  logic [5:0]  upd_tcont,
  input  logic        upd_frag,
  input  logic        upd_delay_en,
  input  logic [31:0] upd_delay,

  // Register window
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [6:0]  reg_addr,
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
  logic [5:0] clear_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_addr <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      clear_addr <= clear_addr + 6'd1;
      if (clear_addr == 6'h3F) begin
        init_done <= 1'b1;
      end
    end
  end

  // Operation queue, updates ahead of a register access of the same cycle
  logic [QUEUE_DEPTH-1:0]       queue_access;
  logic [QUEUE_DEPTH-1:0]       queue_writes;
  logic [QUEUE_DEPTH-1:0]       queue_field;
  logic [QUEUE_DEPTH-1:0]       queue_frag;
  logic [QUEUE_DEPTH-1:0]       queue_delay_en;
  logic [QUEUE_DEPTH-1:0][5:0]  queue_tcont;
  logic [QUEUE_DEPTH-1:0][31:0] queue_value;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        push_update;
  logic        push_access;
  logic [1:0]  access_slot;
  logic        issue;

  // Keep the last slot for the one register access that can be outstanding
  assign push_update = upd_valid && queue_count < 3'(QUEUE_DEPTH - 1);
  assign push_access = reg_req;
  assign access_slot = push_update ? queue_tail + 2'd1 : queue_tail;
  assign issue = queue_count != 0 && init_done;

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push_access && access_slot == 2'(i)) begin
        queue_access[i] <= 1'b1;
        queue_writes[i] <= reg_write;
        queue_field[i] <= reg_addr[0];
        queue_frag[i] <= 1'b0;
        queue_delay_en[i] <= 1'b0;
        queue_tcont[i] <= reg_addr[6:1];
        queue_value[i] <= reg_wdata;
      end else if (push_update && queue_tail == 2'(i)) begin
        queue_access[i] <= 1'b0;
        queue_writes[i] <= 1'b1;
        queue_field[i] <= 1'b0;
        queue_frag[i] <= upd_frag;
        queue_delay_en[i] <= upd_delay_en;
        queue_tcont[i] <= upd_tcont;
        queue_value[i] <= upd_delay;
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

  // Pipeline stages: issue (read), data, forward, compute, write, two held
  logic        data_valid;
  logic        data_access;
  logic        data_writes;
  logic        data_field;
  logic        data_frag;
  logic        data_delay_en;
  logic [5:0]  data_tcont;
  logic [31:0] data_value;
  logic        forward_valid;
  logic        forward_access;
  logic        forward_writes;
  logic        forward_field;
  logic        forward_frag;
  logic        forward_delay_en;
  logic [5:0]  forward_tcont;
  logic [31:0] forward_value;
  logic [63:0] read_row;
  logic        compute_valid;
  logic        compute_access;
  logic        compute_writes;
  logic        compute_field;
  logic        compute_frag;
  logic        compute_delay_en;
  logic [5:0]  compute_tcont;
  logic [31:0] compute_value;
  logic        compute_late;
  logic [63:0] compute_row;
  logic        write_valid;
  logic [5:0]  write_tcont;
  logic [63:0] write_row;
  logic        held_valid;
  logic [5:0]  held_tcont;
  logic [63:0] held_row;
  logic        older_valid;
  logic [5:0]  older_tcont;
  logic [63:0] older_row;

  // Register file, read on issue and written from the write stage
  logic [63:0] rf_rdata;

  urt_rf_64x64 u_rf (
    .clk(clk),
    .test_enable(scan_en),
    .read(issue),
    .raddr(queue_tcont[queue_head]),
    .rdata(rf_rdata),
    .write(!init_done || write_valid),
    .waddr(init_done ? write_tcont : clear_addr),
    .wdata(write_row & {64{init_done}})
  );

  // Forward the whole row of the youngest older write to the same row
  logic hit_write;
  logic hit_held;
  logic hit_older;
  logic hit_compute;

  assign hit_write = write_valid && write_tcont == forward_tcont;
  assign hit_held = held_valid && held_tcont == forward_tcont;
  assign hit_older = older_valid && older_tcont == forward_tcont;
  assign hit_compute = compute_valid && compute_writes && compute_tcont == forward_tcont;

  // Compute both fields
  logic [63:0] row_in;
  logic [31:0] frag_count;
  logic [31:0] max_delay;
  logic [31:0] frag_next;
  logic [31:0] delay_next;

  assign row_in = compute_late ? write_row : compute_row;
  assign frag_count = row_in[31:0];
  assign max_delay = row_in[63:32];

  always_comb begin
    frag_next = frag_count;
    delay_next = max_delay;
    if (compute_access) begin
      if (compute_field) begin
        delay_next = compute_value;
      end else begin
        frag_next = compute_value;
      end
    end else begin
      if (compute_frag) begin
        frag_next = saturating_increment(frag_count);
      end
      if (compute_delay_en && compute_value > max_delay) begin
        delay_next = compute_value;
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
      older_valid <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      data_valid <= issue;
      forward_valid <= data_valid;
      compute_valid <= forward_valid;
      write_valid <= compute_valid && compute_writes;
      held_valid <= write_valid;
      older_valid <= held_valid;
      reg_ack <= compute_valid && compute_access;
    end
  end

  always_ff @(posedge clk) begin
    data_access <= queue_access[queue_head];
    data_writes <= queue_writes[queue_head];
    data_field <= queue_field[queue_head];
    data_frag <= queue_frag[queue_head];
    data_delay_en <= queue_delay_en[queue_head];
    data_tcont <= queue_tcont[queue_head];
    data_value <= queue_value[queue_head];
    read_row <= rf_rdata;
    forward_access <= data_access;
    forward_writes <= data_writes;
    forward_field <= data_field;
    forward_frag <= data_frag;
    forward_delay_en <= data_delay_en;
    forward_tcont <= data_tcont;
    forward_value <= data_value;
    compute_access <= forward_access;
    compute_writes <= forward_writes;
    compute_field <= forward_field;
    compute_frag <= forward_frag;
    compute_delay_en <= forward_delay_en;
    compute_tcont <= forward_tcont;
    compute_value <= forward_value;
    compute_late <= hit_compute;
    write_tcont <= compute_tcont;
    write_row <= {delay_next, frag_next};
    held_tcont <= write_tcont;
    held_row <= write_row;
    older_tcont <= held_tcont;
    older_row <= held_row;
    reg_rdata <= compute_field ? max_delay : frag_count;
  end

  // The register file returns the old row when a write meets the read, so the
  // write stage and both held stages can hold a newer row than the read
  always_ff @(posedge clk) begin
    if (hit_write) begin
      compute_row <= write_row;
    end else if (hit_held) begin
      compute_row <= held_row;
    end else if (hit_older) begin
      compute_row <= older_row;
    end else begin
      compute_row <= read_row;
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

  // Check that no update is refused
  assert property (@(posedge clk) disable iff (rst || !checks_armed) upd_valid |-> push_update)
    else $error("tcont_stats: update refused with the queue full");

endmodule
