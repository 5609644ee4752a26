// Reassembly context file
module context_file
  import urt_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Events from the GEM table
  input  logic         gt_valid,
  input  logic [1:0]   gt_kind,
  input  logic [63:0]  gt_data,
  input  logic [3:0]   gt_bytes,
  input  logic         gt_last,
  input  logic         gt_known,
  input  logic [5:0]   gt_tcont,

  // Aging
  input  logic [31:0]  age_limit,

  // Packing and pages
  output logic         pk_merge,
  output logic [63:0]  pk_word,
  output logic [3:0]   pk_bytes,
  output logic [3:0]   pk_offset,
  output logic         pk_commit,
  output logic         pk_start,
  output logic         pk_fetch,
  output logic [1:0]   pk_fetch_bank,
  output logic [7:0]   pk_fetch_page,
  output logic         pk_write,
  output logic         pk_write_spill,
  output logic [1:0]   pk_write_bank,
  output logic [7:0]   pk_write_page,
  output logic         pk_alloc,
  output logic         pk_link,
  output logic [7:0]   pk_link_page,
  input  logic         fb_free_avail,
  input  logic [7:0]   fb_free_page,
  input  logic [127:0] fb_row_merged,

  // Completion descriptors
  output logic         cd_valid,
  output logic         cd_drop,
  output logic [7:0]   cd_head,
  output logic [15:0]  cd_bytes,
  output logic [15:0]  cd_port_id,
  output logic [5:0]   cd_tcont,
  output logic [43:0]  cd_hash,
  input  logic [7:0]   fo_queue_free,

  // Telemetry
  output logic         hist_valid,
  output logic [7:0]   hist_gem,
  output logic [3:0]   hist_bin,
  output logic         tc_valid,
  output logic [5:0]   tc_tcont,
  output logic         tc_frag,
  output logic         tc_delay_en,
  output logic [31:0]  tc_delay,

  // Status
  output logic [5:0]   open_contexts,
  output logic [8:0]   open_pages,

  // Counter pulses
  output logic         cnt_unknown,
  output logic         cnt_fragments,
  output logic         cnt_frames_done,
  output logic         cnt_drop_context,
  output logic         cnt_drop_page,
  output logic         cnt_drop_cap,
  output logic         cnt_drop_trunc,
  output logic         cnt_drop_aged,
  output logic         cnt_drop_discard,
  output logic         cnt_drop_queue
);

  localparam int READ_BITS = 8 + 32 + 8 + 8 + 14 + 44;
  localparam int DISCARD_GROUPS = 16;

  // Transpose the H3 rows, so that hash bit b is the parity of the key bits in column b
  function automatic logic [43:0][127:0] row_columns();
    logic [43:0][127:0] columns;
    for (int b = 0; b < 44; b++) begin
      for (int k = 0; k < 128; k++) begin
        columns[b][k] = H3_ROWS[k][b];
      end
    end
    return columns;
  endfunction

  function automatic logic [43:0][15:0] port_id_columns();
    logic [43:0][15:0] columns;
    for (int b = 0; b < 44; b++) begin
      for (int k = 0; k < 16; k++) begin
        columns[b][k] = H3_ROWS[128 + k][b];
      end
    end
    return columns;
  endfunction

  localparam logic [43:0][127:0] ROW_COLUMNS = row_columns();
  localparam logic [43:0][15:0] PORT_ID_COLUMNS = port_id_columns();

  // Find the highest set bit
  function automatic logic [1:0] last_of_4(input logic [3:0] bits);
    logic [1:0] index;
    index = 2'd0;
    if (bits[1]) begin
      index = 2'd1;
    end
    if (bits[2]) begin
      index = 2'd2;
    end
    if (bits[3]) begin
      index = 2'd3;
    end
    return index;
  endfunction

  function automatic logic [3:0] last_of_16(input logic [15:0] bits);
    logic [3:0] nibble_any;
    logic [1:0] nibble_last [4];
    logic [1:0] upper;
    for (int n = 0; n < 4; n++) begin
      nibble_any[n] = |bits[4*n +: 4];
      nibble_last[n] = last_of_4(bits[4*n +: 4]);
    end
    upper = last_of_4(nibble_any);
    return {upper, nibble_last[upper]};
  endfunction

  // Bin a frame delay
  function automatic logic [3:0] delay_bin(input logic [31:0] delay);
    logic [15:0] octaves;
    octaves[0] = 1'b0;
    octaves[14:1] = delay[23:10];
    octaves[15] = |delay[31:24];
    return last_of_16(octaves);
  endfunction

  // Count the pages that hold a byte count
  function automatic logic [8:0] pages_of(input logic [13:0] count);
    return {1'b0, count[13:6]} + {8'd0, |count[5:0]};
  endfunction

  // Count time
  logic [31:0] now;
  logic [31:0] now_previous;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
      now_previous <= '0;
    end else begin
      now <= now + 32'd1;
      now_previous <= now;
    end
  end

  // Capture the event
  logic        event_clk;
  logic [63:0] event_word;
  logic [3:0]  event_bytes;
  logic        event_last;
  logic        event_known;
  logic [5:0]  event_tcont;
  logic [15:0] event_port_id;
  logic        event_lf;

  urt_icg u_event_icg (
    .clk(clk),
    .enable(gt_valid),
    .test_enable(scan_en),
    .gclk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_word <= gt_data;
    event_bytes <= gt_bytes;
    event_last <= gt_last;
    event_known <= gt_known;
    event_tcont <= gt_tcont;
  end

  assign event_port_id = event_word[47:32];
  assign event_lf = event_word[13];

  // Hold the open frames
  logic [CONTEXTS-1:0]  entry_match;
  logic [CONTEXTS-1:0]  entry_valid;
  logic [15:0]          entry_port_id [CONTEXTS];
  logic [31:0]          entry_time [CONTEXTS];
  logic [7:0]           entry_head [CONTEXTS];
  logic [7:0]           entry_tail [CONTEXTS];
  logic [13:0]          entry_bytes [CONTEXTS];
  logic [43:0]          entry_hash [CONTEXTS];
  logic [CONTEXTS-1:0]  open_select;
  logic [CONTEXTS-1:0]  progress_select;
  logic                 open_valid_bus;
  logic [7:0]           progress_head_bus;
  logic [7:0]           progress_tail_bus;
  logic [13:0]          progress_bytes_bus;
  logic [43:0]          progress_hash_bus;

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_entry
    context_entry u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .match_port_id(gt_data[47:32]),
      .match(entry_match[i]),
      .open_write(open_select[i] || rst),
      .open_valid(open_valid_bus),
      .open_port_id(event_port_id),
      .open_time(now_previous),
      .progress_write(progress_select[i]),
      .progress_head(progress_head_bus),
      .progress_tail(progress_tail_bus),
      .progress_bytes(progress_bytes_bus),
      .progress_hash(progress_hash_bus),
      .valid(entry_valid[i]),
      .port_id(entry_port_id[i]),
      .first_time(entry_time[i]),
      .head(entry_head[i]),
      .tail(entry_tail[i]),
      .bytes(entry_bytes[i]),
      .hash(entry_hash[i])
    );
  end

  // Step each operation from read to commit
  logic header_issue;
  logic age_issue;
  logic read_header;
  logic read_data;
  logic read_trunc;
  logic read_age;
  logic commit_header;
  logic commit_data;
  logic commit_trunc;
  logic commit_age;

  assign header_issue = gt_valid && (gt_kind == EV_HEADER);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_header <= 1'b0;
      read_data <= 1'b0;
      read_trunc <= 1'b0;
      read_age <= 1'b0;
      commit_header <= 1'b0;
      commit_data <= 1'b0;
      commit_trunc <= 1'b0;
      commit_age <= 1'b0;
    end else begin
      read_header <= header_issue;
      read_data <= gt_valid && (gt_kind == EV_DATA);
      read_trunc <= gt_valid && (gt_kind == EV_TRUNC);
      read_age <= age_issue;
      commit_header <= read_header;
      commit_data <= read_data;
      commit_trunc <= read_trunc;
      commit_age <= read_age;
    end
  end

  // Register the Port-ID match
  // A header that ends the fragment in progress releases that fragment's entry
  // in its match cycle, so the entry is masked out of the match.
  logic [CONTEXTS-1:0] hit_pending;
  logic [CONTEXTS-1:0] cut_entry;
  logic                header_cuts;
  logic                age_commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_pending <= '0;
    end else if (header_issue) begin
      hit_pending <= entry_match & ~cut_entry;
    end else begin
      hit_pending <= '0;
    end
  end

  // Schedule aging in a slot with no event and no header read
  logic [CONTEXTS-1:0] age_select;
  logic [1:0]          age_wait;
  logic                age_enabled;

  assign age_enabled = (age_limit != 32'd0);
  assign age_issue = age_enabled && !gt_valid && !read_header && (age_wait == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      age_wait <= 2'd0;
    end else if (age_issue) begin
      age_wait <= 2'd2;
    end else if (age_wait != 2'd0) begin
      age_wait <= age_wait - 2'd1;
    end
  end

  // Move to the next entry when an age check commits
  always_ff @(posedge clk) begin
    if (rst) begin
      age_select <= {{(CONTEXTS-1){1'b0}}, 1'b1};
    end else if (age_commit) begin
      age_select <= {age_select[CONTEXTS-2:0], age_select[CONTEXTS-1]};
    end
  end

  // Take the registered match as the hit
  // Besides the masked one, an entry released in the match cycle can only be
  // an aged one, and its release marks the discard map, which the header reads
  // in this cycle and which overrides the hit.
  logic                hit_any;
  logic [CONTEXTS-1:0] read_select;

  assign hit_any = |hit_pending;

  // Show the aging entry on the read port whenever no header is being read
  assign read_select = read_header ? hit_pending : age_select;

  // Read the selected entry
  logic [READ_BITS-1:0] read_entry;
  logic [7:0]           read_port_low;
  logic [31:0]          read_time;
  logic [7:0]           read_head;
  logic [7:0]           read_tail;
  logic [13:0]          read_bytes;
  logic [43:0]          read_hash;

  always_comb begin
    read_entry = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      read_entry = read_entry | ({READ_BITS{read_select[i]}} & {entry_port_id[i][7:0], entry_time[i], entry_head[i],
        entry_tail[i], entry_bytes[i], entry_hash[i]});
    end
  end

  assign {read_port_low, read_time, read_head, read_tail, read_bytes, read_hash} = read_entry;

  // Find the lowest free entry
  logic [CONTEXTS-1:0] free_vector;
  logic [CONTEXTS-1:0] free_covered;
  logic [CONTEXTS-1:0] free_first;

  assign free_vector = ~entry_valid;

  always_comb begin
    free_covered = free_vector;
    for (int distance = 1; distance < CONTEXTS; distance = distance * 2) begin
      free_covered = free_covered | (free_covered << distance);
    end
  end

  assign free_first = free_vector & ~(free_covered << 1);

  // Hash the Port-ID
  logic [43:0] port_hash;

  always_comb begin
    for (int b = 0; b < 44; b++) begin
      port_hash[b] = ^(event_port_id & PORT_ID_COLUMNS[b]);
    end
  end

  // Read the discard map
  logic [15:0] discard_map [DISCARD_GROUPS];
  logic        discard_read;

  assign discard_read = discard_map[event_port_id[7:4]][event_port_id[3:0]];

  // Latch the read port every cycle
  logic                latched_valid;
  logic [31:0]         latched_time;
  logic [7:0]          latched_port_low;
  logic [7:0]          latched_head;
  logic [13:0]         latched_bytes;
  logic                header_hit;
  logic                header_discard;
  logic                header_free_any;
  logic [CONTEXTS-1:0] header_select;

  always_ff @(posedge clk) begin
    latched_valid <= |(age_select & entry_valid);
    latched_time <= read_time;
    latched_port_low <= read_port_low;
    latched_head <= read_head;
    latched_bytes <= read_bytes;
    header_hit <= hit_any;
    header_discard <= discard_read;
    header_free_any <= |free_vector;
    header_select <= hit_any ? hit_pending : free_first;
  end

  // Compare the age one cycle after the entry was read
  // The age passes the limit when now - time - limit - 1 is not negative. One
  // three-input sum gives that in its top carries, in place of a subtraction
  // followed by a compare, and the time counter's wrap picks the carry to use.
  logic [33:0] age_margin;
  logic        age_wrapped;
  logic        age_over;
  logic        age_expired;

  assign age_margin = {2'b00, now} + {2'b00, ~latched_time} + {2'b00, ~age_limit} + 34'd1;
  assign age_wrapped = (now < latched_time);
  assign age_over = age_wrapped ? (age_margin[33] || age_margin[32]) : age_margin[33];

  always_ff @(posedge clk) begin
    age_expired <= latched_valid && age_enabled && age_over;
  end

  // Hold the fragment in progress
  logic                frame_active;
  logic                frame_keep;
  logic                frame_last_fragment;
  logic                frame_has_entry;
  logic                frame_has_pages;
  logic [CONTEXTS-1:0] frame_entry;
  logic [15:0]         frame_port_id;
  logic [5:0]          frame_tcont;
  logic [7:0]          frame_head;
  logic [7:0]          frame_tail;
  logic [13:0]         frame_bytes;
  logic [43:0]         frame_hash;
  logic [31:0]         frame_delay;

  // Decide a data word against pages, cap and queue
  logic [6:0]  holding;
  logic [6:0]  page_span;
  logic [4:0]  row_span;
  logic        need_page;
  logic        frame_ends;
  logic        keeping;
  logic        page_short;
  logic        cap_full;
  logic        queue_full;
  logic        refuse;
  logic        accept;
  logic        row_done;

  assign page_span = {1'b0, frame_bytes[5:0]} + {3'd0, event_bytes};
  assign row_span = {1'b0, frame_bytes[3:0]} + {1'b0, event_bytes};
  assign need_page = (frame_bytes[5:0] == 6'd0) || (page_span > 7'd64);
  assign row_done = row_span[4];
  assign frame_ends = event_last && frame_last_fragment;
  assign keeping = frame_active && frame_keep;
  assign page_short = !fb_free_avail;
  assign cap_full = frame_has_entry && (open_pages >= 9'(OPEN_PAGE_CAP));
  assign queue_full = !frame_has_pages && ({1'b0, holding} >= fo_queue_free);
  assign refuse = read_data && keeping && need_page && (page_short || cap_full || queue_full);
  assign accept = read_data && keeping && !refuse;

  // Register the data decisions
  logic        step_accept;
  logic        step_refuse;
  logic        step_queue_full;
  logic        step_cap_full;
  logic        step_need_page;
  logic        step_page_at_start;
  logic        step_write_spill;
  logic        step_complete;
  logic        step_write_back;
  logic        step_last;
  logic        step_hash_row;
  logic [13:0] step_bytes_next;
  logic [8:0]  step_pages;

  always_ff @(posedge clk) begin
    step_accept <= accept;
    step_refuse <= refuse;
    step_queue_full <= queue_full;
    step_cap_full <= cap_full;
    step_need_page <= need_page;
    step_page_at_start <= (frame_bytes[5:0] == 6'd0);
    step_write_spill <= accept && event_last && row_done && (row_span[3:0] != 4'd0);
    step_complete <= accept && frame_ends;
    step_write_back <= accept && event_last && !frame_last_fragment;
    step_last <= event_last;
    step_hash_row <= accept && (row_done || frame_ends) && (frame_bytes[13:4] == 10'd0);
    step_bytes_next <= frame_bytes + {10'd0, event_bytes};
    step_pages <= pages_of(data_accept ? step_bytes_next : frame_bytes);
  end

  // Commit a data word
  logic        data_accept;
  logic        data_alloc;
  logic        data_complete;
  logic        data_write_back;
  logic [7:0]  head_next;
  logic [7:0]  tail_next;
  logic [43:0] row_hash;
  logic [43:0] hash_next;

  assign data_accept = commit_data && step_accept;
  assign data_alloc = data_accept && step_need_page;
  assign data_complete = commit_data && step_complete;
  assign data_write_back = commit_data && step_write_back;
  assign head_next = frame_has_pages ? frame_head : fb_free_page;
  assign tail_next = data_alloc ? fb_free_page : frame_tail;

  always_comb begin
    for (int b = 0; b < 44; b++) begin
      row_hash[b] = ^(fb_row_merged & ROW_COLUMNS[b]);
    end
  end

  assign hash_next = frame_hash ^ (step_hash_row ? row_hash : 44'd0);

  // End the fragment in progress at a truncation or at the next header
  // The header ends it in its match cycle, ahead of its read, and takes the
  // place of an age check that would commit in that cycle. The check is
  // repeated at the next one.
  logic truncate;

  assign header_cuts = header_issue && frame_active;
  assign truncate = commit_trunc || header_cuts;
  assign cut_entry = keeping && frame_has_entry ? frame_entry : '0;
  assign age_commit = commit_age && !header_cuts;

  // Drop the frame in progress
  logic frame_drop;
  logic frame_release;

  assign frame_drop = (commit_data && step_refuse) || (truncate && keeping);
  assign frame_release = (frame_drop || data_complete) && frame_has_entry;

  // Decide a header
  logic header_known;
  logic header_alloc;
  logic header_context_drop;
  logic header_discard_drop;

  assign header_known = commit_header && event_known;
  assign header_discard_drop = header_known && header_discard;
  assign header_alloc = header_known && !header_discard && !header_hit && !event_lf && header_free_any;
  assign header_context_drop = header_known && !header_discard && !header_hit && !event_lf && !header_free_any;

  // Release an aged entry unless it was written or taken by a fragment since it was read
  logic age_touched;
  logic age_cancel;
  logic age_release;

  always_ff @(posedge clk) begin
    if (age_issue) begin
      age_touched <= |((open_select | progress_select) & age_select);
    end else begin
      age_touched <= age_touched || |((open_select | progress_select) & age_select);
    end
  end

  assign age_cancel = age_touched
    || (frame_active && |(frame_entry & age_select))
    || (read_header && |(hit_pending & age_select))
    || !(|(entry_valid & age_select));
  assign age_release = age_commit && age_expired && !age_cancel;

  // Write the entries
  assign open_select = (header_alloc ? header_select : '0)
    | (frame_release ? frame_entry : '0)
    | (age_release ? age_select : '0);
  assign open_valid_bus = header_alloc && !rst;
  assign progress_select = data_write_back ? frame_entry : '0;
  assign progress_head_bus = head_next;
  assign progress_tail_bus = tail_next;
  assign progress_bytes_bus = step_bytes_next;
  assign progress_hash_bus = hash_next;

  // Track the frame in progress
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      frame_keep <= 1'b0;
    end else begin
      if (commit_header) begin
        frame_active <= 1'b1;
        frame_keep <= event_known && !header_discard && (header_hit || event_lf || header_free_any);
      end else if (commit_data) begin
        if (step_refuse) begin
          frame_keep <= 1'b0;
        end
        if (step_last) begin
          frame_active <= 1'b0;
        end
      end else if (truncate) begin
        frame_active <= 1'b0;
        frame_keep <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_header) begin
      frame_head <= read_head;
      frame_tail <= read_tail;
      frame_bytes <= read_bytes;
      frame_hash <= hit_any ? read_hash : port_hash;
    end else if (data_accept) begin
      frame_head <= head_next;
      frame_tail <= tail_next;
      frame_bytes <= step_bytes_next;
      frame_hash <= hash_next;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_header) begin
      frame_last_fragment <= event_lf;
      frame_has_entry <= header_hit || !event_lf;
      frame_has_pages <= header_hit;
      frame_entry <= header_select;
      frame_port_id <= event_port_id;
      frame_tcont <= event_tcont;
      frame_delay <= header_hit ? (now_previous - latched_time) : 32'd0;
    end else if (data_accept) begin
      frame_has_pages <= 1'b1;
    end
  end

  // Write the discard map
  logic       discard_set;
  logic       discard_clear;
  logic       discard_write;
  logic [7:0] discard_index;
  logic [DISCARD_GROUPS-1:0] discard_clk;

  assign discard_set = header_context_drop || (frame_drop && !frame_last_fragment) || age_release;
  assign discard_clear = header_discard_drop && event_lf;
  assign discard_write = discard_set || discard_clear;
  assign discard_index = age_commit ? latched_port_low : (commit_header ? event_port_id[7:0] : frame_port_id[7:0]);

  for (genvar g = 0; g < DISCARD_GROUPS; g++) begin : g_discard
    urt_icg u_discard_icg (
      .clk(clk),
      .enable(rst || (discard_write && (discard_index[7:4] == g))),
      .test_enable(scan_en),
      .gclk(discard_clk[g])
    );

    logic [15:0] discard_bits;

    always_ff @(posedge discard_clk[g]) begin
      for (int j = 0; j < 16; j++) begin
        if (rst) begin
          discard_bits[j] <= 1'b0;
        end else if (discard_index[3:0] == 4'(j)) begin
          discard_bits[j] <= discard_set;
        end
      end
    end

    assign discard_map[g] = discard_bits;
  end

  // Register each row write a cycle ahead
  // Every fragment writes its last row, full or not, because the partly filled
  // row waits in the fragment buffer for the frame's next fragment. A fragment
  // that ends across a row boundary writes its second row one cycle after the
  // first.
  logic       write_now;
  logic [1:0] write_bank_now;
  logic       spill_pending;
  logic [7:0] spill_page;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_now <= 1'b0;
      spill_pending <= 1'b0;
    end else begin
      write_now <= (accept && (row_done || event_last)) || (commit_data && step_write_spill);
      spill_pending <= commit_data && step_write_spill;
    end
    write_bank_now <= read_data ? frame_bytes[5:4] : (frame_bytes[5:4] + 2'd1);
    spill_page <= tail_next;
  end

  // Read back the partly filled row as the header commits
  // The frame's earlier row writes are done by then, and the fragment's first
  // data word merges at least two cycles later. A fragment that is thrown away
  // reads nothing.
  logic fetch_wanted;

  assign fetch_wanted = header_known && !header_discard && header_hit && (frame_bytes[3:0] != 4'd0);

  // Drive the fragment buffer
  assign pk_merge = read_data;
  assign pk_word = event_word;
  assign pk_bytes = event_bytes;
  assign pk_offset = frame_bytes[3:0];
  assign pk_start = commit_header;
  assign pk_fetch = fetch_wanted;
  assign pk_fetch_bank = frame_bytes[5:4];
  assign pk_fetch_page = frame_tail;
  assign pk_commit = data_accept;
  assign pk_write = write_now;
  assign pk_write_spill = spill_pending;
  assign pk_write_bank = write_bank_now;
  assign pk_write_page = spill_pending ? spill_page : (step_page_at_start ? fb_free_page : frame_tail);
  assign pk_alloc = data_alloc;
  assign pk_link = data_alloc && frame_has_pages;
  assign pk_link_page = frame_tail;

  // Count open contexts, open pages and frames that hold pages
  logic       holding_take;
  logic       holding_give;
  logic       open_pages_take;
  logic       open_pages_give;
  logic [8:0] open_pages_amount;

  assign holding_take = data_alloc && !frame_has_pages;
  assign open_pages_take = data_alloc && frame_has_entry && !step_complete;
  assign open_pages_give = frame_release || age_release;
  assign open_pages_amount = age_commit ? pages_of(latched_bytes) : step_pages;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_contexts <= '0;
      open_pages <= '0;
      holding <= '0;
      holding_give <= 1'b0;
    end else begin
      if (header_alloc) begin
        open_contexts <= open_contexts + 6'd1;
      end else if (frame_release || age_release) begin
        open_contexts <= open_contexts - 6'd1;
      end
      if (open_pages_take) begin
        open_pages <= open_pages + 9'd1;
      end else if (open_pages_give) begin
        open_pages <= open_pages - open_pages_amount;
      end
      holding_give <= cd_valid;
      holding <= holding + {6'd0, holding_take} - {6'd0, holding_give};
    end
  end

  // Send completion descriptors
  always_ff @(posedge clk) begin
    if (rst) begin
      cd_valid <= 1'b0;
      cd_drop <= 1'b0;
    end else begin
      cd_valid <= data_complete || (frame_drop && frame_has_pages) || age_release;
      cd_drop <= !data_complete;
    end
    cd_head <= age_commit ? latched_head : head_next;
    cd_bytes <= {2'd0, age_commit ? latched_bytes : (step_complete ? step_bytes_next : frame_bytes)};
    cd_port_id <= frame_port_id;
    cd_tcont <= frame_tcont;
    cd_hash <= hash_next;
  end

  // Send telemetry
  always_ff @(posedge clk) begin
    if (rst) begin
      hist_valid <= 1'b0;
      tc_valid <= 1'b0;
      tc_frag <= 1'b0;
      tc_delay_en <= 1'b0;
    end else begin
      hist_valid <= data_complete;
      tc_valid <= header_known || data_complete;
      tc_frag <= header_known;
      tc_delay_en <= data_complete;
    end
    hist_gem <= frame_port_id[7:0];
    hist_bin <= delay_bin(frame_delay);
    tc_tcont <= commit_header ? event_tcont : frame_tcont;
    tc_delay <= frame_delay;
  end

  // Pulse the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_unknown <= 1'b0;
      cnt_fragments <= 1'b0;
      cnt_frames_done <= 1'b0;
      cnt_drop_context <= 1'b0;
      cnt_drop_page <= 1'b0;
      cnt_drop_cap <= 1'b0;
      cnt_drop_trunc <= 1'b0;
      cnt_drop_aged <= 1'b0;
      cnt_drop_discard <= 1'b0;
      cnt_drop_queue <= 1'b0;
    end else begin
      cnt_unknown <= commit_header && !event_known;
      cnt_fragments <= header_known;
      cnt_frames_done <= data_complete;
      cnt_drop_context <= header_context_drop;
      cnt_drop_page <= commit_data && step_refuse && !step_queue_full && !step_cap_full;
      cnt_drop_cap <= commit_data && step_refuse && !step_queue_full && step_cap_full;
      cnt_drop_trunc <= truncate && keeping;
      cnt_drop_aged <= age_release;
      cnt_drop_discard <= header_discard_drop;
      cnt_drop_queue <= commit_data && step_refuse && step_queue_full;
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

  // Check the event spacing and the fragment order
  assert property (@(posedge clk) disable iff (rst || !checks_armed) gt_valid |-> !$past(gt_valid) && !$past(gt_valid, 2))
    else $error("context_file: events closer than one word slot");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) (gt_valid && gt_kind != EV_HEADER) |-> frame_active)
    else $error("context_file: data word or truncation outside a fragment");

  // Check that each entry opens while free and is released while open
  assert property (@(posedge clk) disable iff (rst || !checks_armed) header_alloc |-> !(|(header_select & entry_valid)))
    else $error("context_file: allocated an open entry");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) (frame_release || age_release) |-> |(open_select & entry_valid))
    else $error("context_file: released a free entry");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) $onehot0(open_select))
    else $error("context_file: more than one entry written");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) open_contexts == $countones(entry_valid))
    else $error("context_file: open context count differs from the entries");

  // Check that an idle context file holds no pages
  assert property (@(posedge clk) disable iff (rst || !checks_armed) (open_contexts == 6'd0 && !frame_active) |-> open_pages == 9'd0)
    else $error("context_file: open pages held with no open frame");
  assert property (@(posedge clk) disable iff (rst || !checks_armed)
      (open_contexts == 6'd0 && !frame_active && !cd_valid && !holding_give) |-> holding == 7'd0)
    else $error("context_file: frames hold pages with no descriptor sent");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) open_pages <= 9'(OPEN_PAGE_CAP))
    else $error("context_file: open pages above the cap");

  // Check the telemetry spacing
  assert property (@(posedge clk) disable iff (rst || !checks_armed) tc_valid |-> !(tc_frag && tc_delay_en))
    else $error("context_file: fragment and delay update in one cycle");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) tc_valid |-> !$past(tc_valid) && !$past(tc_valid, 2))
    else $error("context_file: T-CONT updates closer than one word slot");

endmodule
