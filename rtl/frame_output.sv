// Frame output
module frame_output
  import urt_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Completion descriptors
  input  logic         cd_valid,
  input  logic         cd_drop,
  input  logic [7:0]   cd_head,
  input  logic [15:0]  cd_bytes,
  input  logic [15:0]  cd_port_id,
  input  logic [5:0]   cd_tcont,
  input  logic [43:0]  cd_hash,
  output logic [7:0]   queue_free,

  // Fragment buffer reads
  output logic         rd_req,
  output logic [1:0]   rd_bank,
  output logic [7:0]   rd_page,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,

  // Page links and release
  output logic [7:0]   link_page,
  input  logic [7:0]   link_next,
  output logic         release_valid,
  output logic [7:0]   release_page,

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

  output logic         cnt_frames_out
);

  // Beats that can be granted, waiting in the output buffer or on po_*
  localparam int BEAT_SLOTS = 4;
  localparam int BUFFER_DEPTH = BEAT_SLOTS - 1;
  localparam int BEAT_BITS = 156;

  // Record each completion when it arrives, so that po_* backpressure never
  // bunches the records
  always_ff @(posedge clk) begin
    if (rst) begin
      sk_valid <= 1'b0;
    end else begin
      sk_valid <= cd_valid && !cd_drop;
    end
  end

  always_ff @(posedge clk) begin
    sk_index <= cd_hash;
    sk_bytes <= cd_bytes;
  end

  // Descriptor queue, one clock gate for each entry. Only 14 bits of the byte
  // count are kept, the width in which the context file counts a frame.
  // Each pointer is an entry index and a lap bit, which tells a full queue
  // from an empty one.
  logic [7:0]  write_index;
  logic        write_lap;
  logic [7:0]  walk_index;
  logic        walk_lap;
  logic [OUT_QUEUE_DEPTH-1:0][44:0] queue_entry;
  logic [OUT_QUEUE_DEPTH-1:0] queue_clk;

  for (genvar i = 0; i < OUT_QUEUE_DEPTH; i++) begin : g_queue
    urt_icg u_icg (
      .clk(clk),
      .enable(cd_valid && write_index == 8'(i)),
      .test_enable(scan_en),
      .gclk(queue_clk[i])
    );

    logic [44:0] entry;

    always_ff @(posedge queue_clk[i]) begin
      entry <= {cd_drop, cd_head, cd_bytes[13:0], cd_port_id, cd_tcont};
    end

    assign queue_entry[i] = entry;
  end

  // Register the oldest descriptor not yet walked
  logic        next_valid;
  logic [44:0] next_entry;
  logic        next_drop;
  logic [7:0]  next_head;
  logic [13:0] next_bytes;
  logic [15:0] next_port_id;
  logic [5:0]  next_tcont;
  logic [13:0] next_bytes_less;
  logic        next_empty;

  assign {next_drop, next_head, next_bytes, next_port_id, next_tcont} = next_entry;
  assign next_bytes_less = next_bytes - 14'd1;
  assign next_empty = next_bytes == '0;

  // The index stays below the depth, and the guard keeps indices past it
  // defined for equivalence.
  always_ff @(posedge clk) begin
    if (walk_index < 8'(OUT_QUEUE_DEPTH)) begin
      next_entry <= queue_entry[walk_index];
    end else begin
      next_entry <= '0;
    end
  end

  // Walk the pages of each descriptor
  logic        walk_active;
  logic        walk_drop;
  logic [7:0]  walk_page;
  logic [9:0]  walk_remaining;
  logic [1:0]  walk_bank;
  logic        walk_first;
  logic [3:0]  walk_bytes;
  logic [15:0] walk_port_id;
  logic [5:0]  walk_tcont;
  logic [7:0]  link_value;
  logic        link_ready;
  logic [2:0]  beats_owed;
  logic [2:0]  beats_owed_next;
  logic        beat_room;
  logic        walk_last;
  logic        beat_step;
  logic        drop_step;
  logic        step;
  logic        page_done;
  logic        walk_finish;
  logic        walk_start;
  logic        entry_done;

  assign walk_last = walk_remaining == '0;
  assign rd_req = walk_active && !walk_drop && beat_room;
  assign rd_bank = walk_bank;
  assign rd_page = walk_page;
  assign link_page = walk_page;
  assign beat_step = rd_req && rd_gnt;
  assign drop_step = walk_active && walk_drop && (walk_last || link_ready);
  assign step = beat_step || drop_step;
  assign page_done = drop_step || (beat_step && (walk_bank == 2'd3 || walk_last));
  assign walk_finish = step && walk_last;
  assign walk_start = next_valid && (!walk_active || walk_finish);
  assign entry_done = walk_start && next_empty;

  // Take the link of the current page one cycle after it is loaded
  always_ff @(posedge clk) begin
    link_value <= link_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      link_ready <= 1'b0;
      walk_index <= '0;
      walk_lap <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      next_valid <= {walk_lap, walk_index} != {write_lap, write_index} && !walk_start;
      link_ready <= 1'b1;
      if (walk_start) begin
        walk_index <= (walk_index == 8'(OUT_QUEUE_DEPTH - 1)) ? 8'd0 : walk_index + 8'd1;
        walk_lap <= walk_lap ^ (walk_index == 8'(OUT_QUEUE_DEPTH - 1));
        walk_active <= !next_empty;
        link_ready <= 1'b0;
      end else if (walk_finish) begin
        walk_active <= 1'b0;
      end else if (step && (walk_drop || walk_bank == 2'd3)) begin
        link_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_drop <= next_drop;
      walk_page <= next_head;
      walk_bank <= 2'd0;
      walk_first <= 1'b1;
      walk_bytes <= next_bytes[3:0];
      walk_port_id <= next_port_id;
      walk_tcont <= next_tcont;
      if (next_drop) begin
        walk_remaining <= {2'd0, next_bytes_less[13:6]};
      end else begin
        walk_remaining <= next_bytes_less[13:4];
      end
    end else if (step) begin
      walk_remaining <= walk_remaining - 10'd1;
      walk_bank <= walk_bank + 2'd1;
      walk_first <= 1'b0;
      if (walk_drop || walk_bank == 2'd3) begin
        walk_page <= link_value;
      end
    end
  end

  // Release each page with the return of its last row, and free the queue
  // entry with the last page
  logic       release_next;
  logic [7:0] release_next_page;
  logic       finish_next;
  logic       finish_released;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_next <= 1'b0;
      release_valid <= 1'b0;
      finish_next <= 1'b0;
      finish_released <= 1'b0;
    end else begin
      release_next <= page_done;
      release_valid <= release_next;
      finish_next <= walk_finish;
      finish_released <= finish_next;
    end
  end

  always_ff @(posedge clk) begin
    release_next_page <= walk_page;
    release_page <= release_next_page;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      write_lap <= 1'b0;
      queue_free <= 8'(OUT_QUEUE_DEPTH);
    end else begin
      if (cd_valid) begin
        write_index <= (write_index == 8'(OUT_QUEUE_DEPTH - 1)) ? 8'd0 : write_index + 8'd1;
        write_lap <= write_lap ^ (write_index == 8'(OUT_QUEUE_DEPTH - 1));
      end
      queue_free <= queue_free - 8'(cd_valid) + 8'(finish_released) + 8'(entry_done);
    end
  end

  // Carry each beat's framing to the return of its row
  logic        beat_sent_sop;
  logic        beat_sent_eop;
  logic [3:0]  beat_sent_bytes;
  logic [15:0] beat_sent_port_id;
  logic [5:0]  beat_sent_tcont;
  logic        beat_back_sop;
  logic        beat_back_eop;
  logic [3:0]  beat_back_bytes;
  logic [15:0] beat_back_port_id;
  logic [5:0]  beat_back_tcont;

  always_ff @(posedge clk) begin
    beat_sent_sop <= walk_first;
    beat_sent_eop <= walk_last;
    beat_sent_bytes <= walk_last ? walk_bytes : 4'd0;
    beat_sent_port_id <= walk_port_id;
    beat_sent_tcont <= walk_tcont;
    beat_back_sop <= beat_sent_sop;
    beat_back_eop <= beat_sent_eop;
    beat_back_bytes <= beat_sent_bytes;
    beat_back_port_id <= beat_sent_port_id;
    beat_back_tcont <= beat_sent_tcont;
  end

  // Zero the bytes after the end of the frame
  logic [127:0] beat_data;

  for (genvar b = 0; b < 16; b++) begin : g_mask
    logic keep;

    assign keep = !beat_back_eop || beat_back_bytes == 4'd0 || 4'(b) < beat_back_bytes;
    assign beat_data[127 - 8 * b -: 8] = rd_data[127 - 8 * b -: 8] & {8{keep}};
  end

  // Buffer beats behind the po_* register
  logic [BEAT_BITS-1:0] arrive_beat;
  logic [BUFFER_DEPTH-1:0][BEAT_BITS-1:0] buffer_beat;
  logic [BUFFER_DEPTH-1:0] buffer_clk;
  logic [1:0] buffer_head;
  logic [1:0] buffer_tail;
  logic [1:0] buffer_count;
  logic       output_free;
  logic       output_load;
  logic       buffer_pop;
  logic       buffer_push;
  logic       beat_moves;
  logic       output_clk;
  logic [BEAT_BITS-1:0] buffer_out;

  assign arrive_beat = {beat_data, beat_back_sop, beat_back_eop, beat_back_bytes, beat_back_port_id, beat_back_tcont};
  assign beat_moves = po_valid && po_ready;
  assign output_free = !po_valid || po_ready;
  assign output_load = output_free && (buffer_count != 0 || rd_valid);
  assign buffer_pop = output_free && buffer_count != 0;
  assign buffer_push = rd_valid && !(output_free && buffer_count == 0);

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    urt_icg u_icg (
      .clk(clk),
      .enable(buffer_push && buffer_tail == 2'(i)),
      .test_enable(scan_en),
      .gclk(buffer_clk[i])
    );

    logic [BEAT_BITS-1:0] beat;

    always_ff @(posedge buffer_clk[i]) begin
      beat <= arrive_beat;
    end

    assign buffer_beat[i] = beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_pop) begin
        buffer_head <= buffer_head == 2'(BUFFER_DEPTH - 1) ? 2'd0 : buffer_head + 2'd1;
      end
      if (buffer_push) begin
        buffer_tail <= buffer_tail == 2'(BUFFER_DEPTH - 1) ? 2'd0 : buffer_tail + 2'd1;
      end
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(buffer_pop);
    end
  end

  always_comb begin
    case (buffer_head)
      2'd0: buffer_out = buffer_beat[0];
      2'd1: buffer_out = buffer_beat[1];
      default: buffer_out = buffer_beat[2];
    endcase
  end

  urt_icg u_output_icg (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (buffer_count != 0) begin
      {po_data, po_sop, po_eop, po_bytes, po_port_id, po_tcont} <= buffer_out;
    end else begin
      {po_data, po_sop, po_eop, po_bytes, po_port_id, po_tcont} <= arrive_beat;
    end
  end

  // Count granted beats until they leave on po_*, and register the room for
  // another so that rd_req comes straight from flops
  assign beats_owed_next = beats_owed + 3'(beat_step) - 3'(beat_moves);

  always_ff @(posedge clk) begin
    if (rst) begin
      po_valid <= 1'b0;
      beats_owed <= '0;
      beat_room <= 1'b1;
      cnt_frames_out <= 1'b0;
    end else begin
      if (output_free) begin
        po_valid <= buffer_count != 0 || rd_valid;
      end
      beats_owed <= beats_owed_next;
      beat_room <= beats_owed_next != 3'(BEAT_SLOTS);
      cnt_frames_out <= beat_moves && po_eop;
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

  // Check the queue and the read return
  assert property (@(posedge clk) disable iff (rst || !checks_armed) cd_valid |-> queue_free != 8'd0)
    else $error("frame_output: descriptor with the queue full");
  assert property (@(posedge clk) disable iff (rst || !checks_armed) rd_valid |-> buffer_count != 2'(BUFFER_DEPTH) || output_free)
    else $error("frame_output: read data with no room");

endmodule
