// Count-min sketch
module flow_sketch
  import urt_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Records from the partitions
  input  logic [3:0]       rec_valid,
  input  logic [3:0][43:0] rec_index,
  input  logic [3:0][15:0] rec_bytes,

  // Register port. reg_addr[15] selects the frozen copy, with the row in
  // bits 14:13 and the counter in bits 12:2. Otherwise bits 4:2 select
  // SK_CONTROL (1), SK_EPOCH_LEN (2), SK_STATUS (3), SK_DROPS (4) or SK_EPOCHS (5).
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             init_done
);

  // Row index: bit 10 picks the SRAM, bits 9:2 the address and bits 1:0 the lane
  typedef logic [3:0][10:0] index_t;

  typedef struct packed {
    logic [7:0]  ticket;
    logic [15:0] bytes;
    index_t      index;
  } record_t;

  localparam logic [1:0] FROZEN_HELD = 2'd0;
  localparam logic [1:0] FROZEN_RELEASED = 2'd1;
  localparam logic [1:0] FROZEN_CLEARING = 2'd2;
  localparam logic [1:0] FROZEN_READY = 2'd3;

  function automatic logic [31:0] add_saturate(input logic [31:0] value, input logic [15:0] bytes);
    logic [32:0] total;
    total = {1'b0, value} + {17'd0, bytes};
    return total[32] ? '1 : total[31:0];
  endfunction

  function automatic logic [3:0] same_rows(input index_t a, input index_t b);
    logic [3:0] match;
    for (int r = 0; r < 4; r++) begin
      match[r] = (a[r][10:2] == b[r][10:2]);
    end
    return match;
  endfunction

  function automatic logic [3:0] same_counters(input index_t a, input index_t b);
    logic [3:0] match;
    for (int r = 0; r < 4; r++) begin
      match[r] = (a[r] == b[r]);
    end
    return match;
  endfunction

  // Copy control, defined further down
  logic       active;
  logic [1:0] frozen_state;
  logic [1:0] clearing;
  logic [7:0] clear_addr;
  logic       reg_slot;

  // Pipeline stages r0 (SRAM read) to r5 (SRAM write)
  logic              r0_valid;
  logic              r0_read;
  logic              r0_copy;
  index_t            r0_index;
  logic [15:0]       r0_bytes;
  logic [1:0]        r0_row;
  logic              r1_valid;
  logic              r1_read;
  logic              r1_copy;
  index_t            r1_index;
  logic [15:0]       r1_bytes;
  logic [1:0]        r1_row;
  logic [3:0]        r1_snoop;
  logic              r2_valid;
  logic              r2_read;
  logic              r2_copy;
  index_t            r2_index;
  logic [15:0]       r2_bytes;
  logic [1:0]        r2_row;
  logic [3:0]        r2_snoop;
  logic [3:0]        r2_same;
  logic [3:0]        r2_join;
  logic [3:0][127:0] r2_data;
  logic              r3_valid;
  logic              r3_copy;
  index_t            r3_index;
  logic [3:0]        r3_snoop;
  logic [3:0]        r3_join;
  logic [3:0][127:0] r3_data;
  logic [3:0][31:0]  r3_count;
  logic [3:0][31:0]  r3_sum;
  logic [31:0]       r3_fold;
  logic [31:0]       r3_fold_sum;
  logic [3:0][3:0]   r3_first;
  logic [3:0]        r3_above;
  logic [3:0]        r3_below;
  logic              r4_valid;
  logic              r4_copy;
  index_t            r4_index;
  logic [3:0]        r4_snoop;
  logic [3:0][127:0] r4_data;
  logic [3:0][31:0]  r4_count;
  logic [31:0]       r4_result;
  logic              r5_valid;
  logic              r5_copy;
  index_t            r5_index;
  logic [3:0][127:0] r5_base;
  logic [3:0][31:0]  r5_new;
  logic [3:0][127:0] r5_data;

  // Arrival order
  logic [7:0] ticket_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      ticket_now <= '0;
    end else begin
      ticket_now <= ticket_now + 8'd1;
    end
  end

  // Queues of eight records, a head register and seven places behind it
  record_t [3:0] head;
  logic    [3:0] head_valid;
  logic    [3:0] grant;
  logic    [3:0] drop;

  for (genvar p = 0; p < 4; p++) begin : g_queue
    localparam logic [43:0] PORT_TERM = h3_port(2'(p));

    record_t       arrival;
    record_t [6:0] place;
    record_t       head_record;
    logic          head_full;
    logic    [2:0] read_pointer;
    logic    [2:0] write_pointer;
    logic    [2:0] stored;
    logic          full;
    logic          accept;
    logic          to_head;
    logic          push;
    logic          pop;

    assign arrival.ticket = ticket_now;
    assign arrival.bytes = rec_bytes[p];
    assign arrival.index = rec_index[p] ^ PORT_TERM;

    assign full = head_full && (stored == 3'd7);
    assign accept = rec_valid[p] && !full;
    assign drop[p] = rec_valid[p] && full;
    assign to_head = accept && (!head_full || (grant[p] && (stored == 3'd0)));
    assign push = accept && !to_head;
    assign pop = grant[p] && (stored != 3'd0);

    // Store behind the head, one gated clock per place
    for (genvar k = 0; k < 7; k++) begin : g_place
      logic    place_clk;
      record_t stored_record;

      urt_icg u_icg (
        .clk(clk),
        .enable(push && (write_pointer == 3'(k))),
        .test_enable(scan_en),
        .gclk(place_clk)
      );

      always_ff @(posedge place_clk) begin
        stored_record <= arrival;
      end

      assign place[k] = stored_record;
    end

    // Advance the ring
    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer <= '0;
        write_pointer <= '0;
        stored <= '0;
      end else begin
        if (push) begin
          write_pointer <= (write_pointer == 3'd6) ? 3'd0 : write_pointer + 3'd1;
        end
        if (pop) begin
          read_pointer <= (read_pointer == 3'd6) ? 3'd0 : read_pointer + 3'd1;
        end
        stored <= stored + 3'(push) - 3'(pop);
      end
    end

    // Refill the head
    always_ff @(posedge clk) begin
      if (rst) begin
        head_full <= 1'b0;
      end else if (grant[p]) begin
        head_full <= (stored != 3'd0) || accept;
      end else if (accept) begin
        head_full <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        head_record <= place[read_pointer];
      end else if (to_head) begin
        head_record <= arrival;
      end
    end

    assign head[p] = head_record;
    assign head_valid[p] = head_full;
  end

  // Issue the oldest head whose SRAMs are not written in its read cycle. A head
  // that shares a counter with the update issued one cycle earlier waits a
  // cycle, because that result is ready too late to be folded in.
  logic       issue_enable;
  logic [3:0] candidate;

  assign issue_enable = init_done && !reg_slot;

  for (genvar p = 0; p < 4; p++) begin : g_candidate
    logic [3:0] head_half;
    logic [3:0] writer_half;
    logic       busy;
    logic       depends;

    for (genvar r = 0; r < 4; r++) begin : g_half
      assign head_half[r] = head[p].index[r][10];
      assign writer_half[r] = r4_index[r][10];
    end

    assign busy = r4_valid && (r4_copy == active) && ((head_half ~^ writer_half) != 4'd0);
    assign depends = r0_valid && (r0_copy == active) && (same_counters(head[p].index, r0_index) != 4'd0);
    assign candidate[p] = issue_enable && head_valid[p] && !busy && !depends;
  end

  // Compare arrival tickets. They wrap after 256 cycles, so heads more than 127
  // cycles apart may leave out of age order, which changes only the order of updates.
  logic [3:0][3:0] older;

  always_comb begin
    older = '0;
    for (int p = 0; p < 4; p++) begin
      for (int q = p + 1; q < 4; q++) begin
        logic [7:0] gap;
        gap = head[q].ticket - head[p].ticket;
        older[p][q] = !gap[7];
        older[q][p] = gap[7];
      end
    end
  end

  // Pick in two rounds so that exactly one head wins
  logic       low_any;
  logic       low_pick;
  logic       high_any;
  logic       high_pick;
  logic       take_low;
  logic [1:0] winner;

  assign low_any = candidate[0] || candidate[1];
  assign low_pick = !(candidate[0] && (!candidate[1] || older[0][1]));
  assign high_any = candidate[2] || candidate[3];
  assign high_pick = !(candidate[2] && (!candidate[3] || older[2][3]));
  assign take_low = low_any && (!high_any || older[{1'b0, low_pick}][{1'b1, high_pick}]);
  assign winner = take_low ? {1'b0, low_pick} : {1'b1, high_pick};
  assign grant = (low_any || high_any) ? (4'd1 << winner) : 4'd0;

  // Register request
  logic        request_waiting;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_window;
  logic        request_now;
  logic        frozen_busy;

  assign request_window = request_addr[15];
  assign request_now = request_waiting && init_done && !(request_window && !request_write);

  // Read the frozen copy in a cycle taken from the scheduler
  assign reg_slot = request_waiting && request_window && !request_write && init_done && !frozen_busy &&
                    ((frozen_state == FROZEN_HELD) || (frozen_state == FROZEN_READY));

  // Issue into r0
  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid <= 1'b0;
      r0_read <= 1'b0;
    end else begin
      r0_valid <= (grant != 4'd0);
      r0_read <= reg_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_slot) begin
      r0_copy <= !active;
      r0_index <= {4{request_addr[12:2]}};
      r0_row <= request_addr[14:13];
    end else begin
      r0_copy <= active;
      r0_index <= head[winner].index;
      r0_bytes <= head[winner].bytes;
    end
  end

  // Read the SRAMs in r0 and mark the rows that the next write changes
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r1_read <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
      r1_read <= r0_read;
    end
  end

  always_ff @(posedge clk) begin
    r1_copy <= r0_copy;
    r1_index <= r0_index;
    r1_bytes <= r0_bytes;
    r1_row <= r0_row;
    r1_snoop <= (r0_valid && r4_valid && (r0_copy == r4_copy)) ? same_rows(r0_index, r4_index) : 4'd0;
  end

  // Register the rows read, or the row written in the same cycle
  logic [1:0][3:0][1:0][127:0] sram_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
      r2_read <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
      r2_read <= r1_read;
    end
  end

  always_ff @(posedge clk) begin
    r2_copy <= r1_copy;
    r2_index <= r1_index;
    r2_bytes <= r1_bytes;
    r2_row <= r1_row;
    r2_snoop <= (r1_valid && r4_valid && (r1_copy == r4_copy)) ? same_rows(r1_index, r4_index) : 4'd0;
    r2_same <= (r1_valid && r4_valid && (r1_copy == r4_copy)) ? same_counters(r1_index, r4_index) : 4'd0;
    r2_join <= (r1_valid && r3_valid && (r1_copy == r3_copy)) ? same_counters(r1_index, r3_index) : 4'd0;
    for (int r = 0; r < 4; r++) begin
      logic [127:0] row_read;
      row_read = sram_rdata[r1_copy][r][r1_index[r][10]];
      r2_data[r] <= r1_snoop[r] ? r5_data[r] : row_read;
    end
  end

  // Compute sums and comparisons in r2. The update in r4 is two cycles older and
  // not yet written, so its result is folded in at r3 on the counters it shares.
  logic [3:0][31:0] count;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      count[r] = r2_same[r] ? r5_new[r] : r2_data[r][32*r2_index[r][1:0] +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    r3_copy <= r2_copy;
    r3_index <= r2_index;
    r3_snoop <= (r2_valid && r4_valid && (r2_copy == r4_copy)) ? same_rows(r2_index, r4_index) : 4'd0;
    r3_join <= r2_join;
    r3_fold <= r4_result;
    r3_fold_sum <= add_saturate(r4_result, r2_bytes);
    r3_first <= '0;
    for (int r = 0; r < 4; r++) begin
      r3_data[r] <= r2_snoop[r] ? r5_data[r] : r2_data[r];
      r3_count[r] <= count[r];
      r3_sum[r] <= add_saturate(count[r], r2_bytes);
      r3_above[r] <= (r4_result > count[r]);
      r3_below[r] <= (r4_result < count[r]);
      for (int q = r + 1; q < 4; q++) begin
        logic not_above;
        not_above = (count[r] <= count[q]);
        r3_first[r][q] <= not_above;
        r3_first[q][r] <= !not_above;
      end
    end
  end

  // Choose the minimum plus bytes in r3. With J the rows that share a counter
  // with the folded update and N the others, the result is
  // min(min N, max(min J, fold)) + bytes, taken from the sums of r2.
  logic [3:0] free_min;
  logic [3:0] join_min;
  logic       any_join;
  logic       any_free;
  logic       join_above_free;
  logic       fold_above_join;
  logic       fold_below_free;
  logic       pick_fold;
  logic       pick_join;
  logic [3:0] pick_row;
  logic [31:0] result;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      free_min[r] = !r3_join[r];
      join_min[r] = r3_join[r];
      for (int q = 0; q < 4; q++) begin
        if (q != r) begin
          free_min[r] = free_min[r] && (r3_join[q] || r3_first[r][q]);
          join_min[r] = join_min[r] && (!r3_join[q] || r3_first[r][q]);
        end
      end
    end
  end

  always_comb begin
    join_above_free = 1'b0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        if (a != b) begin
          join_above_free = join_above_free || (free_min[a] && join_min[b] && r3_first[a][b]);
        end
      end
    end
  end

  assign any_join = (r3_join != 4'd0);
  assign any_free = (r3_join != 4'hF);
  assign fold_above_join = ((join_min & r3_above) != 4'd0);
  assign fold_below_free = ((free_min & r3_below) != 4'd0);
  assign pick_fold = any_join && fold_above_join && (!any_free || (!join_above_free && fold_below_free));
  assign pick_join = any_join && !fold_above_join && (!any_free || !join_above_free);

  always_comb begin
    result = pick_fold ? r3_fold_sum : 32'd0;
    for (int r = 0; r < 4; r++) begin
      pick_row[r] = pick_join ? join_min[r] : (!pick_fold && free_min[r]);
      if (pick_row[r]) begin
        result = result | r3_sum[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    r4_copy <= r3_copy;
    r4_index <= r3_index;
    r4_snoop <= (r3_valid && r4_valid && (r3_copy == r4_copy)) ? same_rows(r3_index, r4_index) : 4'd0;
    r4_result <= result;
    for (int r = 0; r < 4; r++) begin
      r4_data[r] <= r3_snoop[r] ? r5_data[r] : r3_data[r];
      r4_count[r] <= (r3_join[r] && r3_above[r]) ? r3_fold : r3_count[r];
    end
  end

  // Raise each counter to the result in r4
  always_ff @(posedge clk) begin
    if (rst) begin
      r5_valid <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
    end
  end

  always_ff @(posedge clk) begin
    r5_copy <= r4_copy;
    r5_index <= r4_index;
    for (int r = 0; r < 4; r++) begin
      r5_base[r] <= r4_snoop[r] ? r5_data[r] : r4_data[r];
      r5_new[r] <= (r4_count[r] >= r4_result) ? r4_count[r] : r4_result;
    end
  end

  // Put the new counters into their rows after r5, to keep the compare in r4 short
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      r5_data[r] = r5_base[r];
      r5_data[r][32*r5_index[r][1:0] +: 32] = r5_new[r];
    end
  end

  // SRAMs by copy, row and half (index bit 10)
  for (genvar c = 0; c < 2; c++) begin : g_copy
    for (genvar r = 0; r < 4; r++) begin : g_row
      for (genvar h = 0; h < 2; h++) begin : g_half
        logic       write_update;
        logic       read_access;
        logic [7:0] addr;

        assign write_update = r5_valid && (r5_copy == 1'(c)) && (r5_index[r][10] == 1'(h));
        assign read_access = (r0_valid || (r0_read && (r0_row == 2'(r)))) && (r0_copy == 1'(c)) && (r0_index[r][10] == 1'(h));
        assign addr = write_update ? r5_index[r][9:2] : (read_access ? r0_index[r][9:2] : clear_addr);

        urt_sram_256x128 u_sram (
          .clk(clk),
          .test_enable(scan_en),
          .enable(write_update || read_access || clearing[c]),
          .write(write_update || clearing[c]),
          .addr(addr),
          .wdata(clearing[c] ? 128'd0 : r5_data[r]),
          .rdata(sram_rdata[c][r][h])
        );
      end
    end
  end

  // Updates of the frozen copy still in flight after a swap
  assign frozen_busy = r0_read ||
                       (r0_valid && (r0_copy != active)) ||
                       (r1_valid && (r1_copy != active)) ||
                       (r2_valid && (r2_copy != active)) ||
                       (r3_valid && (r3_copy != active)) ||
                       (r4_valid && (r4_copy != active)) ||
                       (r5_valid && (r5_copy != active));

  // Decode register writes
  logic [2:0]  request_word;
  logic        write_now;
  logic        end_epoch_write;
  logic        release_write;

  assign request_word = request_addr[4:2];
  assign write_now = request_now && request_write && !request_window;
  assign end_epoch_write = write_now && (request_word == 3'd1) && request_wdata[0];
  assign release_write = write_now && (request_word == 3'd1) && request_wdata[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      request_waiting <= 1'b0;
    end else if (reg_req) begin
      request_waiting <= 1'b1;
    end else if (request_now || reg_slot) begin
      request_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // Hardware clear after reset, then copy A active and copy B ready
  logic init_done_q;

  assign init_done = init_done_q;
  assign clearing[0] = !init_done_q || ((frozen_state == FROZEN_CLEARING) && active);
  assign clearing[1] = !init_done_q || ((frozen_state == FROZEN_CLEARING) && !active);

  // Epochs and swaps
  logic [31:0] epoch_len;
  logic [31:0] epoch_count;
  logic        epoch_due;
  logic        end_event;
  logic        swap_pending;
  logic        swap;
  logic        overrun;
  logic        active_incomplete;
  logic        frozen_incomplete;
  logic [3:0]  drop_seen;
  logic [31:0] drops;
  logic [31:0] epochs;

  assign end_event = epoch_due || end_epoch_write;
  assign swap = init_done_q && swap_pending && (frozen_state == FROZEN_READY);

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done_q <= 1'b0;
      clear_addr <= '0;
      active <= 1'b0;
      frozen_state <= FROZEN_READY;
    end else begin
      if (!init_done_q || (frozen_state == FROZEN_CLEARING)) begin
        clear_addr <= clear_addr + 8'd1;
      end
      if (!init_done_q && (clear_addr == 8'hFF)) begin
        init_done_q <= 1'b1;
      end
      if (swap) begin
        active <= !active;
      end
      case (frozen_state)
        FROZEN_HELD: begin
          if (release_write) begin
            frozen_state <= FROZEN_RELEASED;
          end
        end
        FROZEN_RELEASED: begin
          if (!frozen_busy) begin
            frozen_state <= FROZEN_CLEARING;
          end
        end
        FROZEN_CLEARING: begin
          if (clear_addr == 8'hFF) begin
            frozen_state <= FROZEN_READY;
          end
        end
        default: begin
          if (swap) begin
            frozen_state <= FROZEN_HELD;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !init_done_q || swap) begin
      epoch_count <= '0;
    end else if (epoch_count != '1) begin
      epoch_count <= epoch_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_len <= '0;
      epoch_due <= 1'b0;
      swap_pending <= 1'b0;
      overrun <= 1'b0;
      active_incomplete <= 1'b0;
      frozen_incomplete <= 1'b0;
      drop_seen <= '0;
    end else begin
      drop_seen <= drop;
      epoch_due <= init_done_q && !swap && (epoch_len != '0) && (epoch_count >= epoch_len);
      swap_pending <= !swap && (swap_pending || end_event);
      if (write_now && (request_word == 3'd2)) begin
        epoch_len <= request_wdata;
      end
      if (end_event && (frozen_state != FROZEN_READY)) begin
        overrun <= 1'b1;
      end else if (write_now && (request_word == 3'd3) && request_wdata[4]) begin
        overrun <= 1'b0;
      end
      if (swap) begin
        frozen_incomplete <= active_incomplete || (drop_seen != '0);
        active_incomplete <= 1'b0;
      end else begin
        active_incomplete <= active_incomplete || (drop_seen != '0);
        if (release_write && (frozen_state == FROZEN_HELD)) begin
          frozen_incomplete <= 1'b0;
        end
      end
    end
  end

  // Counters
  logic [2:0]  drop_total;
  logic [32:0] drops_sum;

  assign drop_total = 3'(drop_seen[0]) + 3'(drop_seen[1]) + 3'(drop_seen[2]) + 3'(drop_seen[3]);
  assign drops_sum = {1'b0, drops} + {30'd0, drop_total};

  always_ff @(posedge clk) begin
    if (rst || (write_now && (request_word == 3'd4))) begin
      drops <= '0;
    end else begin
      drops <= drops_sum[32] ? '1 : drops_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (write_now && (request_word == 3'd5))) begin
      epochs <= '0;
    end else if (swap && (epochs != '1)) begin
      epochs <= epochs + 32'd1;
    end
  end

  // Answer the register port
  logic [31:0] status;
  logic [31:0] register_value;

  assign status = {26'd0,
                   frozen_incomplete,
                   overrun,
                   swap_pending,
                   (frozen_state == FROZEN_RELEASED) || (frozen_state == FROZEN_CLEARING),
                   (frozen_state == FROZEN_READY),
                   active};

  always_comb begin
    case (request_word)
      3'd2: register_value = epoch_len;
      3'd3: register_value = status;
      3'd4: register_value = drops;
      3'd5: register_value = epochs;
      default: register_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request_now || r2_read;
    end
  end

  always_ff @(posedge clk) begin
    if (request_now) begin
      reg_rdata <= register_value;
    end else if (r2_read) begin
      reg_rdata <= r2_data[r2_row][32*r2_index[0][1:0] +: 32];
    end
  end

endmodule
