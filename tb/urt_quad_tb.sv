// Quad testbench
`timescale 1ns/1ps

module urt_quad_tb;
  import urt_ref_pkg::*;

  // Run settings
  real core_period;
  string test_name;
  int seed;
  int errors;
  urt_quad_model model;

  // Clocks and resets
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic rx_clk[4];
  logic rx_rst_n[4];
  logic [31:0] rx_data[4];
  logic rx_ctl[4];
  real rx_period[4];
  real rx_phase[4];
  longint core_cycle;
  event axi_tick;

  // Frame stream
  logic fs_valid;
  logic fs_ready;
  logic [127:0] fs_data;
  logic fs_sop;
  logic fs_eop;
  logic [3:0] fs_bytes;
  logic [1:0] fs_port;
  logic [15:0] fs_port_id;
  logic [5:0] fs_tcont;

  // AXI4-Lite
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [19:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [19:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // Scan, held off
  logic [17:0] scan_out_core;
  logic [3:0] scan_out_rx;
  logic scan_out_axi;

  urt_quad dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .rx_clk0(rx_clk[0]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_data0(rx_data[0]),
    .rx_ctl0(rx_ctl[0]),
    .rx_clk1(rx_clk[1]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_data1(rx_data[1]),
    .rx_ctl1(rx_ctl[1]),
    .rx_clk2(rx_clk[2]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_data2(rx_data[2]),
    .rx_ctl2(rx_ctl[2]),
    .rx_clk3(rx_clk[3]),
    .rx_rst_n3(rx_rst_n[3]),
    .rx_data3(rx_data[3]),
    .rx_ctl3(rx_ctl[3]),
    .fs_valid(fs_valid),
    .fs_ready(fs_ready),
    .fs_data(fs_data),
    .fs_sop(fs_sop),
    .fs_eop(fs_eop),
    .fs_bytes(fs_bytes),
    .fs_port(fs_port),
    .fs_port_id(fs_port_id),
    .fs_tcont(fs_tcont),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in_core(18'b0),
    .scan_out_core(scan_out_core),
    .scan_in_rx(4'b0),
    .scan_out_rx(scan_out_rx),
    .scan_in_axi(1'b0),
    .scan_out_axi(scan_out_axi)
  );

  // Reporting

  task automatic note(string text);
    $display("[%0t] %s: %s", $realtime, test_name, text);
  endtask

  task automatic fail(string text);
    errors++;
    $display("[%0t] BENCH FAIL %s: %s", $realtime, test_name, text);
    $error("%s", text);
  endtask

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  // Clocks

  // Generate core_clk and axi_clk with rising edges aligned
  initial begin : clocks
    longint half;
    core_clk = 0;
    axi_clk = 0;
    core_cycle = 0;
    half = 0;
    wait (core_period > 0);
    forever begin
      half++;
      wait_until(half * core_period / 2.0);
      if (half % 2 == 0) begin
        core_clk = 1;
        axi_clk = !axi_clk;
        core_cycle++;
      end else begin
        core_clk = 0;
        if (!axi_clk) begin
          ->axi_tick;
        end
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic axi_ticks(int count);
    repeat (count) @(axi_tick);
  endtask

  // Lanes

  // Lane words waiting to be driven: {valid, start of allocation, data}
  logic [65:0] lane_queue[4][$];
  bit lane_risky[4];
  bit lane_noise[4];
  bit trace_lanes[4];
  real lane_next_drive[4];
  event lane_pop[4];
  longint lane_valid_words[4];
  longint lane_idle_words[4];
  real lane_first_ns[4];
  real lane_last_ns[4];
  bit lane_measure[4];

  // A still lane keeps its clock low, from time 0 until the flag falls
  bit lane_still[4];

  // Words driven but not yet given to the model, so that a reset can still mark them
  logic [65:0] pend_word[4][$];
  real pend_time[4][$];
  bit pend_risky[4][$];
  localparam int MODEL_LAG = 24;

  task automatic feed_model(int port);
    logic [65:0] word;
    real time_ns;
    bit risky;
    word = pend_word[port][0];
    pend_word[port].delete(0);
    time_ns = pend_time[port].pop_front();
    risky = pend_risky[port].pop_front();
    model.ports[port].lane_word(word[63:0], word[64], time_ns, !risky);
  endtask

  task automatic flush_model(int port);
    while (pend_word[port].size() > 0) begin
      feed_model(port);
    end
  endtask

  task automatic flush_all_models();
    for (int p = 0; p < 4; p++) begin
      flush_model(p);
    end
  endtask

  task automatic mark_pending_risky(int port);
    foreach (pend_risky[port][i]) begin
      pend_risky[port][i] = 1;
    end
  endtask

  function automatic logic [65:0] idle_lane_word(int port);
    logic [65:0] word;
    word = '0;
    if (lane_noise[port]) begin
      word[63:0] = {$urandom(), $urandom()};
      word[64] = $urandom_range(0, 1);
    end
    return word;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    // Drive a lane: half words a quarter period away from the edges
    initial begin : driver
      real rise;
      real period;
      logic [65:0] word;
      bit active;
      rx_clk[lane] = 0;
      rx_ctl[lane] = 0;
      rx_data[lane] = '0;
      word = '0;
      wait (core_period > 0);
      period = rx_period[lane];
      wait (!lane_still[lane]);

      // A lane clock that starts late keeps its phase
      rise = rx_phase[lane] + period;
      while (rise - period / 4.0 < $realtime) begin
        rise += period;
      end
      forever begin
        // An idle lane whose inputs stay zero wakes only at its clock edges, to save simulator steps
        active = lane_queue[lane].size() > 0 || lane_noise[lane] || word != '0;
        lane_next_drive[lane] = active ? rise : rise + period;
        ->lane_pop[lane];
        if (active) begin
          wait_until(rise - period / 4.0);
          // Read the head before deleting it: the simulator's pop_front returns zero for the last wide element
          if (lane_queue[lane].size() > 0) begin
            word = lane_queue[lane][0];
            lane_queue[lane].delete(0);
          end else begin
            word = idle_lane_word(lane);
          end
          rx_data[lane] = word[63:32];
          rx_ctl[lane] = word[65];
        end
        wait_until(rise);
        rx_clk[lane] = 1;
        if (trace_lanes[lane]) begin
          note($sformatf("lane %0d %s word %016h%s, %0d queued", lane, word[65] ? "valid" : "idle", word[63:0],
                         word[64] ? " start of allocation" : "", lane_queue[lane].size()));
        end
        if (word[65]) begin
          pend_word[lane].push_back(word);
          pend_time[lane].push_back(rise);
          pend_risky[lane].push_back(lane_risky[lane]);
          if (pend_word[lane].size() > MODEL_LAG) begin
            feed_model(lane);
          end
        end
        if (lane_measure[lane]) begin
          if (word[65]) begin
            if (lane_valid_words[lane] == 0) begin
              lane_first_ns[lane] = rise;
            end
            lane_valid_words[lane]++;
            lane_last_ns[lane] = rise + period;
          end else if (lane_valid_words[lane] > 0) begin
            lane_idle_words[lane]++;
          end
        end
        if (active) begin
          wait_until(rise + period / 4.0);
          rx_data[lane] = word[31:0];
          rx_ctl[lane] = word[64];
        end
        wait_until(rise + period / 2.0);
        rx_clk[lane] = 0;
        rise += period;
      end
    end
  end

  // Frame stream sink

  int ready_percent;
  bit ready_hold;
  bit sink_in_frame;
  urt_frame sink_frame;
  urt_frame got_frames[4][$];
  longint sink_frames[4];
  int sent_gem[4][256];
  longint sink_beats;
  int core_reset_cycles;

  task automatic match_port(int port);
    string problem;
    urt_frame frame;
    urt_frame matched;
    int status;
    while (got_frames[port].size() > 0) begin
      frame = got_frames[port][0];
      status = model.ports[port].deliver(frame.port_id, frame.tcont, frame.bytes, matched, problem);
      if (status == 1) begin
        void'(got_frames[port].pop_front());
      end else if (status == 0) begin
        break;
      end else begin
        fail(problem);
        void'(got_frames[port].pop_front());
      end
    end
  endtask

  task automatic take_beat();
    int count;
    if (!sink_in_frame) begin
      if (!fs_sop) begin
        fail("a beat without fs_sop starts a frame");
      end
      // Set the fields after new: the simulator passes a part of a wide signal to new unmasked
      sink_frame = new(0, 0, 16'h0, 6'h0, $realtime);
      sink_frame.port = int'(fs_port);
      sink_frame.port_id = fs_port_id;
      sink_frame.gem_index = int'(fs_port_id[7:0]);
      sink_frame.tcont = fs_tcont;
      sink_in_frame = 1;
    end else begin
      if (fs_sop) begin
        fail("fs_sop inside a frame");
      end
      if (int'(fs_port) != sink_frame.port || fs_port_id != sink_frame.port_id || fs_tcont != sink_frame.tcont) begin
        fail($sformatf("frame of port %0d Port-ID 0x%04h changed fs_port, fs_port_id or fs_tcont to %0d 0x%04h %0d",
                       sink_frame.port, sink_frame.port_id, fs_port, fs_port_id, fs_tcont));
      end
    end
    if (!fs_eop && fs_bytes != 0) begin
      fail($sformatf("fs_bytes is %0d on a beat that is not the last", fs_bytes));
    end
    count = (fs_eop && fs_bytes != 0) ? int'(fs_bytes) : 16;
    for (int b = 0; b < 16; b++) begin
      if (b < count) begin
        sink_frame.bytes.push_back(fs_data[127 - 8 * b -: 8]);
      end else if (fs_data[127 - 8 * b -: 8] != 0) begin
        fail($sformatf("byte %0d after the last valid byte of a frame is 0x%02h, not zero", b, fs_data[127 - 8 * b -: 8]));
      end
    end
    sink_beats++;
    if (fs_eop) begin
      sink_in_frame = 0;
      sink_frames[sink_frame.port]++;
      sent_gem[sink_frame.port][sink_frame.gem_index]++;
      model.merge_frames[sink_frame.port]++;
      model.sketch.record(model.sketch.active, sink_frame.port, sink_frame.port_id, sink_frame.bytes);
      got_frames[sink_frame.port].push_back(sink_frame);
      match_port(sink_frame.port);
    end
  endtask

  // Take beats at the falling edge, where the stream has settled since the rising edge
  initial begin : sink
    bit valid_before;
    bit last_valid;
    bit last_taken;
    logic [127:0] last_data;
    logic [31:0] last_side;
    fs_ready = 0;
    ready_percent = 100;
    ready_hold = 0;
    sink_in_frame = 0;
    last_valid = 0;
    last_taken = 0;
    core_reset_cycles = 0;
    wait (core_period > 0);
    forever begin
      @(negedge core_clk);
      if (!core_rst_n) begin
        core_reset_cycles++;
        if (sink_in_frame) begin
          sink_in_frame = 0;
        end
        if (core_reset_cycles > 6 && fs_valid === 1'b1) begin
          fail("fs_valid is high while core_rst_n is asserted");
        end
        last_valid = 0;
        fs_ready = $urandom_range(0, 1);
        continue;
      end
      core_reset_cycles = 0;
      valid_before = fs_valid;
      if (last_valid && !last_taken) begin
        if (fs_valid !== 1'b1 || fs_data !== last_data || {fs_sop, fs_eop, fs_bytes, fs_port, fs_port_id, fs_tcont} !== last_side) begin
          fail("fs_valid fell or the beat changed before it moved");
        end
      end
      fs_ready = !ready_hold && ($urandom_range(1, 100) <= ready_percent);

      // Look for a path from fs_ready to fs_valid on some cycles only, to save simulator steps
      if ($urandom_range(0, 15) == 0) begin
        #(core_period / 4.0);
        if (fs_valid !== valid_before) begin
          fail("fs_valid changed with fs_ready between clock edges");
        end
      end
      last_valid = (fs_valid === 1'b1);
      last_taken = last_valid && fs_ready;
      last_data = fs_data;
      last_side = {fs_sop, fs_eop, fs_bytes, fs_port, fs_port_id, fs_tcont};
      if (last_taken) begin
        take_beat();
      end
    end
  end

  // AXI4-Lite master

  // One server per channel pair carries out transfers that the tasks below post to it
  bit write_busy;
  bit read_busy;
  int bready_stall;
  int rready_stall;
  localparam int AXI_TIMEOUT = 1000;
  real last_aw_time;
  real last_ar_time;

  bit write_start;
  bit write_done;
  logic [19:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_aw_lead;
  int write_w_lead;
  logic [1:0] write_resp;
  bit write_abandoned;

  bit read_start;
  bit read_done;
  logic [19:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_resp;
  bit read_abandoned;

  initial begin : write_server
    bit aw_done;
    bit w_done;
    bit b_done;
    bit b_seen;
    logic [1:0] b_resp_seen;
    int ticks;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    write_start = 0;
    write_done = 0;
    forever begin
      @(axi_tick);
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_bready = 0;
      if (!write_start) begin
        continue;
      end
      write_start = 0;
      aw_done = 0;
      w_done = 0;
      b_done = 0;
      b_seen = 0;
      write_abandoned = 0;
      write_resp = 2'bxx;
      ticks = 0;
      while (1) begin
        if (aw_done) begin
          s_axi_awvalid = 0;
        end
        if (w_done) begin
          s_axi_wvalid = 0;
        end
        if (!axi_rst_n) begin
          s_axi_awvalid = 0;
          s_axi_wvalid = 0;
          s_axi_bready = 0;
          write_abandoned = 1;
          break;
        end
        if (b_seen && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_resp_seen)) begin
          fail($sformatf("BVALID fell or BRESP changed before B moved (write to 0x%05h)", write_address));
        end
        if (!aw_done && ticks >= write_aw_lead) begin
          s_axi_awvalid = 1;
          s_axi_awaddr = write_address;
        end
        if (!w_done && ticks >= write_w_lead) begin
          s_axi_wvalid = 1;
          s_axi_wdata = write_data;
          s_axi_wstrb = write_strobe;
        end
        s_axi_bready = aw_done && w_done && ($urandom_range(1, 100) > bready_stall);

        // Sample the slave at the tick itself: its outputs come from registers and hold since the last edge
        if (s_axi_bvalid === 1'b1 && !(aw_done && w_done)) begin
          fail($sformatf("BVALID before the write to 0x%05h was accepted", write_address));
        end
        if (s_axi_awvalid && s_axi_awready === 1'b1) begin
          aw_done = 1;
          last_aw_time = $realtime;
        end
        if (s_axi_wvalid && s_axi_wready === 1'b1) begin
          w_done = 1;
        end
        if (s_axi_bvalid === 1'b1) begin
          b_seen = 1;
          b_resp_seen = s_axi_bresp;
          if (s_axi_bready) begin
            write_resp = s_axi_bresp;
            break;
          end
        end
        ticks++;
        if (ticks > AXI_TIMEOUT) begin
          fail($sformatf("write to 0x%05h got no response", write_address));
          write_abandoned = 1;
          break;
        end
        @(axi_tick);
      end
      write_done = 1;
    end
  end

  initial begin : read_server
    bit ar_done;
    bit r_seen;
    logic [33:0] r_seen_value;
    int ticks;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    s_axi_araddr = '0;
    read_start = 0;
    read_done = 0;
    forever begin
      @(axi_tick);
      s_axi_arvalid = 0;
      s_axi_rready = 0;
      if (!read_start) begin
        continue;
      end
      read_start = 0;
      ar_done = 0;
      r_seen = 0;
      read_abandoned = 0;
      read_resp = 2'bxx;
      read_data = 'x;
      ticks = 0;
      while (1) begin
        if (ar_done) begin
          s_axi_arvalid = 0;
        end
        if (!axi_rst_n) begin
          s_axi_arvalid = 0;
          s_axi_rready = 0;
          read_abandoned = 1;
          break;
        end
        if (r_seen && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_seen_value)) begin
          fail($sformatf("RVALID fell or R changed before R moved (read of 0x%05h)", read_address));
        end
        if (!ar_done) begin
          s_axi_arvalid = 1;
          s_axi_araddr = read_address;
        end
        s_axi_rready = ar_done && ($urandom_range(1, 100) > rready_stall);

        // Sample the slave at the tick itself, as the write server does
        if (s_axi_rvalid === 1'b1 && !ar_done) begin
          fail($sformatf("RVALID before the read of 0x%05h was accepted", read_address));
        end
        if (s_axi_arvalid && s_axi_arready === 1'b1) begin
          ar_done = 1;
          last_ar_time = $realtime;
        end
        if (s_axi_rvalid === 1'b1) begin
          r_seen = 1;
          r_seen_value = {s_axi_rresp, s_axi_rdata};
          if (s_axi_rready) begin
            read_data = s_axi_rdata;
            read_resp = s_axi_rresp;
            break;
          end
        end
        ticks++;
        if (ticks > AXI_TIMEOUT) begin
          fail($sformatf("read of 0x%05h got no response", read_address));
          read_abandoned = 1;
          break;
        end
        @(axi_tick);
      end
      read_done = 1;
    end
  end

  task automatic axi_write(input logic [19:0] address, input logic [31:0] data, output logic [1:0] resp,
                           output bit abandoned, input logic [3:0] strobe = 4'hF, input int aw_lead = 0,
                           input int w_lead = 0);
    while (write_busy) begin
      wait (!write_busy);
    end
    write_busy = 1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_aw_lead = aw_lead;
    write_w_lead = w_lead;
    write_done = 0;
    write_start = 1;
    wait (write_done);
    resp = write_resp;
    abandoned = write_abandoned;
    write_busy = 0;
  endtask

  task automatic axi_read(input logic [19:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output bit abandoned);
    while (read_busy) begin
      wait (!read_busy);
    end
    read_busy = 1;
    read_address = address;
    read_done = 0;
    read_start = 1;
    wait (read_done);
    data = read_data;
    resp = read_resp;
    abandoned = read_abandoned;
    read_busy = 0;
  endtask

  // Watch for responses that no transfer asked for, and for ports that accept during a reset
  int axi_reset_ticks;
  int core_reset_ticks;
  initial begin : axi_monitor
    write_busy = 0;
    read_busy = 0;
    bready_stall = 0;
    rready_stall = 0;
    axi_reset_ticks = 0;
    core_reset_ticks = 0;
    forever begin
      @(axi_tick);
      axi_reset_ticks = axi_rst_n ? 0 : axi_reset_ticks + 1;
      core_reset_ticks = core_rst_n ? 0 : core_reset_ticks + 1;
      if (axi_reset_ticks > 4 || core_reset_ticks > 4) begin
        if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1) begin
          fail($sformatf("an AXI ready is high during a reset (AW %b W %b AR %b)", s_axi_awready, s_axi_wready, s_axi_arready));
        end
      end
      if (axi_reset_ticks > 4 && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)) begin
        fail("BVALID or RVALID is high during axi_rst_n");
      end
      if (axi_rst_n && core_reset_ticks == 0 && axi_reset_ticks == 0) begin
        if (s_axi_bvalid === 1'b1 && !write_busy) begin
          fail("BVALID with no write outstanding");
        end
        if (s_axi_rvalid === 1'b1 && !read_busy) begin
          fail("RVALID with no read outstanding");
        end
      end
    end
  end

  // Register access that must succeed
  task automatic reg_write(logic [19:0] address, logic [31:0] data);
    logic [1:0] resp;
    bit abandoned;
    axi_write(address, data, resp, abandoned);
    if (!abandoned && resp !== RESP_OKAY) begin
      fail($sformatf("write of 0x%08h to 0x%05h answered %b", data, address, resp));
    end
  endtask

  task automatic reg_read(input logic [19:0] address, output logic [31:0] data);
    logic [1:0] resp;
    bit abandoned;
    axi_read(address, data, resp, abandoned);
    if (!abandoned && resp !== RESP_OKAY) begin
      fail($sformatf("read of 0x%05h answered %b", address, resp));
    end
  endtask

  task automatic expect_read(logic [19:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s at 0x%05h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  task automatic expect_range(logic [19:0] address, urt_range range, string what);
    logic [31:0] data;
    longint low;
    longint high;
    reg_read(address, data);
    low = (range.low > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : range.low;
    high = (range.high > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : range.high;
    if (longint'(data) < low || longint'(data) > high) begin
      if (low == high) begin
        fail($sformatf("%s reads %0d, expected %0d", what, data, low));
      end else begin
        fail($sformatf("%s reads %0d, expected %0d to %0d", what, data, low, high));
      end
    end
  endtask

  // Writes posted in order to the write channel, so that reads can go on beside them
  logic [19:0] posted_address[$];
  logic [31:0] posted_data[$];
  int posted_count;
  int posted_done;

  initial begin : poster
    posted_count = 0;
    posted_done = 0;
    forever begin
      wait (posted_address.size() > 0);
      reg_write(posted_address[0], posted_data[0]);
      posted_address.delete(0);
      posted_data.delete(0);
      posted_done++;
    end
  end

  task automatic post_write(logic [19:0] address, logic [31:0] data);
    posted_address.push_back(address);
    posted_data.push_back(data);
    posted_count++;
  endtask

  // Wait until the first count of posted writes have been answered
  task automatic wait_posted(int count);
    wait (posted_done >= count);
  endtask

  // Resets

  task automatic mark_core_reset();
    for (int p = 0; p < 4; p++) begin
      mark_pending_risky(p);
      flush_model(p);
      lane_risky[p] = 1;
    end
    model.core_reset();
  endtask

  task automatic mark_rx_reset(int port);
    mark_pending_risky(port);
    flush_model(port);
    lane_risky[port] = 1;
    model.ports[port].rx_reset();
  endtask

  // Reset everything for longer than the longest minimum, then wait for the lanes
  task automatic reset_all();
    core_rst_n = 0;
    axi_rst_n = 0;
    for (int p = 0; p < 4; p++) begin
      rx_rst_n[p] = 0;
    end
    mark_core_reset();

    // The core reset clears the GEM tables, so a test that follows another plans them anew
    foreach (plan_valid[p, g]) begin
      plan_valid[p][g] = 0;
    end
    axi_ticks(260);
    wait_until($realtime + 0.2);
    core_rst_n = 1;
    axi_rst_n = 1;
    for (int p = 0; p < 4; p++) begin
      rx_rst_n[p] = 1;
    end
    wait_until($realtime + 20 * rx_period[0]);
    for (int p = 0; p < 4; p++) begin
      lane_risky[p] = 0;
    end
  endtask

  // Stimulus

  logic [15:0] plan_port_id[4][256];
  logic [5:0] plan_tcont[4][256];
  bit plan_valid[4][256];

  function automatic logic [15:0] port_id_of(int port, int index);
    return {8'(8'h10 + 8'(port * 16) + 8'(index % 16)), 8'(index)};
  endfunction

  task automatic set_gem(int port, int index, logic [15:0] port_id, logic [5:0] tcont, bit valid = 1);
    flush_model(port);
    reg_write(gem_address(port, index), {valid, 9'b0, tcont, port_id});
    model.ports[port].set_gem(index, valid, port_id, tcont);
    plan_port_id[port][index] = port_id;
    plan_tcont[port][index] = tcont;
    plan_valid[port][index] = valid;
  endtask

  task automatic set_gems(int port, int first, int count, int tcont_base = 0, int tcont_step = 1);
    for (int g = first; g < first + count; g++) begin
      set_gem(port, g, port_id_of(port, g), 6'((tcont_base + (g - first) * tcont_step) % 64));
    end
  endtask

  // Write the planned GEM table again after a core reset
  task automatic restore_gems();
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 256; g++) begin
        if (plan_valid[p][g]) begin
          set_gem(p, g, plan_port_id[p][g], plan_tcont[p][g]);
        end
      end
    end
  endtask

  task automatic set_age_limit(int port, int limit);
    flush_model(port);
    reg_write(port_address(port, PORT_AGE_LIMIT), 32'(limit));
    model.ports[port].age_limit = limit;
  endtask

  function automatic urt_fragment fragment(logic [15:0] port_id, bit lf, int bytes);
    urt_fragment piece;
    piece = new(port_id, lf);
    for (int b = 0; b < bytes; b++) begin
      piece.payload.push_back(8'($urandom()));
    end
    return piece;
  endfunction

  // Split a frame of the given size at byte offsets
  function automatic void split_frame(logic [15:0] port_id, int bytes, int cuts[$], ref urt_fragment pieces[$]);
    int start;
    int stop;
    start = 0;
    for (int c = 0; c <= cuts.size(); c++) begin
      stop = (c < cuts.size()) ? cuts[c] : bytes;
      pieces.push_back(fragment(port_id, c == cuts.size(), stop - start));
      start = stop;
    end
  endfunction

  function automatic int burst_words(urt_fragment pieces[$]);
    int total;
    total = 0;
    foreach (pieces[i]) begin
      total += pieces[i].words();
    end
    return total;
  endfunction

  // Queue one allocation: its first word carries the start of allocation
  task automatic queue_burst(int port, urt_fragment pieces[$], bit soa = 1);
    logic [63:0] words[$];
    foreach (pieces[i]) begin
      pieces[i].append_words(words);
    end
    foreach (words[i]) begin
      lane_queue[port].push_back({1'b1, soa && (i == 0), words[i]});
    end
  endtask

  task automatic queue_words(int port, logic [63:0] words[$], bit soa = 1);
    foreach (words[i]) begin
      lane_queue[port].push_back({1'b1, soa && (i == 0), words[i]});
    end
  endtask

  task automatic queue_idle(int port, int count);
    repeat (count) begin
      lane_queue[port].push_back(idle_lane_word(port));
    end
  endtask

  // Queue a burst so that its first word goes out at or after a time, and give that time
  task automatic queue_burst_at(int port, urt_fragment pieces[$], real earliest, output real header_ns);
    wait (lane_queue[port].size() == 0);
    forever begin
      @(lane_pop[port]);
      if (lane_next_drive[port] >= earliest) begin
        break;
      end
    end
    header_ns = lane_next_drive[port];
    queue_burst(port, pieces);
  endtask

  task automatic wait_lanes_empty();
    for (int p = 0; p < 4; p++) begin
      wait (lane_queue[p].size() == 0);
    end
    wait_until($realtime + 2 * rx_period[0]);
  endtask

  // Wait until every frame that must leave has left
  task automatic drain(real timeout_ns = 8000);
    real deadline;
    int left;
    wait_lanes_empty();
    flush_all_models();
    deadline = $realtime + timeout_ns;
    forever begin
      left = 0;
      for (int p = 0; p < 4; p++) begin
        match_port(p);
        left += model.ports[p].mandatory_left() + got_frames[p].size();
      end
      if (left == 0 || $realtime > deadline) begin
        break;
      end
      core_cycles(20);
    end
    core_cycles(100);
    for (int p = 0; p < 4; p++) begin
      match_port(p);
      foreach (got_frames[p][i]) begin
        fail($sformatf("port %0d sent a frame that no input explains (Port-ID 0x%04h, %0d bytes)",
                       p, got_frames[p][i].port_id, got_frames[p][i].bytes.size()));
      end
      got_frames[p].delete();
      if (model.ports[p].mandatory_left() > 0) begin
        fail($sformatf("port %0d never sent %0d frames; the first is Port-ID 0x%04h of %0d bytes",
                       p, model.ports[p].mandatory_left(), model.ports[p].expected[0].port_id,
                       model.ports[p].expected[0].bytes.size()));
      end
      model.ports[p].settle();
      model.ports[p].expected.delete();
    end
  endtask

  // Checks

  task automatic check_counters(int port);
    logic [31:0] data;
    urt_range range;
    string line;
    line = "";
    for (int c = 0; c < C_COUNT; c++) begin
      range = model.ports[port].counters[c];
      reg_read(counter_address(port, c), data);
      if (data != 0) begin
        line = {line, $sformatf(" %s %0d", counter_name(c), data)};
      end
      if (longint'(data) < range.low || longint'(data) > range.high) begin
        if (range.low == range.high) begin
          fail($sformatf("port %0d %s reads %0d, expected %0d", port, counter_name(c), data, range.low));
        end else begin
          fail($sformatf("port %0d %s reads %0d, expected %0d to %0d", port, counter_name(c), data, range.low, range.high));
        end
      end
    end
    note($sformatf("port %0d:%s", port, line));
  endtask

  task automatic check_status(int port);
    expect_read(port_address(port, PORT_STATUS), model.ports[port].status_idle(), $sformatf("port %0d STATUS", port));
  endtask

  task automatic check_statuses();
    for (int p = 0; p < 4; p++) begin
      check_status(p);
    end
  endtask

  task automatic check_merge();
    for (int p = 0; p < 4; p++) begin
      expect_read(TOP_MERGE_FRAMES + 20'(4 * p), 32'(model.merge_frames[p]), $sformatf("MERGE_FRAMES of port %0d", p));
    end
  endtask

  task automatic check_tcont(int port, int tcont);
    expect_range(frag_count_address(port, tcont), model.ports[port].frag_count[tcont],
                 $sformatf("port %0d FRAG_COUNT of T-CONT %0d", port, tcont));
    expect_range(max_delay_address(port, tcont), model.ports[port].max_delay[tcont],
                 $sformatf("port %0d MAX_DELAY of T-CONT %0d", port, tcont));
  endtask

  task automatic check_hist(int port, int index, int first_bin = 0, int last_bin = 15);
    for (int b = first_bin; b <= last_bin; b++) begin
      expect_range(hist_address(port, index, b), model.ports[port].hist[index][b],
                   $sformatf("port %0d histogram of GEM %0d bin %0d", port, index, b));
    end
  endtask

  // Every port's counters and state when the lanes are quiet
  task automatic check_ports();
    for (int p = 0; p < 4; p++) begin
      model.ports[p].age_scan($realtime);
      check_counters(p);
      check_status(p);
    end
    check_merge();
  endtask

  // Traffic

  // Random frames on one lane at full rate, fragmented across allocations
  int traffic_gems[4];
  int traffic_open_limit;
  real traffic_close_ns;

  task automatic full_rate_traffic(int port, real stop_ns, int small_percent = 30);
    int open_gem[$];
    int open_left[$];
    int open_size[$];
    bit busy[256];
    urt_fragment pieces[$];
    int budget;
    int size;
    int cut;
    int gem;
    int index;
    bit closing;
    while ($realtime < stop_ns || open_gem.size() > 0) begin
      if (lane_queue[port].size() > 48) begin
        @(lane_pop[port]);
        continue;
      end
      pieces.delete();
      budget = $urandom_range(24, 320);

      // Close the open frames before the window ends, so that no long tail follows it
      closing = $realtime >= stop_ns - traffic_close_ns;

      // Continue or finish frames left open by earlier allocations
      index = 0;
      while (index < open_gem.size() && budget >= 2) begin
        if (!closing && $urandom_range(0, 1) == 0) begin
          index++;
          continue;
        end
        if (open_left[index] <= 8 * (budget - 1) && ($urandom_range(0, 2) > 0 || closing)) begin
          pieces.push_back(fragment(port_id_of(port, open_gem[index]), 1, open_left[index]));
          budget -= pieces[$].words();
          busy[open_gem[index]] = 0;
          open_gem.delete(index);
          open_left.delete(index);
          open_size.delete(index);
          continue;
        end
        cut = 8 * (budget - 1) - $urandom_range(0, 7);
        if (cut >= open_left[index]) begin
          cut = open_left[index] - 1;
        end
        if (cut < 1) begin
          break;
        end
        pieces.push_back(fragment(port_id_of(port, open_gem[index]), 0, cut));
        budget -= pieces[$].words();
        open_left[index] -= cut;
        index++;
      end

      // New frames, the last one cut when it does not fit
      while (budget >= 2 && $realtime < stop_ns) begin
        gem = $urandom_range(0, traffic_gems[port] - 1);
        if (busy[gem]) begin
          continue;
        end
        if ($urandom_range(1, 100) <= small_percent) begin
          size = $urandom_range(1, 96);
        end else begin
          size = $urandom_range(97, 1518);
        end
        if ((size + 7) / 8 + 1 <= budget && ($urandom_range(1, 100) > 15 || open_gem.size() >= traffic_open_limit || closing)) begin
          pieces.push_back(fragment(port_id_of(port, gem), 1, size));
          budget -= pieces[$].words();
          continue;
        end
        if (open_gem.size() >= traffic_open_limit || size < 2 || closing) begin
          break;
        end
        cut = $urandom_range(1, (size - 1 < 8 * (budget - 1)) ? size - 1 : 8 * (budget - 1));
        pieces.push_back(fragment(port_id_of(port, gem), 0, cut));
        budget -= pieces[$].words();
        busy[gem] = 1;
        open_gem.push_back(gem);
        open_left.push_back(size - cut);
        open_size.push_back(size);
      end
      if (pieces.size() > 0) begin
        queue_burst(port, pieces);
      end
    end
  endtask

  // Runs

  // Sustained line rate on all four ports
  task automatic run_workload();
    real stop_ns;
    real rate;
    real lowest;
    logic [31:0] data;
    reset_all();
    note("programming the GEM tables");
    for (int p = 0; p < 4; p++) begin
      traffic_gems[p] = 16;
      set_gems(p, 0, 16, p * 3, 5);
    end
    traffic_open_limit = 6;
    traffic_close_ns = 800;
    ready_percent = 95;
    stop_ns = $realtime + 3000;
    note("four ports at full line rate");
    for (int p = 0; p < 4; p++) begin
      lane_measure[p] = 1;
    end
    fork
      full_rate_traffic(0, stop_ns);
      full_rate_traffic(1, stop_ns);
      full_rate_traffic(2, stop_ns);
      full_rate_traffic(3, stop_ns);
      begin
        // Measure while new frames are offered, not while the last open frames are closed
        wait_until(stop_ns);
        for (int p = 0; p < 4; p++) begin
          lane_measure[p] = 0;
        end
      end
    join
    wait_lanes_empty();
    note("draining");
    ready_percent = 100;
    drain();
    for (int p = 0; p < 4; p++) begin
      note($sformatf("port %0d: %0d words in %.1f ns, %0d idle slots, %0d frames out", p, lane_valid_words[p],
                     lane_last_ns[p] - lane_first_ns[p], lane_idle_words[p], sink_frames[p]));
    end
    check_ports();
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 64; t += 10) begin
        check_tcont(p, (t + p * 3) % 64);
      end
      check_hist(p, 3, 0, 3);
    end
    expect_read(TOP_SK_DROPS, 0, "SK_DROPS");

    // Lowest accepted rate, counting only words of frames that left intact
    lowest = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      rate = 64.0 * lane_valid_words[p] / (lane_last_ns[p] - lane_first_ns[p]);
      if (lane_idle_words[p] > 0) begin
        fail($sformatf("port %0d lane had %0d idle slots in the window", p, lane_idle_words[p]));
      end
      for (int c = C_DROP_CONTEXT; c <= C_DROP_QUEUE; c++) begin
        if (model.ports[p].counters[c].high > 0) begin
          rate = 0;
        end
      end
      note($sformatf("port %0d accepted %.3f Gb/s", p, rate));
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE port_gbps %.3f", lowest);
  endtask

  // Register traffic beside the headers: port 0's GEM entries read and rewritten while headers are looked up,
  // and the histogram row and T-CONT row that every frame of ports 1 and 2 updates
  bit window_stop;
  bit window_done;
  int window_count;

  task automatic window_traffic();
    logic [31:0] value;
    logic [31:0] entry;
    int g;
    int bin;
    window_done = 0;
    window_count = 0;
    while (!window_stop) begin
      // Start each access in a random AXI cycle, so that it meets the port's word schedule in every phase
      axi_ticks($urandom_range(0, 2));
      g = (window_count / 2) % 8;
      bin = 1 + (window_count / 6) % 3;
      entry = {plan_valid[0][g], 9'b0, plan_tcont[0][g], plan_port_id[0][g]};
      case (window_count % 6)
        1: begin
          value = $urandom();
          reg_write(hist_address(1, 0, bin), value);
          model.ports[1].hist[0][bin].set(value);
        end
        3: begin
          expect_range(hist_address(1, 0, bin), model.ports[1].hist[0][bin],
                       $sformatf("port 1 histogram of GEM 0 bin %0d, written while bin 0 counts", bin));
        end
        5: begin
          value = $urandom();
          reg_write(max_delay_address(2, 16), value);
          model.ports[2].max_delay[16].set(value);
        end
        default: begin
          if (window_count % 12 == 0) begin
            reg_write(gem_address(0, g), entry);
          end else begin
            expect_read(gem_address(0, g), entry, "GEM entry read while headers are looked up");
          end
        end
      endcase
      window_count++;
    end
    window_done = 1;
  endtask

  // HEC outcomes: every one- and two-bit error position, the parity bit, and three-bit errors
  task automatic run_hec();
    logic [63:0] masks[$];
    hec_outcome_e wanted[$];
    urt_fragment pieces[4][$];
    urt_fragment piece;
    logic [63:0] header;
    logic [63:0] corrected;
    logic [63:0] mask;
    int port;
    int bits[3];
    reset_all();
    for (int p = 0; p < 4; p++) begin
      set_gems(p, 0, 8, 8 * p);
    end

    // Error patterns and the outcome that the table gives each
    for (int i = 0; i < 64; i++) begin
      masks.push_back(64'(1) << i);
      wanted.push_back(OUT_CORR1);
    end
    for (int i = 0; i < 64; i++) begin
      for (int j = i + 1; j < 64; j++) begin
        masks.push_back((64'(1) << i) | (64'(1) << j));
        wanted.push_back(OUT_CORR2);
      end
    end
    for (int k = 0; k < 120; k++) begin
      bits[0] = (k < 40) ? 0 : $urandom_range(0, 63);
      do bits[1] = $urandom_range(1, 63); while (bits[1] == bits[0]);
      do bits[2] = $urandom_range(1, 63); while (bits[2] == bits[0] || bits[2] == bits[1]);
      masks.push_back((64'(1) << bits[0]) | (64'(1) << bits[1]) | (64'(1) << bits[2]));
      wanted.push_back(OUT_REJECT);
    end
    for (int k = 0; k < 16; k++) begin
      masks.push_back(64'(0));
      wanted.push_back(OUT_CLEAN);
    end
    note($sformatf("%0d headers over four ports", masks.size()));

    // Ports 1 and 2 send every frame on GEM 0, so that the register traffic meets its updates in one row
    window_stop = 0;
    window_done = 0;
    fork
      window_traffic();
    join_none
    foreach (masks[k]) begin
      port = k % 4;
      piece = fragment(port_id_of(port, (port == 1 || port == 2) ? 0 : (k / 4) % 8), 1, $urandom_range(1, 8));
      piece.error_mask = masks[k];
      header = urt_hec::encode(piece.payload.size(), piece.port_id, 1) ^ masks[k];
      if (urt_hec::decode(header, corrected) != wanted[k]) begin
        fail($sformatf("the model decodes error mask 0x%016h as %0d, the table gives %0d", masks[k],
                       urt_hec::decode(header, corrected), wanted[k]));
      end
      pieces[port].push_back(piece);

      // A rejected header ends delineation, so the frame behind it must vanish
      if (wanted[k] == OUT_REJECT || pieces[port].size() >= 24) begin
        if (wanted[k] == OUT_REJECT) begin
          pieces[port].push_back(fragment(port_id_of(port, 0), 1, 16));
        end
        queue_burst(port, pieces[port]);
        pieces[port].delete();
        if (lane_queue[port].size() > 400) begin
          wait (lane_queue[port].size() < 200);
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (pieces[p].size() > 0) begin
        queue_burst(p, pieces[p]);
      end
    end
    wait_lanes_empty();
    window_stop = 1;
    wait (window_done);
    drain();
    check_ports();
    check_hist(1, 0, 0, 3);
    check_tcont(2, 16);
    note($sformatf("%0d register accesses beside the headers", window_count));
    for (int p = 0; p < 4; p++) begin
      note($sformatf("port %0d: clean %0d, one corrected %0d, two corrected %0d, rejected %0d", p,
                     model.ports[p].counters[C_HEC_CLEAN].low, model.ports[p].counters[C_HEC_CORR1].low,
                     model.ports[p].counters[C_HEC_CORR2].low, model.ports[p].counters[C_HEC_REJECT].low));
    end
  endtask

  // GEMs of a group of 16 for the discard trials: one whose discard bit is marked, and one beside it whose
  // bit must stay clear. Both move with the group and the port.
  function automatic int discard_gem(int port, int group, bit marked);
    return 16 * group + (group + 4 * port + (marked ? 5 : 0)) % 16;
  endfunction

  // Idle frames, PLI 0, unknown Port-IDs, loss of delineation and truncation
  task automatic run_delineation();
    urt_fragment pieces[$];
    urt_fragment piece;
    logic [63:0] words[$];
    int cut_words;
    reset_all();
    for (int p = 0; p < 4; p++) begin
      set_gems(p, 0, 13, 4 * p);
    end
    set_gem(0, 40, 16'h7728, 6'd9);
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 16; g++) begin
        set_gem(p, discard_gem(p, g, 1), port_id_of(p, discard_gem(p, g, 1)), 6'(g));
        set_gem(p, discard_gem(p, g, 0), port_id_of(p, discard_gem(p, g, 0)), 6'(g + 16));
      end
    end

    // Words before the first start of allocation are ignored
    note("traffic before the first start of allocation");
    pieces.delete();
    pieces.push_back(fragment(port_id_of(1, 1), 1, 40));
    pieces.push_back(fragment(port_id_of(1, 2), 1, 40));
    queue_burst(1, pieces, 0);
    queue_idle(1, 4);

    // Idle frames and PLI 0 between frames
    note("idle frames and empty headers");
    pieces.delete();
    pieces.push_back(fragment(IDLE_PORT_ID, 1, 0));
    pieces.push_back(fragment(port_id_of(0, 1), 1, 64));
    piece = fragment(IDLE_PORT_ID, 1, 24);
    for (int w = 0; w < 3; w++) begin
      logic [63:0] fake;
      fake = urt_hec::encode(8, port_id_of(0, 2), 1);
      for (int b = 0; b < 8; b++) begin
        piece.payload[8 * w + b] = fake[63 - 8 * b -: 8];
      end
    end
    pieces.push_back(piece);
    pieces.push_back(fragment(port_id_of(0, 2), 1, 13));
    pieces.push_back(fragment(port_id_of(0, 3), 1, 0));
    pieces.push_back(fragment(port_id_of(0, 4), 1, 100));
    pieces.push_back(fragment(port_id_of(0, 5), 0, 0));
    pieces.push_back(fragment(IDLE_PORT_ID, 0, 5));
    pieces.push_back(fragment(port_id_of(0, 6), 0, 33));
    pieces.push_back(fragment(port_id_of(0, 6), 1, 0));
    pieces.push_back(fragment(port_id_of(0, 7), 1, 7));
    pieces.push_back(fragment(port_id_of(0, 6), 1, 20));
    queue_burst(0, pieces);
    drain();
    check_status(0);

    // Unknown Port-IDs: index not valid, and index valid with another Port-ID
    note("unknown Port-IDs");
    pieces.delete();
    pieces.push_back(fragment(16'h0299, 1, 48));
    pieces.push_back(fragment(port_id_of(0, 8), 1, 9));
    pieces.push_back(fragment(16'h6628, 1, 30));
    pieces.push_back(fragment(16'h7728, 1, 30));
    pieces.push_back(fragment({8'h55, 8'h03}, 0, 30));
    pieces.push_back(fragment(port_id_of(0, 3), 1, 17));
    queue_burst(0, pieces);
    drain();
    check_status(0);

    // Gaps of words with rx_ctl low, carrying noise, inside payload and between headers
    note("gaps with noise on the lanes");
    lane_noise[0] = 1;
    pieces.delete();
    pieces.push_back(fragment(port_id_of(0, 9), 1, 200));
    pieces.push_back(fragment(port_id_of(0, 10), 1, 31));
    words.delete();
    foreach (pieces[i]) begin
      pieces[i].append_words(words);
    end
    foreach (words[i]) begin
      lane_queue[0].push_back({1'b1, i == 0, words[i]});
      if ($urandom_range(0, 3) == 0) begin
        queue_idle(0, $urandom_range(1, 3));
      end
    end
    wait (lane_queue[0].size() == 0);
    lane_noise[0] = 0;

    // Loss of delineation after a rejected header, and recovery at the next allocation
    note("loss of delineation and recovery");
    pieces.delete();
    pieces.push_back(fragment(port_id_of(1, 3), 1, 24));
    piece = fragment(port_id_of(1, 4), 1, 24);
    piece.error_mask = 64'h0000_0100_0040_0002;
    pieces.push_back(piece);
    pieces.push_back(fragment(port_id_of(1, 5), 1, 24));
    pieces.push_back(fragment(port_id_of(1, 6), 1, 24));
    queue_burst(1, pieces);
    pieces.delete();
    piece = fragment(port_id_of(1, 7), 1, 24);
    piece.error_mask = 64'h8000_0000_0000_1001;
    pieces.push_back(piece);
    pieces.push_back(fragment(port_id_of(1, 8), 1, 24));
    queue_burst(1, pieces);
    pieces.delete();
    pieces.push_back(fragment(port_id_of(1, 9), 1, 24));
    pieces.push_back(fragment(port_id_of(1, 10), 0, 40));
    queue_burst(1, pieces);
    pieces.delete();
    piece = fragment(port_id_of(1, 11), 1, 8);
    piece.error_mask = 64'h0004_0000_2000_0008;
    pieces.push_back(piece);
    queue_burst(1, pieces);
    pieces.delete();
    pieces.push_back(fragment(port_id_of(1, 10), 1, 40));
    pieces.push_back(fragment(port_id_of(1, 12), 1, 8));
    queue_burst(1, pieces);

    // Truncation by a start of allocation while payload is expected
    note("truncation");
    truncated_burst(2, fragment(port_id_of(2, 1), 1, 100), 5);
    start_allocation(2);
    drain();
    check_status(2);
    truncated_burst(2, fragment(port_id_of(2, 2), 0, 100), 3);
    start_allocation(2);
    drain();
    check_status(2);
    pieces.delete();
    pieces.push_back(fragment(port_id_of(2, 2), 0, 30));
    pieces.push_back(fragment(port_id_of(2, 3), 1, 30));
    pieces.push_back(fragment(port_id_of(2, 2), 1, 30));
    pieces.push_back(fragment(port_id_of(2, 2), 1, 45));
    queue_burst(2, pieces);
    pieces.delete();
    pieces.push_back(fragment(port_id_of(2, 4), 0, 70));
    queue_burst(2, pieces);
    truncated_burst(2, fragment(port_id_of(2, 4), 1, 90), 11);
    start_allocation(2);
    drain();
    check_status(2);
    truncated_burst(2, fragment(port_id_of(2, 5), 1, 64), 0);
    start_allocation(2);
    drain();
    check_status(2);
    truncated_burst(2, fragment(port_id_of(2, 6), 1, 64), 7);
    start_allocation(2);
    drain();
    check_status(2);
    truncated_burst(2, fragment(IDLE_PORT_ID, 1, 64), 2);
    truncated_burst(2, fragment(16'h0ABC, 1, 64), 2);
    pieces.delete();
    pieces.push_back(fragment(port_id_of(2, 4), 1, 20));
    pieces.push_back(fragment(port_id_of(2, 6), 1, 20));
    queue_burst(2, pieces);

    // A loss of delineation keeps open contexts
    note("loss of delineation with a context open");
    pieces.delete();
    pieces.push_back(fragment(port_id_of(3, 1), 0, 50));
    piece = fragment(port_id_of(3, 2), 1, 16);
    piece.error_mask = 64'h0000_0000_0000_0E00;
    pieces.push_back(piece);
    queue_burst(3, pieces);
    pieces.delete();
    pieces.push_back(fragment(port_id_of(3, 3), 1, 16));
    pieces.push_back(fragment(port_id_of(3, 1), 1, 50));
    queue_burst(3, pieces);
    for (int k = 0; k < 20; k++) begin
      pieces.delete();
      pieces.push_back(fragment(port_id_of(3, 4 + k % 8), 1, $urandom_range(1, 200)));
      pieces.push_back(fragment(IDLE_PORT_ID, 1, 8 * $urandom_range(0, 3)));
      if (k % 5 == 4) begin
        truncated_burst(3, fragment(port_id_of(3, 12), k % 2, 120), $urandom_range(1, 14));
      end
      queue_burst(3, pieces);
    end

    // A truncated first fragment marks the discard map in every group of 16 GEMs on every port, so the
    // continuation behind it is dropped and the whole frame after that is delivered. A whole frame of
    // another GEM of the group, sent while the marks stand, is delivered.
    note("discard map in every group of GEMs");
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 16; g++) begin
        truncated_burst(p, fragment(port_id_of(p, discard_gem(p, g, 1)), 0, 64), 3);
      end
      pieces.delete();
      for (int g = 0; g < 16; g++) begin
        pieces.push_back(fragment(port_id_of(p, discard_gem(p, g, 0)), 1, 8));
      end
      for (int g = 0; g < 16; g++) begin
        pieces.push_back(fragment(port_id_of(p, discard_gem(p, g, 1)), 1, 8));
      end
      for (int g = 0; g < 16; g++) begin
        pieces.push_back(fragment(port_id_of(p, discard_gem(p, g, 1)), 1, 12));
      end
      queue_burst(p, pieces);
    end

    drain();
    check_ports();
  endtask

  // Allocations of two words, each cut by the next start of allocation, on every port
  // The lanes stay at full rate, so the port must keep up with a truncation in every second word slot.
  task automatic run_truncation_rate();
    urt_fragment pieces[$];
    reset_all();
    for (int p = 0; p < 4; p++) begin
      set_gems(p, 0, 16, 4 * p);
    end
    note("16 allocations of a header and one payload word, then whole frames");
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 16; g++) begin
        truncated_burst(p, fragment(port_id_of(p, g), g % 2, 64), 1);
      end
      pieces.delete();
      for (int g = 0; g < 16; g++) begin
        pieces.push_back(fragment(port_id_of(p, g), 1, 8 + g));
      end
      queue_burst(p, pieces);
    end
    drain();
    check_ports();
  endtask

  // Start the next allocation with an empty idle frame
  // A cut fragment ends as truncated only when the next start of allocation
  // arrives, so its pages stay held until then.
  task automatic start_allocation(int port);
    urt_fragment pieces[$];
    pieces.push_back(fragment(IDLE_PORT_ID, 1, 0));
    queue_burst(port, pieces);
  endtask

  // Queue a burst whose last fragment is cut after some payload words
  task automatic truncated_burst(int port, urt_fragment piece, int payload_words);
    logic [63:0] words[$];
    piece.append_words(words);
    while (words.size() > payload_words + 1) begin
      void'(words.pop_back());
    end
    queue_words(port, words);
  endtask

  // Contexts and pages: the open cap, context exhaustion, page drops and the output reserve
  task automatic run_pages();
    urt_fragment pieces[$];
    urt_fragment piece;
    real start_ns;
    real short_stall_ns;
    logic [31:0] data;
    reset_all();

    // Every port takes the same load, and each frame starts once its GEM is written
    // GEM g of port p is on T-CONT 4p + g mod 4, so the largest delay of every context shows in a few T-CONTs.
    note("every context open on every port, three pages each");
    // Open a frame of three pages in every context, with one byte in the third page to keep the lane short
    for (int g = 0; g < 63; g++) begin
      for (int p = 0; p < 4; p++) begin
        set_gem(p, g, port_id_of(p, g), 6'(4 * p + g % 4));
        if (g < CONTEXTS) begin
          pieces.delete();
          pieces.push_back(fragment(port_id_of(p, g), 0, 129));
          queue_burst(p, pieces);
        end
      end
    end
    drain();
    check_statuses();

    // One more open frame finds no context
    note("context exhaustion");
    for (int p = 0; p < 4; p++) begin
      pieces.delete();
      pieces.push_back(fragment(port_id_of(p, CONTEXTS), 0, 40));
      queue_burst(p, pieces);
      pieces.delete();
      pieces.push_back(fragment(port_id_of(p, CONTEXTS), 1, 40));
      queue_burst(p, pieces);

      // Grow six open frames until open frames hold the cap of 192 pages
      // The last of them is context 21, whose tail page then lies above page 127.
      for (int k = 1; k <= (OPEN_PAGE_CAP - 3 * CONTEXTS) / 4; k++) begin
        pieces.delete();
        pieces.push_back(fragment(port_id_of(p, (k < 6) ? k : 21), 0, 256));
        queue_burst(p, pieces);
      end
    end
    drain();
    check_statuses();

    // Whole frames on other GEMs still get pages from the reserve
    note("whole frames beside the open frames");
    for (int p = 0; p < 4; p++) begin
      for (int g = 57; g < 59; g++) begin
        pieces.delete();
        pieces.push_back(fragment(port_id_of(p, g), 1, 1518));
        queue_burst(p, pieces);
      end
    end
    drain();
    for (int p = 0; p < 4; p++) begin
      pieces.delete();
      pieces.push_back(fragment(port_id_of(p, 61), 1, 4097));
      queue_burst(p, pieces);
      queue_idle(p, 64);
      pieces.delete();
      pieces.push_back(fragment(port_id_of(p, 62), 1, 100));
      queue_burst(p, pieces);
    end
    drain();
    check_statuses();

    // Open frames that need a page at the cap drop themselves
    note("open frames past the cap");
    for (int p = 0; p < 4; p++) begin
      pieces.delete();
      pieces.push_back(fragment(port_id_of(p, 0), 0, 120));
      queue_burst(p, pieces);
      for (int g = 7; g < 11; g++) begin
        pieces.delete();
        pieces.push_back(fragment(port_id_of(p, g), 0, 64));
        queue_burst(p, pieces);
      end
      pieces.delete();
      for (int g = 0; g < CONTEXTS; g++) begin
        pieces.push_back(fragment(port_id_of(p, g), 1, (g % 3 == 0) ? 16 : 100));
        if (pieces.size() == 6) begin
          queue_burst(p, pieces);
          pieces.delete();
        end
      end
      if (pieces.size() > 0) begin
        queue_burst(p, pieces);
      end
    end
    drain();
    check_statuses();

    // Frames that ended in a context after an earlier fragment carry the hash kept in their context
    note("sketch counters of frames reassembled in contexts 11, 27 and 43");
    expect_read(TOP_SK_DROPS, 0, "SK_DROPS after the reassembled frames");
    reg_write(TOP_SK_CONTROL, 32'h1);
    model.sketch.active = 1;
    wait_sketch_status(6'b100011, 6'b000001, "the swap after the reassembled frames");
    for (int p = 0; p < 4; p++) begin
      for (int g = 11; g < CONTEXTS; g += 16) begin
        check_frozen_gem(0, p, g);
      end
    end

    // Minimum frames behind three jumbo frames, with the stream stalled
    // The second stall lasts for 14 two-word frames more than the output queue holds.
    note("minimum frames behind jumbo frames with fs_ready stalls");
    start_ns = $realtime;
    short_stall_ns = (QUEUE_FRAMES + 14) * 2 * rx_period[0];
    fork
      begin
        for (int p = 1; p < 4; p++) begin
          pieces.delete();
          pieces.push_back(fragment(port_id_of(p, 1), 1, 4000));
          queue_burst(p, pieces);
        end
      end
      begin
        while ($realtime < start_ns + 1300) begin
          pieces.delete();
          for (int k = 0; k < 4; k++) begin
            pieces.push_back(fragment(port_id_of(0, 8 + k), 1, 64));
          end
          queue_burst(0, pieces);
          wait (lane_queue[0].size() < 40);
        end
        while ($realtime < start_ns + 1400 + short_stall_ns) begin
          pieces.delete();
          for (int k = 0; k < 8; k++) begin
            pieces.push_back(fragment(port_id_of(0, 16 + k), 1, $urandom_range(1, 8)));
          end
          queue_burst(0, pieces);
          wait (lane_queue[0].size() < 40);
        end
      end
      begin
        // Stall for the 0.8 us that the reserve covers, then past the queue of short frames
        wait_until(start_ns + 150);
        ready_hold = 1;
        wait_until(start_ns + 1000);
        ready_hold = 0;
        wait_until(start_ns + 1350);
        ready_hold = 1;
        wait_until(start_ns + 1350 + short_stall_ns);
        ready_hold = 0;
      end
    join
    drain();
    check_ports();
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 4; t++) begin
        check_tcont(p, 4 * p + t);
      end
    end
    reg_read(counter_address(0, C_DROP_QUEUE), data);
    if (data == 0) begin
      fail($sformatf("port 0 dropped no short frame while the stream was stalled past its queue of %0d", QUEUE_FRAMES));
    end
    note($sformatf("port 0 dropped %0d frames at the queue", data));
  endtask

  // Aging: continuations in every slot around the age limit
  // The ports take turns along the sweep, so that together they place a continuation every 7 cycles.
  task automatic aging_trials(int port, int limit, int trials);
    real open_ns[];
    real due_ns[];
    real header_ns;
    int order[$];
    int offset;
    urt_fragment pieces[$];
    open_ns = new[trials];
    due_ns = new[trials];
    for (int j = 0; j < trials; j++) begin
      pieces.delete();
      pieces.push_back(fragment(port_id_of(port, j), 0, 8));
      queue_burst_at(port, pieces, $realtime + 14 * core_period, header_ns);
      open_ns[j] = header_ns;
      if (j < trials - 6) begin
        offset = -60 + 7 * (4 * j + port);
      end else if (j < trials - 3) begin
        offset = 420 + 60 * (j - trials + 6) + 15 * port;
      end else begin
        offset = -400 + 30 * (j - trials + 3) + 8 * port;
      end
      due_ns[j] = header_ns + (limit + offset) * core_period + port * 0.35 * core_period;
    end
    for (int j = 0; j < trials; j++) begin
      order.push_back(j);
    end
    order.sort with (due_ns[item]);
    foreach (order[k]) begin
      pieces.delete();
      pieces.push_back(fragment(port_id_of(port, order[k]), 1, 8));
      queue_burst_at(port, pieces, due_ns[order[k]], header_ns);
    end
  endtask

  // Four frames of three fragments each, the last fragment late on ports 2 and 3
  // The last fragment of a late frame comes within the age limit of the middle one, so only aging from the
  // first header releases it.
  task automatic long_open_frames(int port);
    urt_fragment pieces[$];
    real first_ns;
    real header_ns;
    for (int g = 0; g < 4; g++) begin
      pieces.delete();
      pieces.push_back(fragment(port_id_of(port, g), 0, 20));
      queue_burst_at(port, pieces, $realtime, header_ns);
      if (g == 0) begin
        first_ns = header_ns;
      end
    end
    for (int g = 0; g < 4; g++) begin
      pieces.delete();
      pieces.push_back(fragment(port_id_of(port, g), 0, 20));
      queue_burst_at(port, pieces, first_ns + 500 * core_period, header_ns);
    end
    for (int g = 0; g < 4; g++) begin
      pieces.delete();
      pieces.push_back(fragment(port_id_of(port, g), 1, 20));
      queue_burst_at(port, pieces, first_ns + ((g < 2) ? 650 : 1250) * core_period, header_ns);
    end
  endtask

  task automatic run_aging();
    urt_fragment pieces[$];
    real header_ns;
    logic [31:0] aged;
    logic [31:0] discarded;
    reset_all();
    for (int p = 0; p < 4; p++) begin
      set_gems(p, 0, 16, p, 1);
      set_age_limit(p, 1000);
      model.ports[p].age_margin = 320;
    end

    // Continuations from 60 cycles before the limit to 600 after it
    note("continuations around an age limit of 1000 cycles");
    fork
      aging_trials(0, 1000, 16);
      aging_trials(1, 1000, 16);
      aging_trials(2, 1000, 16);
      aging_trials(3, 1000, 16);
    join
    drain();
    for (int p = 0; p < 4; p++) begin
      reg_read(counter_address(p, C_DROP_AGED), aged);
      reg_read(counter_address(p, C_DROP_DISCARD), discarded);
      note($sformatf("port %0d: %0d contexts aged out, %0d kept", p, aged, model.merge_frames[p]));
      if (aged != discarded) begin
        fail($sformatf("port %0d aged %0d contexts but discarded %0d continuations", p, aged, discarded));
      end
      if (aged + model.merge_frames[p] != 16) begin
        fail($sformatf("port %0d: %0d aged and %0d delivered of 16 frames", p, aged, model.merge_frames[p]));
      end
      model.ports[p].age_scan($realtime);
      check_status(p);
    end

    // Aging off keeps a context for long, and three-fragment frames age from their first header
    note("aging off, and frames of three fragments");
    set_age_limit(0, 0);
    set_age_limit(1, 0);
    set_age_limit(2, 800);
    set_age_limit(3, 800);
    fork
      long_open_frames(0);
      long_open_frames(1);
      long_open_frames(2);
      long_open_frames(3);
    join
    wait_until($realtime + 300 * core_period);
    drain();
    check_ports();
  endtask

  // Telemetry: register writes meeting updates, every lane of a row, T-CONT counts, clear on reset
  int write_latency;

  task automatic measure_write_latency();
    real start_ns;
    start_ns = $realtime;
    reg_write(port_address(1, PORT_AGE_LIMIT), 0);
    write_latency = int'(($realtime - start_ns) / core_period);
    note($sformatf("a port register write takes %0d core cycles", write_latency));
  endtask

  // Give the lane slot at or after a time, where a burst queued for that time starts
  function automatic real lane_slot(int port, real earliest);
    return rx_phase[port] + $ceil((earliest - rx_phase[port]) / rx_period[port] - 1.0e-6) * rx_period[port];
  endfunction

  // Open a frame on each GEM, then end them one spacing apart from a time
  // The due times are set before the bursts wait for their slots, so that a write can be placed ahead of an update.
  task automatic long_sweep(int port, int trials, int spacing, real sweep_ns, real shift_ns, bit tcont_write,
                            ref real due_ns[], ref logic [31:0] values[]);
    urt_fragment pieces[$];
    real header_ns;
    for (int j = 0; j < trials; j++) begin
      pieces.delete();
      pieces.push_back(fragment(port_id_of(port, j), 0, 8));
      queue_burst_at(port, pieces, $realtime, header_ns);
    end
    for (int j = 0; j < trials; j++) begin
      due_ns[j] = lane_slot(port, sweep_ns + shift_ns + j * spacing * core_period);
    end
    for (int j = 0; j < trials; j++) begin
      pieces.delete();
      pieces.push_back(fragment(port_id_of(port, j), 1, 8));
      queue_burst_at(port, pieces, due_ns[j] - 0.01, header_ns);
    end
  endtask

  task automatic sweep_writes(int trials, int spacing, real base_ns, int port_a, int port_b,
                              int kind_a, int kind_b, ref real due_a[], ref real due_b[],
                              ref logic [31:0] values_a[], ref logic [31:0] values_b[]);
    real offset_ns;
    for (int j = 0; j < trials; j++) begin
      offset_ns = (-50.0 + 100.0 * j / (trials - 1)) * core_period;
      wait (due_a[j] > 0);
      wait_until(due_a[j] + offset_ns - 2 * core_period);
      sweep_write(port_a, kind_a, j, values_a[j]);
      wait (due_b[j] > 0);
      wait_until(due_b[j] + offset_ns - 2 * core_period);
      sweep_write(port_b, kind_b, j, values_b[j]);
    end
  endtask

  // Kinds: 0 histogram bin 0 of GEM j, 1 FRAG_COUNT of T-CONT j, 2 histogram bin 3, 3 MAX_DELAY
  task automatic sweep_write(int port, int kind, int j, logic [31:0] value);
    case (kind)
      0: reg_write(hist_address(port, j, 0), value);
      1: reg_write(frag_count_address(port, j), value);
      2: reg_write(hist_address(port, 20 + j, 3), value);
      default: reg_write(max_delay_address(port, 20 + j), value);
    endcase
  endtask

  // Every lane of one histogram row, each completion followed by whole frames
  // Frames of GEM 5 on port 2 end in bins 1, 2 and 3 in turn, so the run takes at least 7,168 cycles.
  bit row_done;

  task automatic row_frames();
    urt_fragment pieces[$];
    real header_ns;
    real row_ns;
    for (int frame = 0; frame < 3; frame++) begin
      pieces.delete();
      pieces.push_back(fragment(port_id_of(2, 5), 0, 16));
      queue_burst_at(2, pieces, $realtime, header_ns);
      row_ns = header_ns;
      pieces.delete();
      pieces.push_back(fragment(port_id_of(2, 5), 1, 8));
      pieces.push_back(fragment(port_id_of(2, 5), 1, 8));
      pieces.push_back(fragment(port_id_of(2, 5), 1, 8));
      queue_burst_at(2, pieces, row_ns + ((frame == 0) ? 1150 : (frame == 1) ? 2200 : 4250) * core_period, header_ns);
    end
    pieces.delete();
    pieces.push_back(fragment(port_id_of(2, 9), 1, 8));
    queue_burst(2, pieces);
    row_done = 1;
  endtask

  // Mixed traffic on port 0 for T-CONT counts and delays
  task automatic tcont_traffic();
    urt_fragment pieces[$];
    for (int round = 0; round < 4; round++) begin
      for (int g = 0; g < 16; g++) begin
        pieces.delete();
        pieces.push_back(fragment(port_id_of(0, g), (g % 4 == 0), $urandom_range(1, 80)));
        queue_burst(0, pieces);
      end
      wait_until($realtime + (300 + 350 * round) * core_period);
      for (int g = 0; g < 16; g++) begin
        if (g % 4 != 0) begin
          pieces.delete();
          pieces.push_back(fragment(port_id_of(0, g), 1, $urandom_range(1, 80)));
          queue_burst(0, pieces);
        end
      end
    end
  endtask

  // Counters of the first sweep and of the T-CONT traffic
  task automatic check_first_sweep(int trials);
    for (int j = 0; j < trials; j++) begin
      check_hist(1, j, 0, 3);
      check_tcont(3, j);
      expect_range(hist_address(3, j, 1), model.ports[3].hist[j][1], $sformatf("port 3 histogram of GEM %0d bin 1", j));
    end
    for (int t = 0; t < 8; t++) begin
      check_tcont(0, t);
    end
    for (int g = 0; g < 16; g++) begin
      check_hist(0, g, 0, 3);
    end
  endtask

  task automatic run_telemetry();
    int trials;
    int spacing;
    real sweep_ns;
    real due_a[];
    real due_b[];
    logic [31:0] values_a[];
    logic [31:0] values_b[];
    logic [31:0] data;
    urt_fragment pieces[$];
    real header_ns;
    logic [31:0] early_gem;
    reset_all();

    // GEM tables: ports 1 and 3 sweep GEMs 0 to 9, port 1 GEMs 20 to 29 later, port 2 the row, port 0 T-CONT traffic
    // The row of port 2 is the longest part, so it starts first and runs through both sweeps.
    note("programming the GEM tables");
    set_gem(2, 5, port_id_of(2, 5), 6'd2);
    set_gem(2, 9, port_id_of(2, 9), 6'd63);
    row_done = 0;
    fork
      row_frames();
    join_none
    set_gems(1, 0, 10, 0, 1);
    set_gems(3, 0, 10, 0, 1);
    for (int g = 20; g < 30; g++) begin
      set_gem(1, g, port_id_of(1, g), 6'(g));
      set_gem(0, 100 + g - 20, port_id_of(0, 100 + g - 20), 6'(g));
    end
    for (int g = 0; g < 16; g++) begin
      set_gem(0, g, port_id_of(0, g), 6'(g % 8));
    end
    measure_write_latency();

    // Saturated counters stay saturated
    reg_write(hist_address(2, 9, 0), 32'hFFFF_FFFF);
    reg_write(frag_count_address(2, 63), 32'hFFFF_FFFF);
    model.ports[2].hist[9][0].set(32'hFFFF_FFFF);
    model.ports[2].frag_count[63].set(32'hFFFF_FFFF);

    // Sweep frames that end in bin 1, from 1,150 cycles to at most 2,000
    spacing = 2 * write_latency + 16;
    if (spacing < 40) begin
      spacing = 40;
    end
    trials = (2000 - 1150) / (spacing - 14);
    if (trials > 10) begin
      trials = 10;
    end
    if (trials < 8) begin
      trials = 8;
      fail($sformatf("register writes take %0d cycles, too long to sweep them past updates", write_latency));
    end
    due_a = new[trials];
    due_b = new[trials];
    values_a = new[trials];
    values_b = new[trials];
    foreach (values_a[j]) begin
      values_a[j] = 32'h100 + 32'(j);
      values_b[j] = 32'h2000 + 32'(j);
      due_a[j] = 0;
      due_b[j] = 0;
    end
    note($sformatf("%0d register writes swept across frame completions, %0d cycles apart", trials, spacing));

    // Long frames in bin 1 meet writes of bin 0 on port 1 and of FRAG_COUNT on port 3
    sweep_ns = $realtime + 1150 * core_period;
    fork
      long_sweep(1, trials, spacing, sweep_ns, 0, 0, due_a, values_a);
      long_sweep(3, trials, spacing, sweep_ns, spacing * core_period / 2.0, 1, due_b, values_b);
      sweep_writes(trials, spacing, sweep_ns, 1, 3, 0, 1, due_a, due_b, values_a, values_b);
      tcont_traffic();
    join
    drain();

    // Either order is allowed for a write and an update of the same counter, but no other counter may change
    for (int j = 0; j < trials; j++) begin
      model.ports[1].hist[j][0].set(values_a[j]);
      model.ports[3].frag_count[j].low = values_b[j];
      model.ports[3].frag_count[j].high = values_b[j] + 1;
    end
    foreach (due_a[j]) begin
      due_a[j] = 0;
      due_b[j] = 0;
      values_a[j] = 32'h3000 + 32'(j);
      values_b[j] = 32'h4000 + 32'(j);
    end

    // Whole frames meet writes of bin 3 on port 1 and of MAX_DELAY on port 0, while the first sweep is read back
    note("checking the first sweep, while whole frames meet writes of another counter in the row");
    sweep_ns = $realtime + 200 * core_period;
    fork
      check_first_sweep(trials);
      begin
        for (int j = 0; j < trials; j++) begin
          due_a[j] = lane_slot(1, sweep_ns + j * spacing * core_period);
          due_b[j] = lane_slot(0, sweep_ns + (j + 0.5) * spacing * core_period);
        end
        fork
          for (int j = 0; j < trials; j++) begin
            pieces.delete();
            pieces.push_back(fragment(port_id_of(1, 20 + j), 1, 8));
            queue_burst_at(1, pieces, due_a[j] - 0.01, header_ns);
          end
          for (int j = 0; j < trials; j++) begin
            urt_fragment whole[$];
            real whole_ns;
            whole.push_back(fragment(port_id_of(0, 100 + j), 1, 8));
            queue_burst_at(0, whole, due_b[j] - 0.01, whole_ns);
          end
          sweep_writes(trials, spacing, sweep_ns, 1, 0, 2, 3, due_a, due_b, values_a, values_b);
        join
      end
    join
    drain();
    for (int j = 0; j < trials; j++) begin
      model.ports[1].hist[20 + j][3].set(values_a[j]);
      model.ports[0].max_delay[20 + j].set(values_b[j]);
    end
    for (int j = 0; j < trials; j++) begin
      check_hist(1, 20 + j, 0, 3);
      check_tcont(0, 20 + j);
    end

    // The row's counters once its last frame has left
    wait (row_done);
    drain();
    note("checking the row");
    check_hist(2, 5, 0, 15);
    check_hist(2, 9, 0, 0);
    check_tcont(2, 63);
    check_tcont(2, 2);
    check_ports();

    // Clear on reset: tables read zero, and an early write waits for the clear
    note("core reset, then an early GEM-table write");
    for (int p = 0; p < 4; p++) begin
      lane_risky[p] = 1;
    end
    @(posedge core_clk);
    wait_until($realtime + core_period - 0.02);
    core_rst_n = 0;
    mark_core_reset();
    core_cycles(32);
    wait_until($realtime + 0.1);
    core_rst_n = 1;
    @(axi_tick);
    early_gem = {1'b1, 9'b0, 6'd17, 16'h4D4D};
    fork
      reg_write(gem_address(1, 77), early_gem);
      begin
        logic [31:0] early_data;
        reg_read(hist_address(2, 5, 0), early_data);
        if (early_data != 0) begin
          fail($sformatf("an early read of a histogram counter gives 0x%08h before the clear ends", early_data));
        end
      end
    join
    reg_write(hist_address(2, 5, 1), 32'h1234);
    expect_read(gem_address(1, 77), early_gem, "GEM entry written just after the reset");
    expect_read(hist_address(2, 5, 1), 32'h1234, "histogram counter written just after the reset");
    expect_read(hist_address(2, 5, 0), 0, "histogram counter after the reset");
    expect_read(hist_address(2, 5, 2), 0, "histogram counter after the reset");
    expect_read(hist_address(2, 9, 0), 0, "saturated histogram counter after the reset");
    for (int j = 0; j < 3; j++) begin
      expect_read(gem_address(1, j), 0, "GEM entry after the reset");
      expect_read(gem_address(3, 4 + j), 0, "GEM entry after the reset");
      expect_read(hist_address(1, 20 + j, 3), 0, "histogram counter after the reset");
      expect_read(hist_address(3, j, 1), 0, "histogram counter after the reset");
      expect_read(frag_count_address(3, j), 0, "FRAG_COUNT after the reset");
      expect_read(max_delay_address(3, j), 0, "MAX_DELAY after the reset");
      expect_read(frag_count_address(0, j), 0, "FRAG_COUNT after the reset");
      expect_read(max_delay_address(0, 20 + j), 0, "MAX_DELAY after the reset");
    end
    expect_read(frag_count_address(2, 63), 0, "saturated FRAG_COUNT after the reset");
    for (int p = 0; p < 4; p++) begin
      lane_risky[p] = 0;
    end

    // The copy that was active when the reset came reads zero once frozen
    reg_write(TOP_SK_CONTROL, 32'h1);
    wait_sketch_status(6'b000001, 6'b000001, "the swap after the reset");
    for (int i = 0; i < 8; i++) begin
      expect_read(sketch_address(i % 4, $urandom_range(0, 2047)), 0, "frozen sketch counter after the reset");
    end
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, PORT_STATUS), {6'b0, 9'd0, 9'd256, 8'd0}, $sformatf("port %0d STATUS after the reset", p));
      for (int c = 0; c < C_COUNT; c++) begin
        expect_read(counter_address(p, c), 0, $sformatf("port %0d %s after the reset", p, counter_name(c)));
      end
    end
  endtask

  // Sketch

  task automatic wait_sketch_status(logic [5:0] mask, logic [5:0] value, string what, int tries = 200);
    logic [31:0] data;
    for (int k = 0; k < tries; k++) begin
      reg_read(TOP_SK_STATUS, data);
      if ((data[5:0] & mask) == value) begin
        return;
      end
    end
    fail($sformatf("SK_STATUS stays 0x%02h while waiting for %s", data[5:0], what));
  endtask

  // Flows whose counters share no counter with any other flow, optionally all in one SRAM per row
  int flow_port[$];
  logic [15:0] flow_port_id[$];
  int flow_bytes[$];
  int flow_index[$][4];
  bit counter_used[4][2048];
  logic [7:0] flow_payload[$][$];

  function automatic bit try_flow(int port, logic [15:0] port_id, logic [7:0] payload[$], int same_sram,
                                  int row_target = -1, int index_target = -1);
    int indices[4];
    flow_indices(port, port_id, payload, indices);
    for (int r = 0; r < 4; r++) begin
      if (counter_used[r][indices[r]]) begin
        return 0;
      end
      if (same_sram >= 0 && ((indices[r] >> 10) & 1) != same_sram) begin
        return 0;
      end
    end
    if (row_target >= 0 && indices[row_target] != index_target) begin
      return 0;
    end
    for (int r = 0; r < 4; r++) begin
      counter_used[r][indices[r]] = 1;
    end
    flow_port.push_back(port);
    flow_port_id.push_back(port_id);
    flow_bytes.push_back(payload.size());
    flow_payload.push_back(payload);
    flow_index.push_back(indices);
    return 1;
  endfunction

  function automatic void add_flow(int port, int gem, int bytes, int same_sram = -1, int row_target = -1,
                                   int index_target = -1);
    logic [7:0] payload[$];
    for (int tries = 0; tries < 100000; tries++) begin
      payload.delete();
      for (int b = 0; b < bytes; b++) begin
        payload.push_back(8'($urandom()));
      end
      if (try_flow(port, port_id_of(port, gem), payload, same_sram, row_target, index_target)) begin
        return;
      end
    end
    $display("BENCH FAIL no flow found for port %0d GEM %0d", port, gem);
    $error("no flow found");
  endfunction

  // A flow that meets a given counter in one row and no other flow's counter in the other rows
  function automatic void add_shared_flow(int port, int gem, int bytes, int row, int index);
    logic [7:0] payload[$];
    int indices[4];
    bit clash;
    for (int tries = 0; tries < 200000; tries++) begin
      payload.delete();
      for (int b = 0; b < bytes; b++) begin
        payload.push_back(8'($urandom()));
      end
      flow_indices(port, port_id_of(port, gem), payload, indices);
      clash = indices[row] != index;
      for (int r = 0; r < 4; r++) begin
        clash = clash || (r != row && counter_used[r][indices[r]]);
      end
      if (!clash) begin
        for (int r = 0; r < 4; r++) begin
          counter_used[r][indices[r]] = 1;
        end
        flow_port.push_back(port);
        flow_port_id.push_back(port_id_of(port, gem));
        flow_bytes.push_back(payload.size());
        flow_payload.push_back(payload);
        flow_index.push_back(indices);
        return;
      end
    end
    $display("BENCH FAIL no flow found for port %0d GEM %0d on a shared counter", port, gem);
    $error("no flow found");
  endfunction

  function automatic urt_fragment flow_fragment(int flow);
    urt_fragment piece;
    piece = new(flow_port_id[flow], 1);
    piece.payload = flow_payload[flow];
    return piece;
  endfunction

  // Drive 2-word frames of the flows in [first, first + count) of each port, in lockstep across ports
  task automatic sketch_traffic(int first[4], int count, real stop_ns);
    urt_fragment pieces[$];
    int k;
    k = 0;
    while ($realtime < stop_ns) begin
      for (int p = 0; p < 4; p++) begin
        pieces.delete();
        for (int n = 0; n < 16; n++) begin
          pieces.push_back(flow_fragment(first[p] + (k + n) % count));
        end
        queue_burst(p, pieces);
      end
      k += 16;
      for (int p = 0; p < 4; p++) begin
        wait (lane_queue[p].size() < 24);
      end
    end
  endtask

  task automatic check_frozen_flow(int flow, int copy, bit all_rows);
    logic [31:0] data;
    string problem;
    for (int r = 0; r < 4; r++) begin
      if (!all_rows && r != flow % 4) begin
        continue;
      end
      reg_read(sketch_address(r, flow_index[flow][r]), data);
      problem = model.sketch.check(copy, r, flow_index[flow][r], data);
      if (problem != "") begin
        fail(problem);
      end
    end
  endtask

  // Check every row of a frozen copy for the keys of one GEM of a port
  task automatic check_frozen_gem(int copy, int port, int gem);
    string names[$];
    logic [31:0] data;
    string problem;
    int index;
    model.sketch.keys_of(copy, port, port_id_of(port, gem), names);
    if (names.size() == 0) begin
      fail($sformatf("no frame of port %0d GEM %0d reached the sketch to be checked", port, gem));
    end
    foreach (names[k]) begin
      for (int r = 0; r < 4; r++) begin
        index = model.sketch.key_row_index[copy][names[k]][r];
        reg_read(sketch_address(r, index), data);
        problem = model.sketch.check(copy, r, index, data);
        if (problem != "") begin
          fail($sformatf("port %0d GEM %0d: %s", port, gem, problem));
        end
      end
    end
  endtask

  task automatic check_frozen_row(int flow, int copy, int row);
    logic [31:0] data;
    string problem;
    reg_read(sketch_address(row, flow_index[flow][row]), data);
    problem = model.sketch.check(copy, row, flow_index[flow][row], data);
    if (problem != "") begin
      fail(problem);
    end
  endtask

  task automatic check_untouched(int copy, int count);
    int row;
    int index;
    logic [31:0] data;
    for (int k = 0; k < count; k++) begin
      row = $urandom_range(0, 3);
      do index = $urandom_range(0, 2047); while (counter_used[row][index]);
      reg_read(sketch_address(row, index), data);
      if (data != 0) begin
        fail($sformatf("sketch row %0d counter %0d that no flow uses reads %0d", row, index, data));
      end
    end
  endtask

  // Light keys on port 2 whose least counter is in row 0, 1, 2 or 3, because their counters in the rows
  // before it meet heavier keys. Each light key then updates beside a key of port 0 that shares one of its
  // counters, so that the update two cycles ahead is folded into its minimum.
  task automatic later_minimum();
    urt_fragment pieces[$];
    int light;
    int ahead;
    int weight;
    light = flow_port.size();
    for (int k = 0; k < 4; k++) begin
      add_flow(2, k, 8);
    end

    // Keys ahead of each light key, sharing row 1 with the first and row 0 with the others
    ahead = flow_port.size();
    add_shared_flow(0, 4, 8, 1, flow_index[light][1]);
    for (int k = 1; k < 4; k++) begin
      add_shared_flow(0, 4 + k, 8, 0, flow_index[light + k][0]);
    end

    // Heavier keys on row 1 of the third and fourth light keys, and on row 2 of the fourth
    weight = flow_port.size();
    add_shared_flow(1, 1, 8, 1, flow_index[light + 2][1]);
    add_shared_flow(1, 2, 8, 1, flow_index[light + 3][1]);
    add_shared_flow(3, 3, 8, 2, flow_index[light + 3][2]);

    // Two frames of each key ahead, three of each heavier key, then two of each light key
    wait_lanes_empty();
    pieces.delete();
    for (int k = 0; k < 8; k++) begin
      pieces.push_back(flow_fragment(ahead + k % 4));
    end
    queue_burst(0, pieces);
    for (int w = 0; w < 3; w++) begin
      pieces.delete();
      for (int n = 0; n < 3; n++) begin
        pieces.push_back(flow_fragment(weight + w));
      end
      queue_burst((w < 2) ? 1 : 3, pieces);
    end
    wait_lanes_empty();
    core_cycles(60);
    pieces.delete();
    for (int k = 0; k < 8; k++) begin
      pieces.push_back(flow_fragment(light + k % 4));
    end
    queue_burst(2, pieces);
    wait_lanes_empty();
    core_cycles(60);

    // Lanes 0 and 2 share their clock phase, so each pair of frames completes in the same cycle
    for (int k = 0; k < 4; k++) begin
      pieces.delete();
      pieces.push_back(flow_fragment(ahead + k));
      queue_burst(0, pieces);
      pieces.delete();
      pieces.push_back(flow_fragment(light + k));
      queue_burst(2, pieces);
      wait_lanes_empty();
      core_cycles(40);
    end
  endtask

  task automatic run_sketch();
    int first[4];
    int rate_flows[4];
    int lane_flows[4];
    int collide_first[4];
    int single_flow;
    int split_first;
    int minimum_first;
    int shared_first;
    int shared_index;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] drops;
    longint total;
    longint copy_a;
    longint copy_b;
    longint records;
    real stop_ns;
    urt_fragment pieces[$];
    int cuts[$];
    reset_all();
    for (int p = 0; p < 4; p++) begin
      set_gems(p, 0, 8, 8 * p);
    end
    expect_read(TOP_SK_STATUS, 32'h2, "SK_STATUS after reset");

    // Flows: per port four that share one SRAM row with the other ports' flows, and twelve random ones
    note("choosing flows");
    for (int r = 0; r < 4; r++) begin
      int base;
      base = 4 * $urandom_range(0, 511);
      for (int p = 0; p < 4; p++) begin
        add_flow(p, 1 + r, 8, -1, r, base + p);
      end
    end
    for (int p = 0; p < 4; p++) begin
      rate_flows[p] = flow_port.size();
      for (int f = 0; f < 12; f++) begin
        add_flow(p, f % 8, $urandom_range(1, 8));
      end
    end

    // One flow of each port on a counter that the four share in row 2
    shared_first = flow_port.size();
    do shared_index = $urandom_range(0, 2047); while (counter_used[2][shared_index]);
    for (int p = 0; p < 4; p++) begin
      add_shared_flow(p, 6, 8, 2, shared_index);
    end

    // Full line rate on all ports with 2-word frames: no record may be dropped
    note("2-word frames of random flows at full line rate on all ports");
    for (int p = 0; p < 4; p++) begin
      first[p] = rate_flows[p];
    end
    stop_ns = $realtime + 1000;
    fork
      sketch_traffic(first, 12, stop_ns);
      begin
        // Lockstep frames of the flows that share a row, four at a time
        urt_fragment row_pieces[$];
        int row;
        for (int n = 0; n < 8; n++) begin
          wait_until($realtime + 100);
          row = n % 4;
          for (int p = 0; p < 4; p++) begin
            row_pieces.delete();
            row_pieces.push_back(flow_fragment(4 * row + p));
            queue_burst(p, row_pieces);
          end
        end
      end
      begin
        // Port 0's shared flow grows the shared counter first, then all four update it in lockstep, so that
        // each minimum is taken over unequal counters while the update before is still in flight
        urt_fragment shared_pieces[$];
        wait_until($realtime + 50);
        for (int p = 0; p < 4; p++) begin
          shared_pieces.delete();
          for (int n = 0; n < 6; n++) begin
            shared_pieces.push_back(flow_fragment((p == 0) ? shared_first : rate_flows[p] + n));
          end
          queue_burst(p, shared_pieces);
        end
        for (int n = 0; n < 6; n++) begin
          wait_until($realtime + 100);
          for (int p = 0; p < 4; p++) begin
            shared_pieces.delete();
            shared_pieces.push_back(flow_fragment(shared_first + p));
            queue_burst(p, shared_pieces);
          end
        end
      end
    join
    drain();
    expect_read(TOP_SK_DROPS, 0, "SK_DROPS at full line rate with random flows");
    reg_write(TOP_SK_CONTROL, 32'h1);
    model.sketch.active = 1;
    wait_sketch_status(6'b100011, 6'b000001, "the first swap");
    note("reading the frozen copy A");
    for (int f = 0; f < 16; f++) begin
      check_frozen_flow(f, 0, 1);
    end
    for (int f = 16; f < shared_first; f++) begin
      check_frozen_flow(f, 0, 0);
    end
    for (int f = shared_first; f < shared_first + 4; f++) begin
      check_frozen_flow(f, 0, 1);
    end
    check_untouched(0, 8);

    // Release, then the frozen copy clears in 256 cycles
    note("release and clear");
    reg_write(TOP_SK_CONTROL, 32'h2);
    reg_read(TOP_SK_STATUS, status);
    if (status[1] && !status[2]) begin
      fail($sformatf("SK_STATUS is 0x%02h just after RELEASE: ready before it was cleared", status[5:0]));
    end
    wait_sketch_status(6'b000110, 6'b000010, "the clear after RELEASE");
    model.sketch.clear_copy(0);
    for (int f = 0; f < 8; f++) begin
      check_frozen_flow(f, 0, 1);
    end

    // A key set that keeps every update in one SRAM per row drops records and flags the epoch
    note("flows that share their SRAMs, at full line rate");
    for (int p = 0; p < 4; p++) begin
      collide_first[p] = flow_port.size();
      for (int f = 0; f < 4; f++) begin
        add_flow(p, f, 8, 0);
      end
    end
    records = sink_frames[0] + sink_frames[1] + sink_frames[2] + sink_frames[3];
    stop_ns = $realtime + 700;
    sketch_traffic(collide_first, 4, stop_ns);
    drain();
    records = sink_frames[0] + sink_frames[1] + sink_frames[2] + sink_frames[3] - records;
    reg_read(TOP_SK_DROPS, drops);
    note($sformatf("%0d records, %0d dropped", records, drops));
    if (drops == 0) begin
      fail("SK_DROPS stays zero for a key set that shares its SRAMs");
    end
    reg_write(TOP_SK_CONTROL, 32'h1);
    model.sketch.dropped[1] = 1;
    model.sketch.active = 0;
    wait_sketch_status(6'b100011, 6'b100000, "the second swap, with INCOMPLETE");
    total = 0;
    for (int p = 0; p < 4; p++) begin
      for (int f = collide_first[p]; f < collide_first[p] + 4; f++) begin
        reg_read(sketch_address(0, flow_index[f][0]), data);
        total += data;
        for (int r = 1; r < 4; r++) begin
          logic [31:0] other;
          reg_read(sketch_address(r, flow_index[f][r]), other);
          if (other != data) begin
            fail($sformatf("a flow's row %0d counter reads %0d and its row 0 counter %0d", r, other, data));
          end
        end
      end
    end
    if (total != (records - drops) * 8) begin
      fail($sformatf("the frozen copy holds %0d bytes for %0d records of 8 bytes with %0d dropped", total, records, drops));
    end
    reg_write(TOP_SK_CONTROL, 32'h2);
    wait_sketch_status(6'b000110, 6'b000010, "the clear after the second RELEASE");
    model.sketch.clear_copy(1);

    // Swap while one flow updates at full rate: each update lands in exactly one copy
    note("a swap with updates to one flow in flight");
    single_flow = rate_flows[0];
    total = 0;
    records = sink_frames[0];
    fork
      begin
        int one[4];
        one = '{single_flow, single_flow, single_flow, single_flow};
        for (int k = 0; k < 8; k++) begin
          pieces.delete();
          for (int n = 0; n < 16; n++) begin
            pieces.push_back(flow_fragment(single_flow));
          end
          queue_burst(0, pieces);
          wait (lane_queue[0].size() < 24);
        end
      end
      begin
        wait_until($realtime + 300);
        reg_write(TOP_SK_CONTROL, 32'h1);
      end
    join
    drain();
    records = sink_frames[0] - records;
    wait_sketch_status(6'b000011, 6'b000001, "the swap with updates in flight");
    reg_read(sketch_address(0, flow_index[single_flow][0]), data);
    copy_a = data;
    for (int r = 1; r < 4; r++) begin
      expect_read(sketch_address(r, flow_index[single_flow][r]), data, "one flow's counters in the frozen copy A");
    end
    reg_write(TOP_SK_CONTROL, 32'h2);
    wait_sketch_status(6'b000110, 6'b000010, "the clear of copy A");
    reg_write(TOP_SK_CONTROL, 32'h1);
    wait_sketch_status(6'b000011, 6'b000000, "the swap back to copy A");
    reg_read(sketch_address(0, flow_index[single_flow][0]), data);
    copy_b = data;
    for (int r = 1; r < 4; r++) begin
      expect_read(sketch_address(r, flow_index[single_flow][r]), data, "one flow's counters in the frozen copy B");
    end
    note($sformatf("one flow: %0d bytes before the swap and %0d after, of %0d", copy_a, copy_b,
                   records * flow_bytes[single_flow]));
    if (copy_a + copy_b != records * flow_bytes[single_flow]) begin
      fail($sformatf("copies A and B hold %0d and %0d bytes of one flow, which sent %0d", copy_a, copy_b,
                     records * flow_bytes[single_flow]));
    end
    if (copy_a == 0 || copy_b == 0) begin
      fail("the swap did not fall inside the flow's updates");
    end

    // An epoch end before release waits, and sets OVERRUN
    note("overrun, and epochs by length");
    reg_write(TOP_SK_CONTROL, 32'h1);
    wait_sketch_status(6'b011000, 6'b011000, "SWAP_PENDING and OVERRUN");
    reg_read(TOP_SK_EPOCHS, data);
    if (data != 4) begin
      fail($sformatf("SK_EPOCHS reads %0d after four swaps", data));
    end
    reg_write(TOP_SK_CONTROL, 32'h2);
    wait_sketch_status(6'b001011, 6'b000001, "the pending swap after release");
    reg_write(TOP_SK_STATUS, 32'h10);
    wait_sketch_status(6'b010000, 6'b000000, "OVERRUN to clear by writing one");
    reg_write(TOP_SK_CONTROL, 32'h2);
    wait_sketch_status(6'b000110, 6'b000010, "the clear before epochs by length");
    reg_write(TOP_SK_EPOCH_LEN, 32'd400);
    wait_until($realtime + 600 * core_period);
    reg_read(TOP_SK_EPOCHS, data);
    if (data != 6) begin
      fail($sformatf("SK_EPOCHS reads %0d after an epoch of SK_EPOCH_LEN cycles, expected 6", data));
    end
    wait_until($realtime + 400 * core_period);
    wait_sketch_status(6'b011000, 6'b011000, "an overrun from SK_EPOCH_LEN");
    reg_write(TOP_SK_EPOCH_LEN, 32'd0);
    reg_write(TOP_SK_STATUS, 32'h10);
    reg_write(TOP_SK_CONTROL, 32'h2);
    wait_sketch_status(6'b001110, 6'b000000, "the pending swap after the length was set to 0");
    reg_write(TOP_SK_CONTROL, 32'h2);
    wait_sketch_status(6'b000110, 6'b000010, "the last clear");
    reg_read(TOP_SK_STATUS, status);
    model.sketch.active = status[0];
    model.sketch.clear_copy(0);
    model.sketch.clear_copy(1);
    reg_write(TOP_SK_EPOCHS, 0);
    expect_read(TOP_SK_EPOCHS, 0, "SK_EPOCHS after a write");

    // A frame whose first fragment has 8 bytes hashes like the same frame whole
    note("fragmented frames hash like whole ones");
    split_first = flow_port.size();
    add_flow(2, 3, 40);
    add_flow(2, 4, 9);
    add_flow(3, 5, 30);
    pieces.delete();
    pieces.push_back(flow_fragment(split_first));
    pieces.push_back(flow_fragment(split_first + 1));
    queue_burst(2, pieces);
    pieces.delete();
    pieces.push_back(flow_fragment(split_first + 2));
    queue_burst(3, pieces);
    pieces.delete();
    pieces.push_back(new_piece(flow_port_id[split_first], 0, flow_payload[split_first], 0, 8));
    queue_burst(2, pieces);
    pieces.delete();
    pieces.push_back(new_piece(flow_port_id[split_first], 1, flow_payload[split_first], 8, 40));
    pieces.push_back(new_piece(flow_port_id[split_first + 1], 0, flow_payload[split_first + 1], 0, 4));
    queue_burst(2, pieces);
    pieces.delete();
    pieces.push_back(new_piece(flow_port_id[split_first + 1], 1, flow_payload[split_first + 1], 4, 9));
    pieces.push_back(new_piece(flow_port_id[split_first + 2], 0, flow_payload[split_first + 2], 0, 5));
    queue_burst(2, pieces);
    pieces.delete();
    pieces.push_back(new_piece(flow_port_id[split_first + 2], 0, flow_payload[split_first + 2], 5, 13));
    queue_burst(3, pieces);
    pieces.delete();
    pieces.push_back(new_piece(flow_port_id[split_first + 2], 1, flow_payload[split_first + 2], 13, 30));
    queue_burst(3, pieces);

    // Lockstep frames of the flows that share a row, now in the other copy
    wait_lanes_empty();
    for (int n = 0; n < 8; n++) begin
      for (int p = 0; p < 4; p++) begin
        pieces.delete();
        pieces.push_back(flow_fragment(4 * (n % 4) + p));
        queue_burst(p, pieces);
      end
    end
    minimum_first = flow_port.size();
    later_minimum();
    drain();
    reg_write(TOP_SK_CONTROL, 32'h1);
    wait_sketch_status(6'b000010, 6'b000000, "the swap after the fragmented frames");
    model.sketch.active = !model.sketch.active;
    for (int f = split_first; f < split_first + 3; f++) begin
      check_frozen_flow(f, !model.sketch.active, 1);
    end
    for (int f = minimum_first; f < flow_port.size(); f++) begin
      check_frozen_flow(f, !model.sketch.active, 1);
    end
    for (int f = 0; f < 16; f++) begin
      check_frozen_row(f, !model.sketch.active, f / 4);
    end
    check_ports();
  endtask

  function automatic urt_fragment new_piece(logic [15:0] port_id, bit lf, logic [7:0] payload[$], int from, int to);
    urt_fragment piece;
    piece = new(port_id, lf);
    for (int b = from; b < to; b++) begin
      piece.payload.push_back(payload[b]);
    end
    return piece;
  endfunction

  // Registers

  task automatic expect_slverr_read(logic [19:0] address, string what);
    logic [31:0] data;
    logic [1:0] resp;
    bit abandoned;
    axi_read(address, data, resp, abandoned);
    if (resp !== RESP_SLVERR) begin
      fail($sformatf("read of %s at 0x%05h answered %b, expected SLVERR", what, address, resp));
    end
  endtask

  task automatic expect_slverr_write(logic [19:0] address, logic [31:0] data, logic [3:0] strobe, string what);
    logic [1:0] resp;
    bit abandoned;
    axi_write(address, data, resp, abandoned, strobe);
    if (resp !== RESP_SLVERR) begin
      fail($sformatf("write of %s at 0x%05h answered %b, expected SLVERR", what, address, resp));
    end
  endtask

  int edge_gems[5] = '{0, 1, 128, 254, 255};
  int edge_tconts[3] = '{0, 31, 63};
  logic [19:0] unmapped[9] = '{20'h00030, 20'h0FFFC, 20'h08000, 20'h18000, 20'h1FFFC, 20'h20000, 20'h3FFFC,
                               20'h80000, 20'hFFFFC};
  logic [15:0] unmapped_offsets[10] = '{16'h000C, 16'h003C, 16'h0084, 16'h0FFC, 16'h1400, 16'h1FFC, 16'h2200,
                                        16'h3FFC, 16'h8000, 16'hFFFC};
  logic [3:0] partial_strobes[5] = '{4'h0, 4'h1, 4'h7, 4'hE, 4'h8};

  // Planned reads of the windows: address, value, what, and whether to clear the register after it
  logic [19:0] window_address[4][$];
  logic [31:0] window_value[4][$];
  string window_what[4][$];
  bit window_clear[4][$];

  task automatic plan_window_read(int port, logic [19:0] address, logic [31:0] value, string what, bit clear);
    window_address[port].push_back(address);
    window_value[port].push_back(value);
    window_what[port].push_back(what);
    window_clear[port].push_back(clear);
  endtask

  // Post writes to the read-write registers of a port and to the edges of its windows
  task automatic window_writes(int p);
    logic [31:0] data;
    int g;
    int t;
    int b;
    data = {$urandom()};
    post_write(port_address(p, PORT_AGE_LIMIT), data);
    plan_window_read(p, port_address(p, PORT_AGE_LIMIT), data, $sformatf("port %0d AGE_LIMIT", p), 1);
    foreach (edge_gems[k]) begin
      g = edge_gems[k];
      data = {$urandom()};
      post_write(gem_address(p, g), data);
      plan_window_read(p, gem_address(p, g), data & 32'h803F_FFFF, $sformatf("port %0d GEM entry %0d", p, g), 1);
    end
    foreach (edge_tconts[k]) begin
      t = edge_tconts[k];
      data = {$urandom()};
      post_write(frag_count_address(p, t), data);
      plan_window_read(p, frag_count_address(p, t), data, $sformatf("port %0d FRAG_COUNT %0d", p, t), 0);
      data = {$urandom()};
      post_write(max_delay_address(p, t), data);
      plan_window_read(p, max_delay_address(p, t), data, $sformatf("port %0d MAX_DELAY %0d", p, t), 0);
    end

    // Histogram edges and one random counter, on rows of their own, with the rest of each row still zero
    // The statistics written here stay, because no later read of this run reaches them.
    for (int k = 0; k < 3; k++) begin
      g = (k == 0) ? 0 : (k == 1) ? 255 : $urandom_range(32, 223);
      b = (k == 0) ? 0 : (k == 1) ? 15 : $urandom_range(0, 15);
      data = {$urandom()};
      post_write(hist_address(p, g, b), data);
      plan_window_read(p, hist_address(p, g, b), data, $sformatf("port %0d histogram %0d bin %0d", p, g, b), 0);
      for (int other = 0; other < 16; other++) begin
        if (other != b && (other / 4) == (b / 4)) begin
          plan_window_read(p, hist_address(p, g, other), 0, "histogram counter beside a written one", 0);
        end
      end
    end
  endtask

  // Read back a port's planned reads, posting the clearing write of each register after its read
  task automatic window_reads(int p);
    foreach (window_address[p][i]) begin
      expect_read(window_address[p][i], window_value[p][i], window_what[p][i]);
      if (window_clear[p][i]) begin
        post_write(window_address[p][i], 0);
      end
    end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    bit abandoned;
    logic [19:0] address;
    urt_fragment pieces[$];
    reset_all();

    // Reset values
    note("reset values");
    expect_read(TOP_ID, QUAD_ID_VALUE, "ID");
    expect_read(TOP_SK_CONTROL, 0, "SK_CONTROL");
    expect_read(TOP_SK_EPOCH_LEN, 0, "SK_EPOCH_LEN");
    expect_read(TOP_SK_STATUS, 32'h2, "SK_STATUS");
    expect_read(TOP_SK_DROPS, 0, "SK_DROPS");
    expect_read(TOP_SK_EPOCHS, 0, "SK_EPOCHS");
    check_merge();
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, PORT_ID_REG), PORT_ID_VALUE, $sformatf("port %0d ID", p));
      expect_read(port_address(p, PORT_AGE_LIMIT), 32'h0020_0000, $sformatf("port %0d AGE_LIMIT", p));
      check_status(p);
      check_counters(p);
      for (int k = 0; k < 3; k++) begin
        expect_read(gem_address(p, $urandom_range(0, 255)), 0, "GEM entry after reset");
        expect_read(frag_count_address(p, $urandom_range(0, 63)), 0, "FRAG_COUNT after reset");
        expect_read(max_delay_address(p, $urandom_range(0, 63)), 0, "MAX_DELAY after reset");
        expect_read(hist_address(p, $urandom_range(0, 255), $urandom_range(0, 15)), 0, "histogram after reset");
      end
    end
    for (int k = 0; k < 8; k++) begin
      expect_read(sketch_address(k % 4, $urandom_range(0, 2047)), 0, "frozen sketch counter after reset");
    end

    // Read-write registers and windows, with the edges of each window
    note("read-write registers and windows");
    reg_write(TOP_SK_EPOCH_LEN, 32'hA5C3_0F96);
    expect_read(TOP_SK_EPOCH_LEN, 32'hA5C3_0F96, "SK_EPOCH_LEN");
    reg_write(TOP_SK_EPOCH_LEN, 0);

    // Each port's writes go out while the port before it is read back and cleared
    window_writes(0);
    for (int p = 0; p < 4; p++) begin
      int written;
      written = posted_count;
      if (p < 3) begin
        window_writes(p + 1);
      end
      wait_posted(written);
      window_reads(p);
    end
    wait_posted(posted_count);

    // Address bits 1:0 are ignored
    reg_write(port_address(2, PORT_AGE_LIMIT) | 20'h3, 32'h55);
    expect_read(port_address(2, PORT_AGE_LIMIT) | 20'h1, 32'h55, "AGE_LIMIT through an unaligned address");
    reg_write(port_address(2, PORT_AGE_LIMIT), 0);

    // Read-only registers ignore writes, with OKAY
    note("read-only registers and counters");
    reg_write(TOP_ID, 32'h0);
    expect_read(TOP_ID, QUAD_ID_VALUE, "ID after a write");
    reg_write(TOP_SK_STATUS, 32'hFFFF_FFEF);
    expect_read(TOP_SK_STATUS, 32'h2, "SK_STATUS after a write to its read-only bits");
    for (int p = 0; p < 4; p++) begin
      reg_write(port_address(p, PORT_ID_REG), 32'h1234);
      expect_read(port_address(p, PORT_ID_REG), PORT_ID_VALUE, "port ID after a write");
      reg_write(port_address(p, PORT_STATUS), 32'hFFFF_FFFF);
      check_status(p);
    end

    // Counters count, and a write clears them
    set_gems(1, 0, 4, 0);
    pieces.delete();
    pieces.push_back(fragment(port_id_of(1, 0), 1, 30));
    pieces.push_back(fragment(port_id_of(1, 1), 1, 30));
    pieces.push_back(fragment(16'h0EEE, 1, 30));
    queue_burst(1, pieces);
    drain();
    check_counters(1);
    check_merge();
    reg_write(counter_address(1, C_FRAGMENTS), 32'h1234);
    model.ports[1].counters[C_FRAGMENTS].set(0);
    reg_write(counter_address(1, C_HEC_CLEAN), 32'hFFFF_FFFF);
    model.ports[1].counters[C_HEC_CLEAN].set(0);
    reg_write(TOP_MERGE_FRAMES + 20'h4, 32'h9);
    model.merge_frames[1] = 0;
    check_counters(1);
    check_merge();

    // Unmapped addresses, partial strobes and sketch writes
    note("SLVERR cases");
    foreach (unmapped[k]) begin
      address = unmapped[k];
      fork
        expect_slverr_read(address, "an unmapped address");
        expect_slverr_write(address, 32'h1, 4'hF, "an unmapped address");
      join
    end
    for (int p = 0; p < 4; p++) begin
      foreach (unmapped_offsets[k]) begin
        logic [15:0] offset;
        offset = unmapped_offsets[k];
        if ((k + p) % 3 == 0) begin
          expect_slverr_read(port_address(p, offset), "an unmapped port offset");
        end
        if ((k + p) % 3 == 1) begin
          expect_slverr_write(port_address(p, offset), 32'h1, 4'hF, "an unmapped port offset");
        end
      end
    end
    expect_slverr_write(sketch_address(0, 5), 32'h77, 4'hF, "the sketch window");
    expect_slverr_write(sketch_address(3, 2047), 32'h77, 4'hF, "the sketch window");
    expect_read(sketch_address(0, 5), 0, "sketch counter after a refused write");
    foreach (partial_strobes[k]) begin
      logic [3:0] strobe;
      strobe = partial_strobes[k];
      expect_slverr_write(port_address(k % 4, PORT_AGE_LIMIT), 32'hFFFF_FFFF, strobe, "a partial strobe");
      fork
        expect_read(port_address(k % 4, PORT_AGE_LIMIT), 0, "AGE_LIMIT after a partial write");
        expect_slverr_write(gem_address(k % 4, 7), 32'h8000_0707, strobe, "a partial strobe");
      join
      expect_read(gem_address(k % 4, 7), 0, "GEM entry after a partial write");
    end
    expect_slverr_write(TOP_SK_EPOCH_LEN, 32'h99, 4'h3, "a partial strobe");
    expect_read(TOP_SK_EPOCH_LEN, 0, "SK_EPOCH_LEN after a partial write");
    expect_slverr_write(hist_address(0, 3, 3), 32'h99, 4'hB, "a partial strobe");
    expect_read(hist_address(0, 3, 3), 0, "histogram after a partial write");

    // Address and data apart, and slow response channels
    note("AW and W apart, and stalled B and R");
    bready_stall = 60;
    rready_stall = 60;
    for (int k = 0; k < 8; k++) begin
      data = {$urandom()};
      axi_write(port_address(k % 4, PORT_AGE_LIMIT), data, write_resp, abandoned, 4'hF, (k % 2) ? 5 : 0, (k % 2) ? 0 : 5);
      if (write_resp !== RESP_OKAY) begin
        fail($sformatf("write with AW and W apart answered %b", write_resp));
      end
      expect_read(port_address(k % 4, PORT_AGE_LIMIT), data, "AGE_LIMIT written with AW and W apart");
    end
    bready_stall = 0;
    rready_stall = 0;

    // One read and one write outstanding together, to the same and to different windows
    note("a read and a write outstanding together");
    for (int k = 0; k < 12; k++) begin
      logic [19:0] write_address;
      logic [19:0] read_address;
      logic [31:0] expected_read;
      data = {$urandom()};
      write_address = gem_address(k % 4, 20 + k);
      case (k % 4)
        0: begin read_address = TOP_ID; expected_read = QUAD_ID_VALUE; end
        1: begin read_address = port_address((k + 1) % 4, PORT_ID_REG); expected_read = PORT_ID_VALUE; end
        2: begin read_address = hist_address((k + 2) % 4, 9, 9); expected_read = 0; end
        default: begin read_address = sketch_address(1, 100); expected_read = 0; end
      endcase
      fork
        axi_write(write_address, data, write_resp, abandoned);
        axi_read(read_address, read_data, read_resp, abandoned);
      join
      if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY || read_data !== expected_read) begin
        fail($sformatf("read of 0x%05h beside a write: %b 0x%08h, write %b", read_address, read_resp, read_data, write_resp));
      end
      fork
        axi_write(port_address(k % 4, PORT_AGE_LIMIT), data, write_resp, abandoned);
        axi_read(port_address(k % 4, PORT_AGE_LIMIT), read_data, read_resp, abandoned);
      join
      expect_read(write_address, data & 32'h803F_FFFF, "GEM entry written beside a read");
      if (read_resp !== RESP_OKAY || write_resp !== RESP_OKAY) begin
        fail("a read and a write of one register together were refused");
      end

      // Keep a statistics read and a statistics write of one port outstanding together
      if (k % 2 == 0) begin
        write_address = frag_count_address(k % 4, 40 + k);
        read_address = max_delay_address(k % 4, 40 + k);
      end else begin
        write_address = hist_address(k % 4, 20 + k, k);
        read_address = frag_count_address(k % 4, 40 + k);
      end
      fork
        axi_write(write_address, data, write_resp, abandoned);
        axi_read(read_address, read_data, read_resp, abandoned);
      join
      if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY || read_data !== 0) begin
        fail($sformatf("statistics read of 0x%05h beside a write of the same port: %b 0x%08h, write %b", read_address,
                       read_resp, read_data, write_resp));
      end
      expect_read(write_address, data, "statistics counter written beside a read of the same port");
      if (k % 2 == 0) begin
        reg_write(write_address, 0);
      end
    end
    for (int p = 0; p < 4; p++) begin
      reg_write(port_address(p, PORT_AGE_LIMIT), 0);
    end
    check_ports();
  endtask

  // Resets

  // Lane reset trials: a reset while the port reassembles, then traffic from a start of allocation
  task automatic lane_trial(int port, int trial, int kind);
    urt_fragment pieces[$];
    urt_fragment open_a;
    urt_fragment open_b;
    int gem_a;
    int gem_b;
    real assert_ns;
    gem_a = 2 * (trial % 2);
    gem_b = gem_a + 1;

    // Open two frames well before the reset
    pieces.delete();
    pieces.push_back(fragment(port_id_of(port, gem_a), 0, 24));
    pieces.push_back(fragment(port_id_of(port, gem_b), 0, 30));
    pieces.push_back(fragment(port_id_of(port, 4), 1, 40));
    queue_burst(port, pieces);

    // The reset meets a middle fragment of one of them and whole frames
    pieces.delete();
    pieces.push_back(fragment(port_id_of(port, 5), 1, 60));
    pieces.push_back(fragment(port_id_of(port, gem_a), 0, 400));
    pieces.push_back(fragment(port_id_of(port, 6), 1, 60));
    queue_burst(port, pieces);
    while (lane_queue[port].size() > 36) begin
      @(lane_pop[port]);
    end
    wait_until(lane_next_drive[port] + rx_period[port] * (trial % 8 / 8.0) + 0.05 * port);
    assert_ns = $realtime;
    if (kind == 0) begin
      rx_rst_n[port] = 0;
      mark_rx_reset(port);
      wait_until(assert_ns + 16.2 * rx_period[port]);
      rx_rst_n[port] = 1;
    end
    wait (lane_queue[port].size() == 0);
  endtask

  task automatic lane_resume(int port, bit undelineated = 0);
    urt_fragment pieces[$];
    wait_until($realtime + 17 * rx_period[port]);
    lane_queue[port].delete();
    lane_risky[port] = 0;

    // Send whole frames with no start of allocation first. A lane reset loses delineation, so they are
    // ignored, and they outnumber the payload words of the longest fragment that the reset can cut.
    if (undelineated) begin
      pieces.delete();
      for (int k = 0; k < 30; k++) begin
        pieces.push_back(fragment(port_id_of(port, 5 + k % 2), 1, 8));
      end
      queue_burst(port, pieces, 0);
    end
    pieces.delete();
    for (int g = 0; g < 4; g++) begin
      pieces.push_back(fragment(port_id_of(port, g), 1, $urandom_range(8, 120)));
    end
    pieces.push_back(fragment(port_id_of(port, 7), 1, 33));
    queue_burst(port, pieces);
  endtask

  task automatic run_reset_lanes();
    logic [31:0] data;
    reset_all();
    for (int p = 0; p < 4; p++) begin
      set_gems(p, 0, 8, 10 * p);
    end

    // Each lane reset alone, asserted in each eighth of a lane clock period
    note("lane resets alone during reassembly");
    for (int trial = 0; trial < 4; trial++) begin
      fork
        begin
          lane_trial(1, trial, 0);
          lane_resume(1, 1);
        end
        begin
          lane_trial(trial % 2 ? 0 : 2, trial, (trial < 2) ? 0 : 1);
          if (trial < 2) begin
            lane_resume(trial % 2 ? 0 : 2, 1);
          end
        end
        begin
          lane_trial(3, trial, trial % 2);
          if (trial % 2 == 0) begin
            lane_resume(3, 1);
          end
        end
      join
      if (trial % 2 == 0) begin
        for (int p = 0; p < 4; p++) begin
          rx_rst_n[p] = (p == 1) ? 1 : rx_rst_n[p];
        end
      end
    end
    drain();
    check_ports();

    // Core reset alone, in each phase of a lane transfer and just before a core edge
    note("core resets alone during traffic");
    for (int trial = 0; trial < 3; trial++) begin
      fork
        lane_trial(0, trial, 1);
        lane_trial(1, trial + 3, 1);
        lane_trial(2, trial + 5, 1);
        begin
          wait (lane_queue[3].size() == 0);
          lane_trial(3, trial, 1);
        end
        begin
          wait_until($realtime + (60 + 7 * trial) * rx_period[0] / 2.0);
          @(posedge core_clk);
          wait_until($realtime + core_period * (1.0 - (trial % 4 + 1) * 0.23) - ((trial % 2) ? 0.01 : 0.0));
          core_rst_n = 0;
          mark_core_reset();
          core_cycles(32);
          wait_until($realtime + 0.01);
          if (trial == 2) begin
            axi_rst_n = 0;
            for (int p = 0; p < 4; p++) begin
              rx_rst_n[p] = 0;
            end
            axi_ticks(256);
            for (int p = 0; p < 4; p++) begin
              rx_rst_n[p] = 1;
            end
            axi_rst_n = 1;
          end
          core_rst_n = 1;
        end
      join
      restore_gems();
      for (int p = 0; p < 4; p++) begin
        lane_resume(p);
      end
      wait_lanes_empty();
    end
    drain();
    check_ports();

    // Lane resets of all ports together with the core reset
    note("all resets together");
    fork
      lane_trial(0, 0, 1);
      lane_trial(1, 1, 1);
      lane_trial(2, 2, 1);
      lane_trial(3, 3, 1);
      begin
        wait_until($realtime + 80 * rx_period[0] / 2.0);
        core_rst_n = 0;
        axi_rst_n = 0;
        for (int p = 0; p < 4; p++) begin
          rx_rst_n[p] = 0;
          mark_rx_reset(p);
        end
        mark_core_reset();
        axi_ticks(256);
        core_rst_n = 1;
        axi_rst_n = 1;
        for (int p = 0; p < 4; p++) begin
          rx_rst_n[p] = 1;
        end
      end
    join
    restore_gems();
    for (int p = 0; p < 4; p++) begin
      lane_resume(p);
    end
    drain();
    check_ports();
  endtask

  // Register transfers cut by a reset in each of their cycles, then an access in the first cycle after it
  int read_latency;
  bit bus_gem_written;

  task automatic bus_trial(int kind, int step, int cycles_per_step);
    logic [31:0] value;
    logic [31:0] gem_value;
    logic [31:0] read_data;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    bit read_abandoned;
    bit write_abandoned;
    real issue_ns;
    real reset_ns;
    real release_ns;
    value = 32'h0100_0000 + 32'(step) * 32'h11 + 32'(kind) * 32'h1000;
    gem_value = {1'b1, 9'b0, 6'(step), 16'(16'h2200 + step)};
    reg_write(port_address(3, PORT_AGE_LIMIT), value);

    // Clear the GEM entry only when the last trial left it written
    if (bus_gem_written) begin
      reg_write(gem_address(2, 33), 0);
    end
    @(axi_tick);
    issue_ns = $realtime;
    fork
      axi_read(port_address(3, PORT_AGE_LIMIT), read_data, read_resp, read_abandoned);
      axi_write(gem_address(2, 33), gem_value, write_resp, write_abandoned);
      begin
        wait_until(issue_ns + step * cycles_per_step * core_period + 0.2 + 0.1 * (step % 3));
        reset_ns = $realtime;
        if (kind == 0) begin
          core_rst_n = 0;
          mark_core_reset();
          core_cycles(32);
          core_rst_n = 1;
        end else if (kind == 1) begin
          axi_rst_n = 0;
          axi_ticks(256);
          axi_rst_n = 1;
        end else if (kind == 2) begin
          core_rst_n = 0;
          axi_rst_n = 0;
          mark_core_reset();
          axi_ticks(256);
          core_rst_n = 1;
          axi_rst_n = 1;
        end else begin
          rx_rst_n[3] = 0;
          mark_rx_reset(3);
          wait_until($realtime + 16.1 * rx_period[3]);
          rx_rst_n[3] = 1;
        end
        release_ns = $realtime;
      end
    join

    // The cut transfers: the right data or SLVERR after a core reset, nothing after an AXI reset
    if (kind == 0 || kind == 2) begin
      if (!read_abandoned && !(read_resp === RESP_SLVERR || (read_resp === RESP_OKAY && read_data === value))) begin
        fail($sformatf("read cut by a core reset at step %0d answered %b with 0x%08h", step, read_resp, read_data));
      end
      if (!write_abandoned && !(write_resp === RESP_SLVERR || write_resp === RESP_OKAY)) begin
        fail($sformatf("write cut by a core reset at step %0d answered %b", step, write_resp));
      end
    end else if (kind == 3) begin
      if (read_resp !== RESP_OKAY || read_data !== value || write_resp !== RESP_OKAY) begin
        fail($sformatf("a lane reset disturbed register transfers: read %b 0x%08h, write %b", read_resp, read_data, write_resp));
      end
    end else if (!read_abandoned && !(read_resp === RESP_OKAY && read_data === value)) begin
      fail($sformatf("read before an AXI reset at step %0d answered %b with 0x%08h", step, read_resp, read_data));
    end

    // The first access after the reset sees the state that the reset leaves
    if (kind == 0 || kind == 2) begin
      for (int p = 0; p < 4; p++) begin
        lane_risky[p] = 0;
      end
      fork
        expect_read(port_address(2, PORT_ID_REG), PORT_ID_VALUE, "port ID in the first access after a core reset");
        begin
          logic [1:0] resp;
          bit abandoned;
          axi_write(port_address(1, PORT_AGE_LIMIT), 32'h77 + step, resp, abandoned);
          if (resp !== RESP_OKAY) begin
            fail($sformatf("the first write after a core reset answered %b", resp));
          end
        end
      join
      expect_read(port_address(3, PORT_AGE_LIMIT), 32'h0020_0000, "AGE_LIMIT after a core reset");
      expect_read(port_address(1, PORT_AGE_LIMIT), 32'h77 + step, "AGE_LIMIT written in the first access after a core reset");
      if (last_aw_time > reset_ns && last_aw_time < release_ns) begin
        fail("a write was accepted while core_rst_n was asserted");
      end
      reg_read(gem_address(2, 33), read_data);
      if (read_data !== 0 && read_data !== gem_value) begin
        fail($sformatf("GEM entry cut by a core reset reads 0x%08h", read_data));
      end
    end else begin
      fork
        expect_read(port_address(2, PORT_ID_REG), PORT_ID_VALUE, "port ID in the first access after a reset");
        begin
          logic [1:0] resp;
          bit abandoned;
          axi_write(port_address(1, PORT_AGE_LIMIT), 32'h99 + step, resp, abandoned);
          if (resp !== RESP_OKAY) begin
            fail($sformatf("the first write after an AXI reset answered %b", resp));
          end
        end
      join
      expect_read(port_address(3, PORT_AGE_LIMIT), value, "AGE_LIMIT kept over an AXI reset");
      expect_read(port_address(1, PORT_AGE_LIMIT), 32'h99 + step, "AGE_LIMIT written in the first access after an AXI reset");
      reg_read(gem_address(2, 33), read_data);
      if (read_data !== 0 && read_data !== gem_value) begin
        fail($sformatf("GEM entry cut by an AXI reset reads 0x%08h", read_data));
      end
    end
    bus_gem_written = (read_data !== 0);
  endtask

  task automatic run_reset_bus();
    real start_ns;
    logic [31:0] data;
    int steps;
    urt_fragment pieces[$];
    reset_all();
    for (int p = 0; p < 4; p++) begin
      set_gems(p, 0, 4, p);
    end
    bus_gem_written = 0;

    // Round trip of a read of a port register
    start_ns = $realtime;
    reg_read(port_address(3, PORT_AGE_LIMIT), data);
    read_latency = int'(($realtime - start_ns) / core_period);
    steps = read_latency + 2;
    note($sformatf("a port register read takes %0d core cycles; %0d steps per reset", read_latency, steps));

    // Traffic on port 0 throughout, which only the core reset may cut
    note("core reset in each cycle of a read and a write");
    for (int step = 0; step < steps; step++) begin
      bus_trial(0, step, 1);
    end
    restore_gems();
    note("AXI reset in each cycle of a read and a write");
    for (int step = 0; step < steps / 2 + 1; step++) begin
      bus_trial(1, step, 2);
      pieces.delete();
      pieces.push_back(fragment(port_id_of(0, step % 4), 1, 64));
      queue_burst(0, pieces);
    end
    note("core and AXI resets together, and a lane reset beside transfers");
    for (int step = 0; step < 3; step++) begin
      bus_trial(2, 7 * step, 1);
      bus_trial(3, 5 * step, 1);
    end
    restore_gems();

    // Turn off the aging that the first accesses after the resets left on port 1
    reg_write(port_address(1, PORT_AGE_LIMIT), 0);

    // An AXI reset alone keeps the partitions' traffic and state
    note("AXI reset during traffic");
    for (int p = 0; p < 4; p++) begin
      pieces.delete();
      for (int k = 0; k < 20; k++) begin
        pieces.push_back(fragment(port_id_of(p, k % 4), k % 3 == 0, $urandom_range(1, 200)));
      end
      pieces.push_back(fragment(port_id_of(p, 0), 1, 8));
      pieces.push_back(fragment(port_id_of(p, 1), 1, 8));
      pieces.push_back(fragment(port_id_of(p, 2), 1, 8));
      pieces.push_back(fragment(port_id_of(p, 3), 1, 8));
      queue_burst(p, pieces);
    end
    wait_until($realtime + 200);
    axi_rst_n = 0;
    axi_ticks(256);
    axi_rst_n = 1;
    drain();
    check_ports();
  endtask

  // Output queue, merge and dead lane runs

  // Frames of the given GEMs of a port sent since the last clear
  task automatic clear_sent();
    foreach (sent_gem[p, g]) begin
      sent_gem[p][g] = 0;
    end
  endtask

  task automatic expect_sent(int port, int first, int count, int frames, string what);
    int total;
    total = 0;
    for (int g = first; g < first + count; g++) begin
      total += sent_gem[port][g];
    end
    if (total != frames) begin
      fail($sformatf("%s: port %0d sent %0d of its %0d frames", what, port, total, frames));
    end
  endtask

  // Drop counters of each port as last read, which a test expects to stay where they are
  logic [31:0] drops_seen[4][C_COUNT];

  task automatic clear_drops_seen();
    foreach (drops_seen[p, c]) begin
      drops_seen[p][c] = 0;
    end
  endtask

  task automatic expect_drops_still(int port, string what);
    logic [31:0] data;
    for (int c = C_DROP_CONTEXT; c <= C_DROP_QUEUE; c++) begin
      reg_read(counter_address(port, c), data);
      if (data !== drops_seen[port][c]) begin
        fail($sformatf("%s: port %0d %s reads %0d, expected %0d", what, port, counter_name(c), data, drops_seen[port][c]));
        drops_seen[port][c] = data;
      end
    end
  endtask

  // Open frames and the reserve: 56 open frames hold 192 pages, and the reserve of 64 pages must take the 31 whole frames of
  // 65 bytes that arrive at line rate in a stall of fs_ready of 0.8 us (1,126 cycles), the same on each port
  task automatic run_open_reserve();
    urt_fragment pieces[$];
    reset_all();
    clear_sent();
    ready_percent = 100;
    ready_hold = 0;
    // The GEM entries are written in order of index over the four ports, and the allocations start once
    // entries 0 to 20 are written: each later entry is then written over 1 us before its fragment arrives
    note("60 GEM entries, and one allocation of 56 first fragments: 24 of 250 bytes and 32 of 186 bytes");
    for (int g = 0; g < 60; g++) begin
      for (int p = 0; p < 4; p++) begin
        set_gem(p, g, port_id_of(p, g), 6'((16 * p + g) % 64));
      end
      if (g == 20) begin
        for (int p = 0; p < 4; p++) begin
          pieces.delete();
          for (int f = 0; f < CONTEXTS; f++) begin
            pieces.push_back(fragment(port_id_of(p, f), 0, (f < 24) ? 250 : 186));
          end
          queue_burst(p, pieces);
        end
      end
    end
    drain();
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, PORT_STATUS), {6'b0, 9'd192, 9'd64, 8'd56},
                  $sformatf("port %0d STATUS with 56 open frames (192 pages held, 64 free)", p));
    end

    // fs_ready is low in the 1,126 cycles after this edge, and the new allocation starts in the first of them
    note("fs_ready low for 1,126 cycles while 31 whole frames of 65 bytes arrive");
    @(posedge core_clk);
    ready_hold = 1;
    for (int p = 0; p < 4; p++) begin
      pieces.delete();
      for (int k = 0; k < 31; k++) begin
        pieces.push_back(fragment(port_id_of(p, CONTEXTS + k % 4), 1, 65));
      end
      queue_burst(p, pieces);
    end
    core_cycles(1126);
    ready_hold = 0;
    wait_lanes_empty();

    note("one allocation of 56 last fragments of 5 bytes closes the open frames");
    for (int p = 0; p < 4; p++) begin
      pieces.delete();
      for (int g = 0; g < CONTEXTS; g++) begin
        pieces.push_back(fragment(port_id_of(p, g), 1, 5));
      end
      queue_burst(p, pieces);
    end
    drain();
    clear_drops_seen();
    for (int p = 0; p < 4; p++) begin
      expect_drops_still(p, "open_reserve");
      expect_sent(p, CONTEXTS, 4, 31, "open_reserve, whole frames of the stall");
      expect_sent(p, 0, CONTEXTS, CONTEXTS, "open_reserve, frames closed after the stall");
      expect_read(counter_address(p, C_FRAMES_OUT), 31 + CONTEXTS, $sformatf("open_reserve: port %0d FRAMES_OUT", p));
    end
    check_ports();
  endtask

  // Merge wait: with fs_ready always high, a port's short frames wait behind other ports' frames of
  // 16,383 bytes (2,049 lane words, 1,024 beats each), and none may be dropped.
  //  (a) port 0 sends the long frames, port 1 2,204 frames of 1 to 8 bytes, ports 2 and 3 idle;
  //  (b) ports 0, 2 and 3 send the long frames, port 1 551 frames of 65 bytes;
  //  (c) as (b), with port 1 sending 1,100 frames of 1 to 8 bytes.
  // The parts follow each other on the lanes: port 0's long frames run through all three, and port 1 starts
  // each part's allocation right behind the last.
  // A long frame takes all 256 pages of its port, which it frees only as it leaves, about 30 cycles after its
  // last lane word at best. A second long frame right behind it needs its first page 7 cycles after that
  // word, and so every second long frame sent back to back is dropped, whatever the merge does. The long
  // frames of a port therefore leave LONG_GAP idle lane slots between them (41 ns). For the same reason,
  // long frames that complete together would make all but one wait 1,024 cycles or more and drop their next
  // frame, in any merge order, so ports 2 and 3 start so that each port's long frames complete a third of a
  // long frame's time (2,500 cycles) after the last port's. Port 1 then waits behind one long frame at a
  // time, and its queue and pages must cover that wait.
  localparam int LONG_BYTES = 16383;
  localparam int LONG_GAP = 16;
  localparam int LONG_PERIOD = 2049 + LONG_GAP;
  localparam int MERGE_A_FRAMES = 2204;
  localparam int MERGE_B_FRAMES = 551;
  localparam int MERGE_C_FRAMES = 1100;

  // One allocation of long frames, with the idle slots between them
  task automatic long_frames(int port, int count);
    logic [63:0] words[$];
    urt_fragment piece;
    for (int k = 0; k < count; k++) begin
      words.delete();
      piece = fragment(port_id_of(port, k % 4), 1, LONG_BYTES);
      piece.append_words(words);
      queue_words(port, words, k == 0);
      if (k < count - 1) begin
        queue_idle(port, LONG_GAP);
      end
    end
  endtask

  // Wait until a port's lane has only the given number of words left, then let the words before reach the
  // context file
  task automatic wait_lane_words(int port, int left);
    while (lane_queue[port].size() > left) begin
      @(lane_pop[port]);
    end
    core_cycles(100);
  endtask

  task automatic run_merge_wait();
    urt_fragment pieces[$];
    real start_ns;
    int words_b;
    int words_c;
    reset_all();
    clear_sent();
    ready_percent = 100;
    ready_hold = 0;
    for (int p = 0; p < 4; p++) begin
      set_gems(p, 0, 4, 8 * p);
    end
    // Port 1 uses four Port-IDs in each part, so that the frames of each part can be counted
    set_gems(1, 4, 8, 12);
    clear_drops_seen();

    note("(a) frames of 16,383 bytes on port 0, 2,204 frames of 1 to 8 bytes on port 1");
    wait_lanes_empty();
    start_ns = $realtime;
    long_frames(0, 5);
    pieces.delete();
    for (int k = 0; k < MERGE_A_FRAMES; k++) begin
      pieces.push_back(fragment(port_id_of(1, k % 4), 1, $urandom_range(1, 8)));
    end
    queue_burst(1, pieces);
    pieces.delete();
    for (int k = 0; k < MERGE_B_FRAMES; k++) begin
      pieces.push_back(fragment(port_id_of(1, 4 + k % 4), 1, 65));
    end
    words_b = burst_words(pieces);
    queue_burst(1, pieces);
    pieces.delete();
    for (int k = 0; k < MERGE_C_FRAMES; k++) begin
      pieces.push_back(fragment(port_id_of(1, 8 + k % 4), 1, $urandom_range(1, 8)));
    end
    words_c = burst_words(pieces);
    queue_burst(1, pieces);
    fork
      begin
        // Ports 2 and 3 start after part (a), a third and two thirds of a long frame's period after port 0's
        // third long frame
        wait_until(start_ns + (2 * LONG_PERIOD + LONG_PERIOD / 3) * rx_period[2]);
        long_frames(2, 3);
        wait_until(start_ns + (2 * LONG_PERIOD + 2 * LONG_PERIOD / 3) * rx_period[3]);
        long_frames(3, 3);
      end
      begin
        wait_lane_words(1, words_b + words_c);
        for (int p = 0; p < 4; p++) begin
          expect_drops_still(p, "merge_wait (a)");
        end
        note("(b) frames of 16,383 bytes on ports 0, 2 and 3, 551 frames of 65 bytes on port 1");
        wait_lane_words(1, words_c);
        for (int p = 0; p < 4; p++) begin
          expect_drops_still(p, "merge_wait (b)");
        end
        note("(c) frames of 16,383 bytes on ports 0, 2 and 3, 1,100 frames of 1 to 8 bytes on port 1");
      end
    join
    drain();
    for (int p = 0; p < 4; p++) begin
      expect_drops_still(p, "merge_wait (c)");
    end
    expect_sent(1, 0, 4, MERGE_A_FRAMES, "merge_wait (a)");
    expect_sent(1, 4, 4, MERGE_B_FRAMES, "merge_wait (b)");
    expect_sent(1, 8, 4, MERGE_C_FRAMES, "merge_wait (c)");
    expect_sent(0, 0, 4, 5, "merge_wait, frames of 16,383 bytes");
    expect_sent(2, 0, 4, 3, "merge_wait, frames of 16,383 bytes");
    expect_sent(3, 0, 4, 3, "merge_wait, frames of 16,383 bytes");
    check_ports();
  endtask

  // Merge wait with open frames: port 1 holds 48 open frames on 112 pages while its frames of 1 to 8 bytes wait
  // behind port 0's frames of 16,383 bytes, each of which must hold the stream for its 1,024 beats alone, since
  // port 0's own row writes wait for the page walk. The queue then has room for the frames that arrive.
  localparam int OPEN_WAIT_FRAMES = 48;
  localparam int OPEN_WAIT_WHOLE = 2204;

  task automatic run_merge_open();
    urt_fragment pieces[$];
    reset_all();
    clear_sent();
    ready_percent = 100;
    ready_hold = 0;
    set_gems(0, 0, 4);
    set_gems(1, 0, 60, 12);
    clear_drops_seen();

    note("48 open frames on 112 pages and 2,204 frames of 1 to 8 bytes on port 1, frames of 16,383 bytes on port 0");
    wait_lanes_empty();
    pieces.delete();
    for (int k = 0; k < OPEN_WAIT_FRAMES; k++) begin
      pieces.push_back(fragment(port_id_of(1, k), 0, (k < 16) ? $urandom_range(129, 192) : $urandom_range(65, 128)));
    end
    for (int k = 0; k < OPEN_WAIT_WHOLE; k++) begin
      pieces.push_back(fragment(port_id_of(1, OPEN_WAIT_FRAMES + k % 4), 1, $urandom_range(1, 8)));
    end
    for (int k = 0; k < OPEN_WAIT_FRAMES; k++) begin
      pieces.push_back(fragment(port_id_of(1, k), 1, $urandom_range(1, 8)));
    end
    queue_burst(1, pieces);
    long_frames(0, 3);

    // The model may count port 0's last long frame as uncertain, and the drain does not wait for such frames
    wait_lanes_empty();
    for (int t = 0; t < 200 && sent_gem[0][0] + sent_gem[0][1] + sent_gem[0][2] < 3; t++) begin
      core_cycles(20);
    end
    drain();
    for (int p = 0; p < 2; p++) begin
      expect_drops_still(p, "merge_open");
    end
    expect_sent(1, OPEN_WAIT_FRAMES, 4, OPEN_WAIT_WHOLE, "merge_open, whole frames");
    expect_sent(1, 0, OPEN_WAIT_FRAMES, OPEN_WAIT_FRAMES, "merge_open, frames open during the waits");
    expect_sent(0, 0, 4, 3, "merge_open, frames of 16,383 bytes");
    check_ports();
  endtask

  // Merge wait with fetches: as merge_open, but port 0 also receives continued fragments of 8 open frames
  // while its own frame of 15,871 bytes (992 beats, on 248 pages beside the 8 open frames' pages) is on the
  // stream. Each continued fragment reads its frame's partly filled row back from the fragment buffer. The
  // frame on the stream must still leave in its 992 cycles, within the 1,024 that the queue and pages of port 1
  // are sized for, so port 1 may drop none of its frames of 1 to 8 bytes.
  localparam int FETCH_OPEN = 8;
  localparam int FETCH_LONG_BYTES = 15871;
  localparam int FETCH_STEPS = 22;
  localparam int FETCH_ROUNDS = 2;
  localparam int FETCH_WHOLE = 2300;

  task automatic run_merge_fetch();
    urt_fragment pieces[$];
    reset_all();
    clear_sent();
    ready_percent = 100;
    ready_hold = 0;
    set_gems(0, 0, 4 + FETCH_OPEN);
    set_gems(1, 0, 60, 12);
    clear_drops_seen();

    note("48 open frames on 112 pages and 2,300 frames of 1 to 8 bytes on port 1");
    note("frames of 15,871 bytes on port 0, each followed by 176 continued fragments of 8 open frames");
    wait_lanes_empty();
    pieces.delete();
    for (int k = 0; k < OPEN_WAIT_FRAMES; k++) begin
      pieces.push_back(fragment(port_id_of(1, k), 0, (k < 16) ? $urandom_range(129, 192) : $urandom_range(65, 128)));
    end
    for (int k = 0; k < FETCH_WHOLE; k++) begin
      pieces.push_back(fragment(port_id_of(1, OPEN_WAIT_FRAMES + k % 4), 1, $urandom_range(1, 8)));
    end
    for (int k = 0; k < OPEN_WAIT_FRAMES; k++) begin
      pieces.push_back(fragment(port_id_of(1, k), 1, $urandom_range(1, 8)));
    end
    queue_burst(1, pieces);

    // Odd byte counts keep every open frame's partly filled row non-empty, so each continued fragment reads back
    for (int r = 0; r < FETCH_ROUNDS; r++) begin
      pieces.delete();
      for (int f = 0; f < FETCH_OPEN; f++) begin
        pieces.push_back(fragment(port_id_of(0, 4 + f), 0, 1));
      end
      queue_burst(0, pieces);
      pieces.delete();
      pieces.push_back(fragment(port_id_of(0, r % 4), 1, FETCH_LONG_BYTES));
      queue_burst(0, pieces);
      for (int s = 0; s < FETCH_STEPS; s++) begin
        pieces.delete();
        for (int f = 0; f < FETCH_OPEN; f++) begin
          pieces.push_back(fragment(port_id_of(0, 4 + f), 0, 2));
        end
        queue_burst(0, pieces);
      end
      pieces.delete();
      for (int f = 0; f < FETCH_OPEN; f++) begin
        pieces.push_back(fragment(port_id_of(0, 4 + f), 1, 1));
      end
      queue_burst(0, pieces);
    end

    wait_lanes_empty();
    for (int t = 0; t < 200 && sent_gem[0][0] + sent_gem[0][1] < FETCH_ROUNDS; t++) begin
      core_cycles(20);
    end
    drain();
    for (int p = 0; p < 2; p++) begin
      expect_drops_still(p, "merge_fetch");
    end
    expect_sent(1, OPEN_WAIT_FRAMES, 4, FETCH_WHOLE, "merge_fetch, whole frames");
    expect_sent(1, 0, OPEN_WAIT_FRAMES, OPEN_WAIT_FRAMES, "merge_fetch, frames open during the waits");
    expect_sent(0, 0, 4, FETCH_ROUNDS, "merge_fetch, frames of 15,871 bytes");
    expect_sent(0, 4, FETCH_OPEN, FETCH_ROUNDS * FETCH_OPEN, "merge_fetch, frames continued during the waits");
    check_ports();
  endtask

  // Row offsets: 12 open frames per port grow by fragments of 1 to 23 bytes, so that every fragment starts
  // and ends at each byte offset of a row and across page ends, with a frame's next fragment right behind
  // its last one or behind other frames' fragments, and whole frames in between keep the page walk reading
  // while fs_ready is high 70% of the time.
  localparam int OFFSET_FRAMES = 12;
  localparam int OFFSET_STEPS = 48;

  task automatic run_row_offsets();
    urt_fragment pieces[$];
    int length;
    reset_all();
    clear_sent();
    ready_percent = 70;
    ready_hold = 0;
    for (int p = 0; p < 4; p++) begin
      set_gems(p, 0, OFFSET_FRAMES + 4, 4 * p);
    end
    clear_drops_seen();
    wait_lanes_empty();

    note("12 open frames on each port, each taking 48 fragments of 1 to 23 bytes, with whole frames between");
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < OFFSET_STEPS; s++) begin
        pieces.delete();
        for (int f = 0; f < OFFSET_FRAMES; f++) begin
          // A third of the frames take two fragments in a row in odd steps
          for (int twice = 0; twice < ((s % 2 == 1 && f % 3 == 0) ? 2 : 1); twice++) begin
            length = 1 + (7 * f + 5 * s + 3 * twice + p) % 23;
            pieces.push_back(fragment(port_id_of(p, f), 0, length));
          end
          if ((f + s) % 4 == 0) begin
            pieces.push_back(fragment(port_id_of(p, OFFSET_FRAMES + (s % 4)), 1, $urandom_range(1, 200)));
          end
        end
        queue_burst(p, pieces);
      end
      pieces.delete();
      for (int f = 0; f < OFFSET_FRAMES; f++) begin
        pieces.push_back(fragment(port_id_of(p, f), 1, 1 + (3 * f + p) % 17));
      end
      queue_burst(p, pieces);
    end
    drain(20000);
    for (int p = 0; p < 4; p++) begin
      expect_drops_still(p, "row_offsets");
      expect_sent(p, 0, OFFSET_FRAMES, OFFSET_FRAMES, "row_offsets, frames of many fragments");
    end
    check_ports();
  endtask

  // Walk boundary: port 0's walk drains a backlog of frames of 65 to 80 bytes (5 rows, the last in bank 0), so
  // that it reads bank 0 in two cycles in a row at each frame boundary, while frames of 1 to 8 bytes arrive and
  // write their rows to bank 0. A row write held by the first of those reads must take the bank in the second.
  localparam int BOUNDARY_ROUNDS = 6;
  localparam int BOUNDARY_BACKLOG = 40;
  localparam int BOUNDARY_SMALL = 120;

  task automatic run_walk_boundary();
    urt_fragment pieces[$];
    reset_all();
    clear_sent();
    ready_percent = 100;
    ready_hold = 0;
    set_gems(0, 0, 8);
    clear_drops_seen();
    wait_lanes_empty();

    note("6 rounds: 40 frames of 65 to 80 bytes held by fs_ready, then 120 frames of 1 to 8 bytes as they leave");
    for (int r = 0; r < BOUNDARY_ROUNDS; r++) begin
      ready_hold = 1;
      pieces.delete();
      for (int k = 0; k < BOUNDARY_BACKLOG; k++) begin
        pieces.push_back(fragment(port_id_of(0, k % 4), 1, $urandom_range(65, 80)));
      end
      queue_burst(0, pieces);
      wait_lanes_empty();
      core_cycles(60);
      pieces.delete();
      for (int k = 0; k < BOUNDARY_SMALL; k++) begin
        pieces.push_back(fragment(port_id_of(0, 4 + k % 4), 1, $urandom_range(1, 8)));
      end
      queue_burst(0, pieces);
      core_cycles(r % 4);
      ready_hold = 0;
      wait_lanes_empty();
    end
    drain();
    expect_drops_still(0, "walk_boundary");
    expect_sent(0, 0, 4, BOUNDARY_ROUNDS * BOUNDARY_BACKLOG, "walk_boundary, frames of 65 to 80 bytes");
    expect_sent(0, 4, 4, BOUNDARY_ROUNDS * BOUNDARY_SMALL, "walk_boundary, frames of 1 to 8 bytes");
    check_ports();
  endtask

  // Dead lane: port 3's lane clock never runs and its rx reset is held from time 0 to the end, while the core
  // is reset three times. No lane word may reach the port: its counters read 0, its STATUS is idle and it
  // sends nothing.
  // Start state: the fault shows only where port 3's rx_clk flops, which never see an edge, start so that the
  // lane FIFO's read half runs: the reset synchronizer's retiming flops at 1, so that rx_rst reads 0 though
  // rx_rst_n3 is low, the write half's idle flag at 1, and a write pointer away from the read pointer. All
  // ones gives that: write pointer 4'b1111, ten entries of all ones, each a start of allocation, which count
  // as ten clean idle headers after each core reset. The sign-off's run starts there with the plusarg
  // +verilator+rand+reset+1 (designs/*.json), and a four-state run with tests/lane_dead_start.sv as a second
  // top. From the zero start that is the default of the sign-off's simulator, or from a four-state X start,
  // the read half stays stopped, and the case passes whether or not the fault is mended. start_probe, which
  // nothing writes, shows the bench's own start.
  logic [7:0] start_probe;

  task automatic run_lane_dead();
    note($sformatf("unwritten state starts at %b; the case shows the fault where port 3's lane flops start at ones",
                   start_probe));
    if (!lane_still[3] || $realtime > 0) begin
      fail("lane_dead must be the first test of its run, with rx_clk3 still from time 0");
    end

    // The resets are asserted from time 0
    note("core_rst_n low for 32 cycles and axi_rst_n for 256 AXI cycles, rx_rst_n3 low throughout");
    core_rst_n = 0;
    axi_rst_n = 0;
    for (int p = 0; p < 4; p++) begin
      rx_rst_n[p] = 0;
    end
    mark_core_reset();
    fork
      begin
        core_cycles(32);
        core_rst_n = 1;
      end
      begin
        axi_ticks(256);
        axi_rst_n = 1;
        for (int p = 0; p < 3; p++) begin
          rx_rst_n[p] = 1;
        end
      end
    join
    wait_until($realtime + 20 * rx_period[0]);
    for (int p = 0; p < 3; p++) begin
      lane_risky[p] = 0;
    end

    // Register accesses wait for the clear
    set_gems(3, 0, 40, 0);
    core_cycles(4000);
    for (int k = 0; k < 2; k++) begin
      note("core_rst_n low for 32 cycles, GEM entries written again");
      core_rst_n = 0;
      mark_core_reset();
      core_cycles(32);
      core_rst_n = 1;
      restore_gems();
      core_cycles(2000);
    end

    // Port 3's counters and state, and nothing of it on the stream
    for (int c = 0; c < C_COUNT; c++) begin
      expect_read(counter_address(3, c), 0, $sformatf("port 3 %s with rx_clk3 still", counter_name(c)));
    end
    expect_read(port_address(3, PORT_STATUS), 32'h0001_0000, "port 3 STATUS with rx_clk3 still");
    drain();
    if (sink_frames[3] != 0) begin
      fail($sformatf("port 3 sent %0d frames with rx_clk3 still", sink_frames[3]));
    end
    check_ports();
  endtask

  // Main

  // A run names one test or several, separated by commas, which run in turn
  function automatic void split_tests(string list, ref string names[$]);
    int start;
    names.delete();
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  initial begin : watchdog
    real limit_ns;
    string list;
    string names[$];
    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    split_tests(list, names);
    // 40 us for each test, and 60 us for merge_wait, whose lanes run for 31 us
    if (!$value$plusargs("timeout_ns=%f", limit_ns)) begin
      limit_ns = 0;
      foreach (names[i]) begin
        limit_ns += (names[i] == "merge_wait") ? 60000.0 : 40000.0;
      end
    end
    #(limit_ns);
    fail($sformatf("watchdog: the run did not finish in %.0f ns", limit_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin : main
    string test_list;
    string test_names[$];
    $timeformat(-9, 3, " ns", 12);
    errors = 0;
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    split_tests(test_list, test_names);
    test_name = test_names[0];

    // Set the lane clocks' stillness before the clocks start: only lane_dead, first in its run, keeps one still
    foreach (lane_still[p]) begin
      lane_still[p] = (p == 3 && test_name == "lane_dead");
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.709;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    foreach (rx_period[p]) begin
      // Give the lanes one period, pairs half a period apart, so that their edges share simulator time steps
      rx_period[p] = 2.572;
      rx_phase[p] = 0.31 + rx_period[p] / 2.0 * (p % 2);
      lane_risky[p] = 1;
      lane_noise[p] = 0;
      lane_measure[p] = 0;
      lane_valid_words[p] = 0;
      lane_idle_words[p] = 0;
      lane_next_drive[p] = 0;
      sink_frames[p] = 0;
      rx_rst_n[p] = 0;
    end
    core_rst_n = 0;
    axi_rst_n = 0;
    foreach (plan_valid[p, g]) begin
      plan_valid[p][g] = 0;
    end
    clear_sent();
    for (int p = 0; p < 4; p++) begin
      trace_lanes[p] = $test$plusargs($sformatf("trace_lane%0d", p));
    end
    model = new(core_period);
    note($sformatf("core_clk %.3f ns, axi_clk %.3f ns", core_period, 2 * core_period));
    foreach (test_names[i]) begin
      test_name = test_names[i];
      case (test_name)
        "workload": run_workload();
        "hec": run_hec();
        "delineation": run_delineation();
        "truncation_rate": run_truncation_rate();
        "pages": run_pages();
        "aging": run_aging();
        "telemetry": run_telemetry();
        "sketch": run_sketch();
        "registers": run_registers();
        "reset_lanes": run_reset_lanes();
        "reset_bus": run_reset_bus();
        "open_reserve": run_open_reserve();
        "merge_wait": run_merge_wait();
        "merge_open": run_merge_open();
        "merge_fetch": run_merge_fetch();
        "row_offsets": run_row_offsets();
        "walk_boundary": run_walk_boundary();
        "lane_dead": run_lane_dead();
        default: fail($sformatf("no run named %s", test_name));
      endcase

      // A test that follows lane_dead runs with every lane clock
      lane_still[3] = 0;
    end
    if (errors == 0) begin
      note("done");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
