// Reference model of the quad
package urt_ref_pkg;

  // Register map
  localparam logic [31:0] QUAD_ID_VALUE = 32'h5552_5451;
  localparam logic [31:0] PORT_ID_VALUE = 32'h5552_5450;

  localparam logic [19:0] TOP_ID = 20'h00000;
  localparam logic [19:0] TOP_SK_CONTROL = 20'h00004;
  localparam logic [19:0] TOP_SK_EPOCH_LEN = 20'h00008;
  localparam logic [19:0] TOP_SK_STATUS = 20'h0000C;
  localparam logic [19:0] TOP_SK_DROPS = 20'h00010;
  localparam logic [19:0] TOP_SK_EPOCHS = 20'h00014;
  localparam logic [19:0] TOP_MERGE_FRAMES = 20'h00020;
  localparam logic [19:0] SKETCH_BASE = 20'h10000;
  localparam logic [19:0] PORT_BASE = 20'h40000;

  localparam logic [15:0] PORT_ID_REG = 16'h0000;
  localparam logic [15:0] PORT_AGE_LIMIT = 16'h0004;
  localparam logic [15:0] PORT_STATUS = 16'h0008;
  localparam logic [15:0] PORT_COUNTERS = 16'h0040;
  localparam logic [15:0] PORT_GEM_BASE = 16'h1000;
  localparam logic [15:0] PORT_TCONT_BASE = 16'h2000;
  localparam logic [15:0] PORT_HIST_BASE = 16'h4000;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Sizes
  localparam int CONTEXTS = 56;
  localparam int PAGES = 256;
  localparam int PAGE_BYTES = 64;
  localparam int OPEN_PAGE_CAP = 192;
  // Descriptors of the output queue, shared by complete frames and frames that hold pages
  localparam int QUEUE_FRAMES = 192;
  // The model decides a frame's first page later than the RTL, by its lag
  // behind the lanes, and frames that left the stream in that time may still
  // have held their places in the RTL's queue
  localparam real QUEUE_WINDOW_NS = 100.0;
  localparam int SK_ROWS = 4;
  localparam int SK_COUNTERS = 2048;
  localparam logic [15:0] IDLE_PORT_ID = 16'hFFFF;

  // Port counters, in register order from offset 0x040
  typedef enum int {
    C_HEC_CLEAN,
    C_HEC_CORR1,
    C_HEC_CORR2,
    C_HEC_REJECT,
    C_IDLE,
    C_LOD,
    C_UNKNOWN,
    C_FRAGMENTS,
    C_FRAMES_DONE,
    C_FRAMES_OUT,
    C_DROP_CONTEXT,
    C_DROP_PAGE,
    C_DROP_CAP,
    C_DROP_TRUNC,
    C_DROP_AGED,
    C_DROP_DISCARD,
    C_DROP_QUEUE,
    C_COUNT
  } counter_e;

  typedef enum int {
    OUT_CLEAN,
    OUT_CORR1,
    OUT_CORR2,
    OUT_REJECT
  } hec_outcome_e;

  function automatic string counter_name(int index);
    string names[C_COUNT] = '{"HEC_CLEAN", "HEC_CORR1", "HEC_CORR2", "HEC_REJECT", "IDLE", "LOD",
                              "UNKNOWN", "FRAGMENTS", "FRAMES_DONE", "FRAMES_OUT", "DROP_CONTEXT",
                              "DROP_PAGE", "DROP_CAP", "DROP_TRUNC", "DROP_AGED", "DROP_DISCARD",
                              "DROP_QUEUE"};
    return names[index];
  endfunction

  function automatic logic [19:0] port_address(int port, logic [15:0] offset);
    return PORT_BASE + 20'(port) * 20'h10000 + 20'(offset);
  endfunction

  function automatic logic [19:0] counter_address(int port, int index);
    return port_address(port, PORT_COUNTERS + 16'(4 * index));
  endfunction

  function automatic logic [19:0] gem_address(int port, int index);
    return port_address(port, PORT_GEM_BASE + 16'(4 * index));
  endfunction

  function automatic logic [19:0] frag_count_address(int port, int tcont);
    return port_address(port, PORT_TCONT_BASE + 16'(8 * tcont));
  endfunction

  function automatic logic [19:0] max_delay_address(int port, int tcont);
    return port_address(port, PORT_TCONT_BASE + 16'(8 * tcont + 4));
  endfunction

  function automatic logic [19:0] hist_address(int port, int index, int bin);
    return port_address(port, PORT_HIST_BASE + 16'(64 * index + 4 * bin));
  endfunction

  function automatic logic [19:0] sketch_address(int row, int index);
    return SKETCH_BASE + 20'(row) * 20'h2000 + 20'(4 * index);
  endfunction

  function automatic int delay_bin(longint delay);
    int bin;
    if (delay < 1024) begin
      return 0;
    end
    bin = 0;
    while ((longint'(1) << (bin + 1)) <= delay) begin
      bin++;
    end
    bin = bin - 9;
    return (bin > 15) ? 15 : bin;
  endfunction

  function automatic logic [31:0] saturating_add(logic [31:0] value, longint increment);
    longint sum;
    sum = longint'(value) + increment;
    return (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // XGEM header and HEC
  class urt_hec;
    localparam logic [12:0] GENERATOR = 13'b1_0101_0011_1001;
    static int unsigned error_table[int];
    static bit table_built;

    // Divide a 63-bit polynomial (bit i is the x^i coefficient) by the generator
    static function logic [11:0] remainder(logic [62:0] poly);
      logic [62:0] work;
      work = poly;
      for (int i = 62; i >= 12; i--) begin
        if (work[i]) begin
          work[i-:13] = work[i-:13] ^ GENERATOR;
        end
      end
      return work[11:0];
    endfunction

    static function logic [63:0] encode(int pli, logic [15:0] port_id, bit lf,
                                        logic [1:0] key_index = 2'b00, logic [17:0] options = '0);
      logic [63:0] header;
      logic [62:0] poly;
      header = '0;
      header[63:50] = 14'(pli);
      header[49:48] = key_index;
      header[47:32] = port_id;
      header[31:14] = options;
      header[13] = lf;
      poly = {header[63:13], 12'b0};
      header[12:1] = remainder(poly);
      header[0] = ^header[63:1];
      return header;
    endfunction

    // Map each syndrome of a one- or two-bit error in bits 63:1 to its bit positions
    static function void build_table();
      logic [62:0] poly;
      if (table_built) begin
        return;
      end
      for (int i = 0; i < 63; i++) begin
        poly = '0;
        poly[i] = 1'b1;
        error_table[int'(remainder(poly))] = (i + 1) | (0 << 8) | (1 << 16);
        for (int j = i + 1; j < 63; j++) begin
          poly = '0;
          poly[i] = 1'b1;
          poly[j] = 1'b1;
          error_table[int'(remainder(poly))] = (i + 1) | ((j + 1) << 8) | (2 << 16);
        end
      end
      table_built = 1;
    endfunction

    static function hec_outcome_e decode(logic [63:0] received, output logic [63:0] corrected);
      logic [11:0] syndrome;
      bit parity_odd;
      int unsigned entry;
      int errors;
      build_table();
      corrected = received;
      syndrome = remainder(received[63:1]);
      parity_odd = ^received;
      if (syndrome == 0) begin
        return parity_odd ? OUT_CORR1 : OUT_CLEAN;
      end
      if (!error_table.exists(int'(syndrome))) begin
        return OUT_REJECT;
      end
      entry = error_table[int'(syndrome)];
      errors = entry >> 16;
      if (errors == 1) begin
        corrected[entry & 8'hFF] = !corrected[entry & 8'hFF];
        return parity_odd ? OUT_CORR1 : OUT_CORR2;
      end
      if (parity_odd) begin
        return OUT_REJECT;
      end
      corrected[entry & 8'hFF] = !corrected[entry & 8'hFF];
      corrected[(entry >> 8) & 8'hFF] = !corrected[(entry >> 8) & 8'hFF];
      return OUT_CORR2;
    endfunction
  endclass

  // H3 hash of the sketch key
  class urt_h3;
    static logic [43:0] rows[146];
    static bit rows_built;

    static function void build_rows();
      logic [63:0] state;
      if (rows_built) begin
        return;
      end
      state = 64'h2545_F491_4F6C_DD1D;
      for (int k = 0; k < 146; k++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        rows[k] = state[43:0];
      end
      rows_built = 1;
    endfunction

    static function logic [145:0] key(int port, logic [15:0] port_id, logic [7:0] bytes[$]);
      logic [145:0] result;
      result = '0;
      for (int b = 0; b < 16 && b < bytes.size(); b++) begin
        result[127 - 8 * b -: 8] = bytes[b];
      end
      result[143:128] = port_id;
      result[145:144] = 2'(port);
      return result;
    endfunction

    static function logic [43:0] hash(logic [145:0] key_bits);
      logic [43:0] result;
      build_rows();
      result = '0;
      for (int k = 0; k < 146; k++) begin
        if (key_bits[k]) begin
          result = result ^ rows[k];
        end
      end
      return result;
    endfunction

    static function int index(logic [43:0] hash_bits, int row);
      return int'(hash_bits[11 * row +: 11]);
    endfunction
  endclass

  // One fragment of a frame as put on the lanes
  class urt_fragment;
    logic [15:0] port_id;
    bit lf;
    logic [7:0] payload[$];
    logic [63:0] error_mask;
    int pli_override;
    bit safe;

    function new(logic [15:0] port_id, bit lf);
      this.port_id = port_id;
      this.lf = lf;
      this.error_mask = '0;
      this.pli_override = -1;
      this.safe = 1;
    endfunction

    function int words();
      return 1 + (payload.size() + 7) / 8;
    endfunction

    // Append the header and the padded payload
    function void append_words(ref logic [63:0] words_out[$]);
      logic [63:0] word;
      int pli;
      pli = (pli_override >= 0) ? pli_override : payload.size();
      words_out.push_back(urt_hec::encode(pli, port_id, lf) ^ error_mask);
      for (int w = 0; w < (payload.size() + 7) / 8; w++) begin
        word = {$urandom(), $urandom()};
        for (int b = 0; b < 8; b++) begin
          if (8 * w + b < payload.size()) begin
            word[63 - 8 * b -: 8] = payload[8 * w + b];
          end
        end
        words_out.push_back(word);
      end
    endfunction
  endclass

  // A frame as the model expects it on the frame stream
  class urt_frame;
    int port;
    int serial;
    logic [15:0] port_id;
    int gem_index;
    logic [5:0] tcont;
    logic [7:0] bytes[$];
    int fragment_starts[$];
    bit fragment_safe[$];
    bit open;
    bit loose;
    bit risky;
    bit delivered;
    real first_ns;
    real last_ns;

    function new(int port, int serial, logic [15:0] port_id, logic [5:0] tcont, real first_ns);
      this.port = port;
      this.serial = serial;
      this.port_id = port_id;
      this.gem_index = int'(port_id[7:0]);
      this.tcont = tcont;
      this.first_ns = first_ns;
      this.last_ns = first_ns;
    endfunction

    function int pages();
      return (bytes.size() + PAGE_BYTES - 1) / PAGE_BYTES;
    endfunction

    // Match a delivered frame, which may lack unsafe fragments of a loose frame
    function bit accepts(logic [7:0] got[$]);
      int offset;
      int start;
      int stop;
      bit same;
      if (!loose) begin
        if (got.size() != bytes.size()) begin
          return 0;
        end
        foreach (got[i]) begin
          if (got[i] !== bytes[i]) begin
            return 0;
          end
        end
        return 1;
      end
      offset = 0;
      for (int f = 0; f < fragment_starts.size(); f++) begin
        start = fragment_starts[f];
        stop = (f + 1 < fragment_starts.size()) ? fragment_starts[f + 1] : bytes.size();
        same = (offset + stop - start <= got.size());
        for (int i = start; same && i < stop; i++) begin
          same = (got[offset + i - start] === bytes[i]);
        end
        if (same) begin
          offset += stop - start;
        end else if (fragment_safe[f]) begin
          return 0;
        end
      end
      return offset == got.size() && got.size() > 0;
    endfunction
  endclass

  // Counter with a certain and a possible count
  class urt_range;
    longint low;
    longint high;

    function void bump(bit certain, longint amount = 1);
      if (certain) begin
        low += amount;
      end
      high += amount;
    endfunction

    function void set(longint value);
      low = value;
      high = value;
    endfunction

    function bit holds(longint value);
      return value >= low && value <= high;
    endfunction
  endclass

  // One port partition
  class urt_port_model;
    int port;
    real core_period_ns;
    int serial;

    // GEM table
    bit gem_valid[256];
    logic [15:0] gem_port_id[256];
    logic [5:0] gem_tcont[256];

    // Delineator
    bit in_sync;
    int payload_left;
    bit fragment_active;
    bit fragment_certain;
    bit fragment_lf;
    bit fragment_word_certain;
    int fragment_index;
    urt_frame fragment_frame;

    // Reassembly
    urt_frame contexts[int];
    bit discard[256];
    bit gem_uncertain[256];
    int open_pages;
    int age_limit;
    int age_margin;
    int jitter;

    // Output
    urt_frame expected[$];
    real delivered_ns[$];

    // Counters and telemetry
    urt_range counters[C_COUNT];
    urt_range hist[256][16];
    urt_range frag_count[64];
    urt_range max_delay[64];

    function new(int port, real core_period_ns);
      this.port = port;
      this.core_period_ns = core_period_ns;
      this.jitter = 12;
      this.age_margin = 3000;
      foreach (counters[c]) begin
        counters[c] = new();
      end
      for (int g = 0; g < 256; g++) begin
        for (int b = 0; b < 16; b++) begin
          hist[g][b] = new();
        end
      end
      for (int t = 0; t < 64; t++) begin
        frag_count[t] = new();
        max_delay[t] = new();
      end
      core_reset();
    endfunction

    // Core reset: state, counters, tables and statistics
    function void core_reset();
      foreach (expected[i]) begin
        expected[i].loose = 1;
      end
      for (int g = 0; g < 256; g++) begin
        gem_valid[g] = 0;
        gem_port_id[g] = '0;
        gem_tcont[g] = '0;
        discard[g] = 0;
        gem_uncertain[g] = 0;
        for (int b = 0; b < 16; b++) begin
          hist[g][b].set(0);
        end
      end
      for (int t = 0; t < 64; t++) begin
        frag_count[t].set(0);
        max_delay[t].set(0);
      end
      foreach (counters[c]) begin
        counters[c].set(0);
      end
      contexts.delete();
      delivered_ns.delete();
      open_pages = 0;
      age_limit = 0;
      in_sync = 0;
      payload_left = 0;
      fragment_active = 0;
      fragment_frame = null;
    endfunction

    function void set_gem(int index, bit valid, logic [15:0] port_id, logic [5:0] tcont);
      gem_valid[index] = valid;
      gem_port_id[index] = port_id;
      gem_tcont[index] = tcont;
    endfunction

    function int open_contexts();
      return contexts.num();
    endfunction

    function int queued_pages();
      int total;
      total = 0;
      foreach (expected[i]) begin
        total += expected[i].pages();
      end
      return total;
    endfunction

    function int free_pages_low();
      int held;
      held = open_pages + queued_pages();
      if (fragment_frame != null && !fragment_frame.open) begin
        held += fragment_frame.pages();
      end
      return PAGES - held;
    endfunction

    function int frames_holding();
      int total;
      total = expected.size();
      foreach (contexts[key]) begin
        if (contexts[key].pages() > 0) begin
          total++;
        end
      end
      if (fragment_frame != null && !fragment_frame.open && fragment_frame.pages() > 0) begin
        total++;
      end
      return total;
    endfunction

    function int recently_delivered();
      while (delivered_ns.size() > 0 && delivered_ns[0] < $realtime - QUEUE_WINDOW_NS) begin
        void'(delivered_ns.pop_front());
      end
      return delivered_ns.size();
    endfunction

    function longint cycles(real from_ns, real to_ns);
      return longint'((to_ns - from_ns) / core_period_ns);
    endfunction

    // Drop a frame for a cause, and mark its GEM when the drop comes before its LF=1 fragment
    function void drop_frame(urt_frame frame, counter_e cause, bit certain, bit before_last);
      counters[cause].bump(certain);
      if (frame.open) begin
        open_pages -= frame.pages();
        if (contexts.exists(int'(frame.port_id))) begin
          contexts.delete(int'(frame.port_id));
        end
      end
      if (before_last) begin
        discard[frame.gem_index] = 1;
      end
      if (!certain) begin
        frame.loose = 1;
        gem_uncertain[frame.gem_index] = 1;
      end
      if (fragment_frame == frame) begin
        fragment_frame = null;
      end
    endfunction

    // Release contexts past the age limit
    function void age_scan(real now_ns);
      urt_frame aged[$];
      longint age;
      if (age_limit == 0) begin
        return;
      end
      foreach (contexts[key]) begin
        age = cycles(contexts[key].first_ns, now_ns);
        if (contexts[key] != fragment_frame && age > age_limit + age_margin) begin
          aged.push_back(contexts[key]);
        end
      end
      foreach (aged[i]) begin
        drop_frame(aged[i], C_DROP_AGED, !aged[i].loose, 1);
      end
    endfunction

    // Take a word as a header
    function void take_header(logic [63:0] word, real now_ns, bit certain);
      logic [63:0] corrected;
      hec_outcome_e outcome;
      int pli;
      logic [15:0] port_id;
      bit lf;
      int index;
      logic [5:0] tcont;
      urt_frame frame;
      longint age;
      bit word_certain;

      outcome = urt_hec::decode(word, corrected);
      case (outcome)
        OUT_CLEAN: counters[C_HEC_CLEAN].bump(certain);
        OUT_CORR1: counters[C_HEC_CORR1].bump(certain);
        OUT_CORR2: counters[C_HEC_CORR2].bump(certain);
        default: counters[C_HEC_REJECT].bump(certain);
      endcase
      if (outcome == OUT_REJECT) begin
        counters[C_LOD].bump(certain);
        in_sync = 0;
        return;
      end

      pli = int'(corrected[63:50]);
      port_id = corrected[47:32];
      lf = corrected[13];
      payload_left = pli;
      fragment_active = 0;
      fragment_frame = null;
      if (port_id == IDLE_PORT_ID || pli == 0) begin
        counters[C_IDLE].bump(certain);
        return;
      end

      index = int'(port_id[7:0]);
      if (!gem_valid[index] || gem_port_id[index] != port_id) begin
        counters[C_UNKNOWN].bump(certain);
        return;
      end
      tcont = gem_tcont[index];
      counters[C_FRAGMENTS].bump(certain);
      frag_count[tcont].bump(certain);
      word_certain = certain;
      if (gem_uncertain[index]) begin
        counters[C_DROP_DISCARD].bump(0);
      end
      certain = certain && !gem_uncertain[index];
      fragment_active = 1;
      fragment_lf = lf;
      fragment_index = index;
      fragment_word_certain = word_certain;

      // Age out this GEM's context first when it is clearly past the limit
      if (contexts.exists(int'(port_id)) && age_limit != 0) begin
        frame = contexts[int'(port_id)];
        age = cycles(frame.first_ns, now_ns);
        if (age > age_limit + age_margin) begin
          drop_frame(frame, C_DROP_AGED, certain && !frame.loose, 1);
        end else if (age > age_limit - jitter) begin
          frame.loose = 1;
          gem_uncertain[index] = 1;
          counters[C_DROP_AGED].bump(0);
          counters[C_DROP_DISCARD].bump(0);
          certain = 0;
        end
      end
      fragment_certain = certain;

      if (discard[index]) begin
        counters[C_DROP_DISCARD].bump(certain);
        if (lf) begin
          discard[index] = 0;
          if (word_certain && !contexts.exists(int'(port_id))) begin
            gem_uncertain[index] = 0;
          end
        end
        fragment_active = 0;
        return;
      end

      if (contexts.exists(int'(port_id))) begin
        frame = contexts[int'(port_id)];
        frame.last_ns = now_ns;
      end else begin
        if (!lf && contexts.num() >= CONTEXTS) begin
          counters[C_DROP_CONTEXT].bump(certain);
          discard[index] = 1;
          fragment_active = 0;
          return;
        end
        serial++;
        frame = new(port, serial, port_id, tcont, now_ns);
        frame.open = !lf;
        if (!lf) begin
          contexts[int'(port_id)] = frame;
        end
      end
      frame.fragment_starts.push_back(frame.bytes.size());
      frame.fragment_safe.push_back(certain);
      fragment_frame = frame;
      if (!certain) begin
        frame.loose = 1;
      end
      if (!word_certain) begin
        mark_risky(frame);
      end
    endfunction

    // Store one payload byte, taking a page when it starts one
    function void take_byte(logic [7:0] value);
      urt_frame frame;
      bit certain;
      frame = fragment_frame;
      if (frame == null) begin
        return;
      end
      certain = fragment_certain && !frame.loose;
      if (frame.bytes.size() % PAGE_BYTES == 0) begin
        if (frame.open && open_pages >= OPEN_PAGE_CAP) begin
          drop_frame(frame, C_DROP_CAP, certain, !fragment_lf);
          return;
        end
        if (PAGES - open_pages - (frame.open ? 0 : frame.pages()) <= 0) begin
          drop_frame(frame, C_DROP_PAGE, certain, !fragment_lf);
          return;
        end
        if (free_pages_low() <= 0) begin
          counters[C_DROP_PAGE].bump(0);
          frame.loose = 1;
          gem_uncertain[frame.gem_index] = 1;
        end
        if (frame.bytes.size() == 0 && frames_holding() + recently_delivered() >= QUEUE_FRAMES) begin
          counters[C_DROP_QUEUE].bump(0);
          frame.loose = 1;
          gem_uncertain[frame.gem_index] = 1;
        end
        if (frame.open) begin
          open_pages++;
        end
      end
      frame.bytes.push_back(value);
    endfunction

    // End the current fragment after its last payload byte
    function void end_fragment(real now_ns);
      urt_frame frame;
      longint delay;
      int bin_low;
      int bin_high;
      bit certain;
      frame = fragment_frame;
      fragment_active = 0;
      fragment_frame = null;
      if (frame == null || !fragment_lf) begin
        return;
      end
      certain = !frame.loose;
      if (frame.open) begin
        open_pages -= frame.pages();
        contexts.delete(int'(frame.port_id));
        frame.open = 0;
      end
      if (fragment_word_certain) begin
        gem_uncertain[frame.gem_index] = 0;
      end
      delay = cycles(frame.first_ns, frame.last_ns);
      counters[C_FRAMES_DONE].bump(certain);
      if (frame.fragment_starts.size() == 1) begin
        bin_low = 0;
        bin_high = 0;
        delay = 0;
      end else begin
        bin_low = delay_bin(delay - jitter);
        bin_high = delay_bin(delay + jitter);
      end
      if (bin_low == bin_high) begin
        hist[frame.gem_index][bin_low].bump(certain);
      end else begin
        hist[frame.gem_index][bin_low].bump(0);
        hist[frame.gem_index][bin_high].bump(0);
      end
      raise_max_delay(frame.tcont, delay, certain);
      expected.push_back(frame);
    endfunction

    function void raise_max_delay(int tcont, longint delay, bit certain);
      longint low;
      longint high;
      low = (delay == 0) ? 0 : delay - jitter;
      high = (delay == 0) ? 0 : delay + jitter;
      if (certain && low > max_delay[tcont].low) begin
        max_delay[tcont].low = low;
      end
      if (high > max_delay[tcont].high) begin
        max_delay[tcont].high = high;
      end
    endfunction

    // End the fragment in progress as truncated
    function void truncate(bit certain);
      urt_frame frame;
      frame = fragment_frame;
      if (fragment_active && frame != null) begin
        drop_frame(frame, C_DROP_TRUNC, certain && fragment_certain && !frame.loose, !fragment_lf);
      end
      fragment_active = 0;
      fragment_frame = null;
      payload_left = 0;
    endfunction

    // One valid lane word, in order of arrival
    function void lane_word(logic [63:0] word, bit soa, real now_ns, bit certain);
      int count;
      age_scan(now_ns);
      if (soa) begin
        if (in_sync && payload_left > 0) begin
          truncate(certain);
        end
        in_sync = 1;
        take_header(word, now_ns, certain);
        return;
      end
      if (!in_sync) begin
        return;
      end
      if (payload_left == 0) begin
        take_header(word, now_ns, certain);
        return;
      end
      count = (payload_left > 8) ? 8 : payload_left;
      if (fragment_active) begin
        if (!certain && fragment_frame != null) begin
          mark_risky(fragment_frame);
        end
        for (int b = 0; b < count; b++) begin
          take_byte(word[63 - 8 * b -: 8]);
        end
      end
      payload_left -= count;
      if (payload_left == 0 && fragment_active) begin
        end_fragment(now_ns);
      end
    endfunction

    // A frame that met a reset may be dropped or lose a fragment
    function void mark_risky(urt_frame frame);
      if (frame.risky) begin
        return;
      end
      frame.risky = 1;
      frame.loose = 1;
      gem_uncertain[frame.gem_index] = 1;
      counters[C_DROP_TRUNC].bump(0);
      if (frame.fragment_safe.size() > 0) begin
        frame.fragment_safe[frame.fragment_safe.size() - 1] = 0;
      end
    endfunction

    // Lane reset: the fragment in progress ends truncated and the lane waits for a start of allocation
    function void rx_reset();
      if (fragment_frame != null) begin
        mark_risky(fragment_frame);
      end
      if (in_sync && payload_left > 0) begin
        truncate(0);
      end
      in_sync = 0;
      payload_left = 0;
      fragment_active = 0;
      fragment_frame = null;
    endfunction

    // Frame seen on the stream: 1 when it matches, 0 when the model may not have seen it yet, -1 when wrong
    function int deliver(logic [15:0] port_id, logic [5:0] tcont, logic [7:0] got[$],
                         output urt_frame matched, output string problem);
      int found;
      int mandatory;
      int differ;
      matched = null;
      problem = "";
      found = -1;
      mandatory = -1;
      foreach (expected[i]) begin
        if (expected[i].port_id == port_id && expected[i].tcont == tcont && expected[i].accepts(got)) begin
          found = i;
          break;
        end
        if (!expected[i].loose) begin
          mandatory = i;
          break;
        end
      end
      if (found >= 0) begin
        repeat (found) begin
          void'(expected.pop_front());
        end
        matched = expected.pop_front();
        matched.delivered = 1;
        delivered_ns.push_back($realtime);

        // A loose frame may have left around a core reset that cleared the counters
        counters[C_FRAMES_OUT].bump(!matched.loose);
        if (matched.loose && counters[C_FRAMES_DONE].low < counters[C_FRAMES_DONE].high) begin
          counters[C_FRAMES_DONE].low++;
        end
        return 1;
      end
      if (mandatory < 0) begin
        return 0;
      end
      differ = 0;
      while (differ < got.size() && differ < expected[mandatory].bytes.size() &&
             got[differ] === expected[mandatory].bytes[differ]) begin
        differ++;
      end
      problem = $sformatf("port %0d sent Port-ID 0x%04h T-CONT %0d with %0d bytes where Port-ID 0x%04h T-CONT %0d with %0d bytes was due (first %0d bytes agree)",
                          port, port_id, tcont, got.size(), expected[mandatory].port_id, expected[mandatory].tcont,
                          expected[mandatory].bytes.size(), differ);
      repeat (mandatory + 1) begin
        void'(expected.pop_front());
      end
      return -1;
    endfunction

    // Frames that must still leave
    function int mandatory_left();
      int total;
      total = 0;
      foreach (expected[i]) begin
        if (!expected[i].loose) begin
          total++;
        end
      end
      return total;
    endfunction

    // Forget loose frames that never left
    function void settle();
      urt_frame keep[$];
      foreach (expected[i]) begin
        if (!expected[i].loose) begin
          keep.push_back(expected[i]);
        end
      end
      expected = keep;
    endfunction

    function logic [31:0] status_idle();
      return {6'b0, 9'(open_pages), 9'(PAGES - open_pages), 8'(contexts.num())};
    endfunction
  endclass

  // Count-min sketch with copies A and B
  // Each record raises every counter of its key to max(counter, minimum of the key's four counters + bytes).
  // The order of updates is free, so a counter is known exactly only where no order can change it. A counter
  // that no other key uses always equals its key's bytes and is the key's minimum, so a counter on which only
  // keys with such a counter of their own meet ends at the largest byte count of those keys.
  class urt_sketch_model;
    int active;
    bit ready;
    bit dropped[2];
    longint key_bytes[2][string];
    int key_row_index[2][string][4];
    int key_port[2][string];
    logic [15:0] key_port_id[2][string];
    longint counter_sum[2][4][int];
    longint counter_max[2][4][int];
    longint counter_update[2][4][int];
    string counter_keys[2][4][int][$];

    function new();
      reset();
    endfunction

    function void reset();
      active = 0;
      ready = 1;
      for (int c = 0; c < 2; c++) begin
        clear_copy(c);
      end
    endfunction

    function void clear_copy(int copy);
      dropped[copy] = 0;
      key_bytes[copy].delete();
      key_row_index[copy].delete();
      key_port[copy].delete();
      key_port_id[copy].delete();
      for (int r = 0; r < 4; r++) begin
        counter_sum[copy][r].delete();
        counter_max[copy][r].delete();
        counter_update[copy][r].delete();
        counter_keys[copy][r].delete();
      end
    endfunction

    static function string key_name(logic [145:0] key_bits);
      return $sformatf("%037h", key_bits);
    endfunction

    function longint bound(longint value);
      return (value > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : value;
    endfunction

    // A completed frame's record in a given copy, applied as a conservative update in arrival order
    function void record(int copy, int port, logic [15:0] port_id, logic [7:0] bytes[$]);
      logic [145:0] key_bits;
      logic [43:0] hash_bits;
      string name;
      int index[4];
      longint least;
      bit fresh;
      key_bits = urt_h3::key(port, port_id, bytes);
      hash_bits = urt_h3::hash(key_bits);
      name = key_name(key_bits);
      fresh = !key_bytes[copy].exists(name);
      if (fresh) begin
        key_bytes[copy][name] = 0;
        key_port[copy][name] = port;
        key_port_id[copy][name] = port_id;
      end
      key_bytes[copy][name] += bytes.size();
      least = 64'hFFFF_FFFF;
      for (int r = 0; r < 4; r++) begin
        index[r] = urt_h3::index(hash_bits, r);
        if (!counter_sum[copy][r].exists(index[r])) begin
          counter_sum[copy][r][index[r]] = 0;
          counter_max[copy][r][index[r]] = 0;
          counter_update[copy][r][index[r]] = 0;
        end
        if (fresh) begin
          counter_keys[copy][r][index[r]].push_back(name);
        end
        key_row_index[copy][name][r] = index[r];
        if (counter_update[copy][r][index[r]] < least) begin
          least = counter_update[copy][r][index[r]];
        end
      end
      for (int r = 0; r < 4; r++) begin
        counter_sum[copy][r][index[r]] += bytes.size();
        if (key_bytes[copy][name] > counter_max[copy][r][index[r]]) begin
          counter_max[copy][r][index[r]] = key_bytes[copy][name];
        end
        if (bound(least + bytes.size()) > counter_update[copy][r][index[r]]) begin
          counter_update[copy][r][index[r]] = bound(least + bytes.size());
        end
      end
    endfunction

    // Keys of a copy that came from one Port-ID of a port
    function void keys_of(int copy, int port, logic [15:0] port_id, ref string names[$]);
      names.delete();
      foreach (key_port[copy][name]) begin
        if (key_port[copy][name] == port && key_port_id[copy][name] == port_id) begin
          names.push_back(name);
        end
      end
    endfunction

    // Whether a key has a counter that no other key of the copy uses
    function bit owns_counter(int copy, string name);
      for (int r = 0; r < 4; r++) begin
        if (counter_keys[copy][r][key_row_index[copy][name][r]].size() == 1) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Check one counter of a copy: exact when no order of updates can change it, else at least its largest
    // key and at most the sum of its keys
    function string check(int copy, int row, int index, logic [31:0] value);
      longint low;
      longint high;
      low = 0;
      high = 0;
      if (counter_sum[copy][row].exists(index)) begin
        high = bound(counter_sum[copy][row][index]);
        low = dropped[copy] ? 0 : bound(counter_max[copy][row][index]);
        if (exact(copy, row, index)) begin
          if (counter_update[copy][row][index] != low) begin
            return $sformatf("the sketch model gives %0d in order and %0d by its largest key for copy %s row %0d counter %0d",
                             counter_update[copy][row][index], low, copy ? "B" : "A", row, index);
          end
          high = low;
        end
      end
      if (longint'(value) < low || longint'(value) > high) begin
        if (low == high) begin
          return $sformatf("sketch copy %s row %0d counter %0d reads %0d, expected %0d",
                           copy ? "B" : "A", row, index, value, low);
        end
        return $sformatf("sketch copy %s row %0d counter %0d reads %0d, expected %0d to %0d",
                         copy ? "B" : "A", row, index, value, low, high);
      end
      return "";
    endfunction

    function bit exact(int copy, int row, int index);
      if (dropped[copy]) begin
        return 0;
      end
      foreach (counter_keys[copy][row][index][k]) begin
        if (!owns_counter(copy, counter_keys[copy][row][index][k])) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  // Key and indices of a flow
  function automatic void flow_indices(int port, logic [15:0] port_id, logic [7:0] bytes[$],
                                       output int indices[4]);
    logic [43:0] hash_bits;
    hash_bits = urt_h3::hash(urt_h3::key(port, port_id, bytes));
    for (int r = 0; r < 4; r++) begin
      indices[r] = urt_h3::index(hash_bits, r);
    end
  endfunction

  // The quad: four ports, the sketch and the top's counters
  class urt_quad_model;
    urt_port_model ports[4];
    urt_sketch_model sketch;
    longint merge_frames[4];
    longint epochs;

    function new(real core_period_ns);
      for (int p = 0; p < 4; p++) begin
        ports[p] = new(p, core_period_ns);
      end
      sketch = new();
      core_reset();
    endfunction

    function void core_reset();
      for (int p = 0; p < 4; p++) begin
        ports[p].core_reset();
        merge_frames[p] = 0;
      end
      sketch.reset();
      epochs = 0;
    endfunction
  endclass

endpackage
