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

  // Counter compares and saturating sums by 16-bit halves. Each is started in
  // one stage and finished in the next, to keep a stage to half a carry chain.
  typedef struct packed {
    logic high_less;
    logic high_more;
    logic low_less;
    logic low_more;
  } order_t;

  typedef struct packed {
    logic [16:0] low;
    logic [16:0] high_next;
  } split_sum_t;

  // Compare and add 16 bits by a tree of carries. Synthesis builds '<' and '+'
  // as ripple chains, which take most of a cycle at 16 bits and more than one
  // at 32.
  function automatic logic less_tree(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] lower;
    logic [15:0] equal;
    lower = ~a & b;
    equal = ~(a ^ b);
    for (int span = 1; span < 16; span = span * 2) begin
      for (int k = 0; k < 16; k++) begin
        if (k % (2 * span) == 2 * span - 1) begin
          lower[k] = lower[k] || (equal[k] && lower[k - span]);
          equal[k] = equal[k] && equal[k - span];
        end
      end
    end
    return lower[15];
  endfunction

  function automatic logic [16:0] add_tree(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] generate_carry;
    logic [15:0] propagate;
    logic [15:0] carry;
    logic [15:0] pass;
    generate_carry = a & b;
    propagate = a ^ b;
    carry = generate_carry;
    pass = propagate;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int k = 15; k >= span; k--) begin
        carry[k] = carry[k] || (pass[k] && carry[k - span]);
        pass[k] = pass[k] && pass[k - span];
      end
    end
    return {carry[15], propagate ^ {carry[14:0], 1'b0}};
  endfunction

  function automatic order_t split_order(input logic [31:0] a, input logic [31:0] b);
    order_t order;
    order.high_less = less_tree(a[31:16], b[31:16]);
    order.high_more = less_tree(b[31:16], a[31:16]);
    order.low_less = less_tree(a[15:0], b[15:0]);
    order.low_more = less_tree(b[15:0], a[15:0]);
    return order;
  endfunction

  function automatic logic less(input order_t order);
    return order.high_less || (!order.high_more && order.low_less);
  endfunction

  function automatic logic more(input order_t order);
    return order.high_more || (!order.high_less && order.low_more);
  endfunction

  function automatic split_sum_t split_add(input logic [31:0] value, input logic [15:0] bytes);
    split_sum_t sum;
    sum.low = add_tree(value[15:0], bytes);
    sum.high_next = add_tree(value[31:16], 16'd1);
    return sum;
  endfunction

  function automatic logic [31:0] join_sum(input split_sum_t sum, input logic [15:0] high);
    logic [31:0] total;
    if (!sum.low[16]) begin
      total = {high, sum.low[15:0]};
    end else if (sum.high_next[16]) begin
      total = '1;
    end else begin
      total = {sum.high_next[15:0], sum.low[15:0]};
    end
    return total;
  endfunction

  // Pairs of rows for the compares, in the order 01 02 03 12 13 23
  function automatic int pair_slot(input int r, input int q);
    return r * (5 - r) / 2 + q - 1;
  endfunction

  function automatic logic [3:0] same_rows(input index_t a, input index_t b);
    logic [3:0] match;
    for (int r = 0; r < 4; r++) begin
      match[r] = (a[r][10:2] == b[r][10:2]);
    end
    return match;
  endfunction

  function automatic logic clashes(input index_t a, input index_t b);
    logic clash;
    clash = 1'b0;
    for (int r = 0; r < 4; r++) begin
      clash = clash || ((a[r][10] == b[r][10]) && (a[r][9:2] != b[r][9:2]));
    end
    return clash;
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
  logic [1:0] wipe_next;
  logic       checks_armed;
  logic [7:0] clear_addr;
  logic       reg_slot;

  // Pipeline stages r0 (SRAM read) to r6 (SRAM write)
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
  logic [3:0]        r1_bypass;
  logic              r2_valid;
  logic              r2_read;
  logic              r2_copy;
  index_t            r2_index;
  logic [15:0]       r2_bytes;
  logic [1:0]        r2_row;
  logic [3:0]        r2_snoop;
  logic [3:0]        r2_written;
  logic [3:0][127:0] r2_data;
  logic              r3_valid;
  logic              r3_copy;
  index_t            r3_index;
  logic [15:0]       r3_bytes;
  logic [3:0]        r3_snoop;
  logic [3:0]        r3_written;
  logic [3:0]        r3_join;
  logic [3:0][127:0] r3_data;
  logic [3:0][31:0]  r3_count;
  logic              r4_valid;
  logic              r4_copy;
  index_t            r4_index;
  logic [3:0]        r4_snoop;
  logic [3:0][127:0] r4_data;
  logic [3:0][31:0]  r4_count;
  split_sum_t [3:0]  r4_sum;
  logic [31:0]       r4_fold;
  split_sum_t        r4_fold_sum;
  order_t [5:0]      r4_order;
  order_t [3:0]      r4_fold_order;
  logic [3:0]        r4_join;
  logic              r5_valid;
  logic              r5_copy;
  index_t            r5_index;
  logic [3:0]        r5_snoop;
  logic [3:0][127:0] r5_data;
  logic [3:0][31:0]  r5_count;
  logic [31:0]       r5_result;
  logic [3:0][31:0]  r5_new;
  logic              r6_valid;
  logic              r6_copy;
  index_t            r6_index;
  logic [3:0][127:0] r6_base;
  logic [3:0][31:0]  r6_new;
  logic [3:0][127:0] r6_data;
  logic [3:0][127:0] r7_data;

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
    record_t       next_record;
    record_t       head_record;
    logic          head_clk;
    logic          head_load;
    logic          head_full;
    logic    [2:0] read_pointer;
    logic    [2:0] write_pointer;
    logic    [2:0] stored;
    logic          any_stored;
    logic          full;
    logic          accept;
    logic          push;
    logic          pop;

    assign arrival.ticket = ticket_now;
    assign arrival.bytes = rec_bytes[p];
    assign arrival.index = rec_index[p] ^ PORT_TERM;

    assign any_stored = (stored != 3'd0);
    assign full = head_full && (stored == 3'd7);
    assign accept = rec_valid[p] && !full;
    assign drop[p] = rec_valid[p] && full;

    // Decide each step with and without a grant, and let the grant choose. A
    // granted head is refilled from the places when any are stored and from
    // the arrival otherwise, and the head is never empty while places are stored.
    assign pop = grant[p] && any_stored;
    assign push = grant[p] ? (accept && any_stored) : (accept && head_full);
    assign head_load = grant[p] ? (any_stored || accept) : (accept && !head_full);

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
    logic [2:0] read_next;
    logic [2:0] write_next;
    logic [2:0] stored_granted;
    logic [2:0] stored_held;

    assign read_next = (read_pointer == 3'd6) ? 3'd0 : read_pointer + 3'd1;
    assign write_next = (write_pointer == 3'd6) ? 3'd0 : write_pointer + 3'd1;
    assign stored_granted = any_stored ? (stored - 3'(!accept)) : 3'd0;
    assign stored_held = stored + 3'(accept && head_full);

    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer <= '0;
        write_pointer <= '0;
        stored <= '0;
      end else begin
        if (pop) begin
          read_pointer <= read_next;
        end
        if (push) begin
          write_pointer <= write_next;
        end
        stored <= grant[p] ? stored_granted : stored_held;
      end
    end

    // Refill the head through its own clock gate
    assign next_record = any_stored ? place[read_pointer] : arrival;

    always_ff @(posedge clk) begin
      if (rst) begin
        head_full <= 1'b0;
      end else begin
        head_full <= grant[p] ? (any_stored || accept) : (head_full || accept);
      end
    end

    urt_icg u_head_icg (
      .clk(clk),
      .enable(head_load),
      .test_enable(scan_en),
      .gclk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_record <= next_record;
    end

    assign head[p] = head_record;
    assign head_valid[p] = head_full;
  end

  // Issue the oldest head that can read in the next cycle. The update in r5
  // writes in that cycle, and a head that reads the very row being written
  // takes that row from r7 instead of the SRAM. The result of the update
  // issued one cycle earlier is ready too late to be folded in.
  logic       issue_enable;
  logic [3:0] candidate;

  assign issue_enable = init_done && !reg_slot;

  for (genvar p = 0; p < 4; p++) begin : g_candidate
    logic busy;
    logic depends;

    // Wait while r5 writes another row of an SRAM that the head reads
    assign busy = r5_valid && (r5_copy == active) && clashes(head[p].index, r5_index);

    // Wait a cycle after an update that shares a counter with the head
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

  // Read the SRAMs in r0 and mark the rows written in this cycle and the next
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
    r1_snoop <= (r0_valid && r5_valid && (r0_copy == r5_copy)) ? same_rows(r0_index, r5_index) : 4'd0;
    r1_bypass <= (r0_valid && r6_valid && (r0_copy == r6_copy)) ? same_rows(r0_index, r6_index) : 4'd0;
  end

  // Register the rows read, or a row written in this cycle or the one before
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
    r2_snoop <= (r1_valid && r5_valid && (r1_copy == r5_copy)) ? same_rows(r1_index, r5_index) : 4'd0;
    r2_written <= (r1_valid && r5_valid && (r1_copy == r5_copy)) ? same_counters(r1_index, r5_index) : 4'd0;
    for (int r = 0; r < 4; r++) begin
      logic [127:0] row_read;
      row_read = sram_rdata[r1_copy][r][r1_index[r][10]];
      if (r1_snoop[r]) begin
        r2_data[r] <= r6_data[r];
      end else if (r1_bypass[r]) begin
        r2_data[r] <= r7_data[r];
      end else begin
        r2_data[r] <= row_read;
      end
    end
  end

  // Take each counter from its row in r2. The update four cycles older is in
  // r6 and has not written yet, so its new counters replace the ones shared.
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
    r3_bytes <= r2_bytes;
    r3_snoop <= (r2_valid && r5_valid && (r2_copy == r5_copy)) ? same_rows(r2_index, r5_index) : 4'd0;
    r3_written <= (r2_valid && r5_valid && (r2_copy == r5_copy)) ? same_counters(r2_index, r5_index) : 4'd0;
    r3_join <= (r2_valid && r4_valid && (r2_copy == r4_copy)) ? same_counters(r2_index, r4_index) : 4'd0;
    for (int r = 0; r < 4; r++) begin
      r3_data[r] <= r2_snoop[r] ? r6_data[r] : r2_data[r];
      r3_count[r] <= r2_written[r] ? r6_new[r] : r2_data[r][32*r2_index[r][1:0] +: 32];
    end
  end

  // Compare and add in r3. The update three cycles older is now in r6, so its
  // new counters replace the shared ones first. The update two cycles older is
  // in r5 with its result, which is compared here and folded in at r4 on the
  // counters that the two share.
  logic [3:0][31:0] count;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      count[r] = r3_written[r] ? r6_new[r] : r3_count[r];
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
    r4_snoop <= (r3_valid && r5_valid && (r3_copy == r5_copy)) ? same_rows(r3_index, r5_index) : 4'd0;
    r4_join <= r3_join;
    r4_fold <= r5_result;
    r4_fold_sum <= split_add(r5_result, r3_bytes);
    for (int r = 0; r < 4; r++) begin
      r4_data[r] <= r3_snoop[r] ? r6_data[r] : r3_data[r];
      r4_count[r] <= count[r];
      r4_sum[r] <= split_add(count[r], r3_bytes);
      r4_fold_order[r] <= split_order(r5_result, count[r]);
      for (int q = r + 1; q < 4; q++) begin
        r4_order[pair_slot(r, q)] <= split_order(count[r], count[q]);
      end
    end
  end

  // Finish the compares and sums in r4
  logic [3:0][3:0]  first;
  logic [3:0]       above;
  logic [3:0]       below;
  logic [3:0][31:0] sum;
  logic [31:0]      fold_sum;

  always_comb begin
    first = '0;
    for (int r = 0; r < 4; r++) begin
      above[r] = more(r4_fold_order[r]);
      below[r] = less(r4_fold_order[r]);
      sum[r] = join_sum(r4_sum[r], r4_count[r][31:16]);
      for (int q = r + 1; q < 4; q++) begin
        first[r][q] = !more(r4_order[pair_slot(r, q)]);
        first[q][r] = !first[r][q];
      end
    end
    fold_sum = join_sum(r4_fold_sum, r4_fold[31:16]);
  end

  // Mark the least counter among the shared rows and among the others
  logic [3:0] free_min;
  logic [3:0] join_min;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      free_min[r] = !r4_join[r];
      join_min[r] = r4_join[r];
      for (int q = 0; q < 4; q++) begin
        if (q != r) begin
          free_min[r] = free_min[r] && (r4_join[q] || first[r][q]);
          join_min[r] = join_min[r] && (!r4_join[q] || first[r][q]);
        end
      end
    end
  end

  // Choose the minimum plus bytes. With J the rows that share a counter with
  // the folded update, N the others and f its result, the minimum is
  // min(min N, max(min J, f)), and each term plus bytes is already summed.
  logic        any_join;
  logic        any_free;
  logic        fold_above_join;
  logic        fold_below_free;
  logic        join_below_free;
  logic        pick_fold;
  logic        pick_join;
  logic [3:0]  pick_row;
  logic [31:0] result;

  always_comb begin
    join_below_free = 1'b0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        if (a != b) begin
          join_below_free = join_below_free || (join_min[a] && free_min[b] && first[a][b]);
        end
      end
    end
  end

  assign any_join = (r4_join != 4'd0);
  assign any_free = (r4_join != 4'hF);
  assign fold_above_join = ((join_min & above) != 4'd0);
  assign fold_below_free = ((free_min & below) != 4'd0);
  assign pick_fold = any_join && fold_above_join && (!any_free || fold_below_free);
  assign pick_join = any_join && !fold_above_join && (!any_free || join_below_free);

  always_comb begin
    result = pick_fold ? fold_sum : 32'd0;
    for (int r = 0; r < 4; r++) begin
      pick_row[r] = pick_join ? join_min[r] : (!pick_fold && free_min[r]);
      if (pick_row[r]) begin
        result = result | sum[r];
      end
    end
  end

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
    r5_snoop <= (r4_valid && r5_valid && (r4_copy == r5_copy)) ? same_rows(r4_index, r5_index) : 4'd0;
    r5_result <= result;
    for (int r = 0; r < 4; r++) begin
      r5_data[r] <= r4_snoop[r] ? r6_data[r] : r4_data[r];
      r5_count[r] <= (r4_join[r] && above[r]) ? r4_fold : r4_count[r];
    end
  end

  // Raise each counter to the result in r5
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      r5_new[r] = less(split_order(r5_count[r], r5_result)) ? r5_result : r5_count[r];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r6_valid <= 1'b0;
    end else begin
      r6_valid <= r5_valid;
    end
  end

  always_ff @(posedge clk) begin
    r6_copy <= r5_copy;
    r6_index <= r5_index;
    r6_new <= r5_new;
    for (int r = 0; r < 4; r++) begin
      r6_base[r] <= r5_snoop[r] ? r6_data[r] : r5_data[r];
    end
  end

  // Put the new counters into their rows in r6 and write them
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      r6_data[r] = r6_base[r];
      for (int lane = 0; lane < 4; lane++) begin
        if (r6_index[r][1:0] == 2'(lane)) begin
          r6_data[r][32*lane +: 32] = r6_new[r];
        end
      end
    end
  end

  // Hold the rows written for one cycle, for a read of the same row in r0
  always_ff @(posedge clk) begin
    r7_data <= r6_data;
  end

  // SRAMs by copy, row and half (index bit 10)
  for (genvar c = 0; c < 2; c++) begin : g_copy
    for (genvar r = 0; r < 4; r++) begin : g_row

      // Register the clear select again for each row of a copy
      // The select gates 128 data pins of both halves, and one register for
      // each row reaches them from beside their SRAMs, where a single select
      // had to cross the whole SRAM row to 1,024 gates.
      logic wipe;

      always_ff @(posedge clk) begin
        if (rst) begin
          wipe <= 1'b1;
        end else begin
          wipe <= wipe_next[c];
        end
      end

      assert property (@(posedge clk) disable iff (rst || !checks_armed) wipe == clearing[c])
        else $error("flow_sketch: clear select of copy %0d row %0d differs", c, r);

      for (genvar h = 0; h < 2; h++) begin : g_half
        logic       write_update;
        logic       read_access;
        logic [7:0] addr;

        assign write_update = r6_valid && (r6_copy == 1'(c)) && (r6_index[r][10] == 1'(h));
        assign read_access = (r0_valid || (r0_read && (r0_row == 2'(r)))) && (r0_copy == 1'(c)) && (r0_index[r][10] == 1'(h));
        assign addr = write_update ? r6_index[r][9:2] : (read_access ? r0_index[r][9:2] : clear_addr);

        urt_sram_256x128 u_sram (
          .clk(clk),
          .test_enable(scan_en),
          .enable(write_update || read_access || clearing[c]),
          .write(write_update || clearing[c]),
          .addr(addr),
          .wdata(wipe ? 128'd0 : r6_data[r]),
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
                       (r5_valid && (r5_copy != active)) ||
                       (r6_valid && (r6_copy != active));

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

  // Clear select of the next cycle
  // No swap can come while the frozen copy is released or clearing, so the
  // copy to clear next is the one that is not active now.
  logic clearing_ahead;
  logic init_ahead;

  assign init_ahead = !init_done_q && (clear_addr != 8'hFF);
  assign clearing_ahead = ((frozen_state == FROZEN_RELEASED) && !frozen_busy) ||
                          ((frozen_state == FROZEN_CLEARING) && (clear_addr != 8'hFF));
  assign wipe_next[0] = init_ahead || (clearing_ahead && active);
  assign wipe_next[1] = init_ahead || (clearing_ahead && !active);

  // Arm the checks at the first reset
  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Epochs and swaps
  logic [31:0] epoch_len;
  logic [31:0] epoch_ahead;
  order_t      epoch_order;
  logic        epoch_order_valid;
  logic        length_write;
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
  assign length_write = write_now && (request_word == 3'd2);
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

  // Count the cycles since the swap one ahead, so that the compare with the
  // length can take two cycles and still end the epoch on time. A compare
  // that straddles a clear or a new length is dropped.
  always_ff @(posedge clk) begin
    if (rst || !init_done_q || swap) begin
      epoch_ahead <= 32'd1;
    end else if (epoch_ahead != '1) begin
      epoch_ahead <= epoch_ahead + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_order_valid <= 1'b0;
    end else begin
      epoch_order_valid <= init_done_q && !swap && !length_write;
    end
  end

  always_ff @(posedge clk) begin
    epoch_order <= split_order(epoch_ahead, epoch_len);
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
      epoch_due <= init_done_q && !swap && (epoch_len != '0) && epoch_order_valid && !less(epoch_order);
      swap_pending <= !swap && (swap_pending || end_event);
      if (length_write) begin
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
