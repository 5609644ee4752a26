// Reset check from an unknown state
`timescale 1ns/1ps

module reset_xcheck_tb;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 256;
  localparam int RX_RESET_CYCLES = 16;

  // Check windows, in core_clk cycles
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_TIMEOUT = 4000;
  localparam int AXI_TIMEOUT = 2000;
  localparam int REPORTS_PER_SEQUENCE = 8;

  localparam real CORE_PERIOD = 0.709;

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

  // Scan, held in functional mode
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

  // Clocks
  // axi_clk toggles on every rising edge of core_clk, so their rising edges align.
  initial begin : core_clock
    core_clk = 0;
    axi_clk = 0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1;
      axi_clk = !axi_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 0;
    end
  end

  // The lane clocks run near 388.8 MHz, each at its own rate and phase
  initial begin
    rx_period[0] = 2.572;
    rx_period[1] = 2.5705;
    rx_period[2] = 2.5736;
    rx_period[3] = 2.5691;
  end

  for (genvar port = 0; port < 4; port++) begin : g_rx_clock
    initial begin
      rx_clk[port] = 0;
      #(0.31 + 0.57 * port);
      forever begin
        #(rx_period[port] / 2.0);
        rx_clk[port] = !rx_clk[port];
      end
    end
  end

  // Sequence bookkeeping
  string sequence_name;
  bit checking;
  int unknowns;
  int sequence_unknowns;
  int unknown_by_output[string];
  int checked_cycles;
  int passed;
  int failed;
  bit sequence_broken;

  task automatic complain(string text);
    sequence_broken = 1;
    $error("%s: %s", sequence_name, text);
  endtask

  // Check the control outputs once a core cycle
  // Outputs change only at rising edges, so the falling edge sees every value
  // that a rising edge of core_clk or axi_clk will sample.
  task automatic check_output(string name, logic [17:0] value, int width);
    string unknown_bits;
    unknown_bits = "";
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown_bits = {unknown_bits, $sformatf(" %0d", bit_index)};
      end
    end
    if (unknown_bits != "") begin
      unknowns++;
      sequence_unknowns++;
      unknown_by_output[name]++;
      if (sequence_unknowns <= REPORTS_PER_SEQUENCE) begin
        complain($sformatf("%s is unknown in bits%s at %t", name, unknown_bits, $realtime));
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      check_output("fs_valid", 18'(fs_valid), 1);
      check_output("fs_sop", 18'(fs_sop), 1);
      check_output("fs_eop", 18'(fs_eop), 1);
      check_output("s_axi_awready", 18'(s_axi_awready), 1);
      check_output("s_axi_wready", 18'(s_axi_wready), 1);
      check_output("s_axi_bvalid", 18'(s_axi_bvalid), 1);
      check_output("s_axi_bresp", 18'(s_axi_bresp), 2);
      check_output("s_axi_arready", 18'(s_axi_arready), 1);
      check_output("s_axi_rvalid", 18'(s_axi_rvalid), 1);
      check_output("s_axi_rresp", 18'(s_axi_rresp), 2);
      check_output("scan_out_core", scan_out_core, 18);
      check_output("scan_out_rx", 18'(scan_out_rx), 4);
      check_output("scan_out_axi", 18'(scan_out_axi), 1);
    end
  end

  // Lanes
  // Queued words are {valid, start of allocation, data}. Each half word is
  // driven a quarter period away from the edge that captures it.
  logic [65:0] lane_queue[4][$];

  for (genvar port = 0; port < 4; port++) begin : g_lane
    initial begin
      logic [65:0] word;
      rx_data[port] = '0;
      rx_ctl[port] = 0;
      forever begin
        @(negedge rx_clk[port]);
        #(rx_period[port] / 4.0);
        word = '0;
        if (lane_queue[port].size() > 0) begin
          word = lane_queue[port][0];
          lane_queue[port].delete(0);
        end
        rx_data[port] = word[63:32];
        rx_ctl[port] = word[65];
        @(posedge rx_clk[port]);
        #(rx_period[port] / 4.0);
        rx_data[port] = word[31:0];
        rx_ctl[port] = word[64];
      end
    end
  end

  // Build an XGEM header with its HEC
  // The BCH remainder of bits 63:13 goes in bits 12:1, then bit 0 makes the
  // parity of all 64 bits even.
  function automatic logic [63:0] xgem_header(logic [13:0] length, logic [15:0] port_id, logic last);
    logic [63:0] header;
    logic [11:0] remainder;
    logic feedback;
    header = {length, 2'b00, port_id, 18'd0, last, 13'd0};
    remainder = '0;
    for (int bit_index = 63; bit_index >= 13; bit_index--) begin
      feedback = header[bit_index] ^ remainder[11];
      remainder = {remainder[10:0], 1'b0};
      if (feedback) begin
        remainder ^= 12'h539;
      end
    end
    header[12:1] = remainder;
    header[0] = ^header[63:1];
    return header;
  endfunction

  // Queue one whole frame of a given length on a lane
  task automatic queue_frame(int port, logic [15:0] port_id, int length);
    lane_queue[port].push_back({2'b11, xgem_header(14'(length), port_id, 1'b1)});
    for (int word = 0; word < (length + 7) / 8; word++) begin
      lane_queue[port].push_back({2'b10, 32'(port_id), 32'(word)});
    end
    repeat (4) begin
      lane_queue[port].push_back('0);
    end
  endtask

  // Frame stream sink
  // fs_ready stays high while idle and is dropped on some cycles under traffic.
  bit traffic;
  int frames_seen[4];

  initial begin : sink
    fs_ready = 1;
    forever begin
      @(negedge core_clk);
      if (checking && fs_valid === 1'b1 && fs_ready && fs_eop === 1'b1 && !$isunknown(fs_port)) begin
        frames_seen[fs_port]++;
      end
      fs_ready = traffic ? ($urandom_range(0, 3) != 0) : 1'b1;
    end
  end

  // AXI4-Lite master
  // Inputs change at falling edges of axi_clk, where the ready and valid
  // outputs are also read, to keep clear of the rising edge.
  initial begin
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_rready = 0;
  end

  task automatic axi_write(logic [19:0] address, logic [31:0] data, output logic [1:0] response);
    int waited;
    bit address_taken;
    bit data_taken;
    response = 2'bxx;
    @(negedge axi_clk);
    s_axi_awvalid = 1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1;
    address_taken = 0;
    data_taken = 0;
    for (waited = 0; waited < AXI_TIMEOUT; waited++) begin
      address_taken |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken |= s_axi_wvalid && s_axi_wready === 1'b1;
      if (s_axi_bvalid === 1'b1 && address_taken && data_taken) begin
        response = s_axi_bresp;
        break;
      end
      @(posedge axi_clk);
      @(negedge axi_clk);
      if (address_taken) begin
        s_axi_awvalid = 0;
      end
      if (data_taken) begin
        s_axi_wvalid = 0;
      end
    end
    @(posedge axi_clk);
    @(negedge axi_clk);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    if (waited == AXI_TIMEOUT) begin
      complain($sformatf("write of 0x%05h got no response", address));
    end
  endtask

  task automatic axi_read(logic [19:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    bit address_taken;
    data = 'x;
    response = 2'bxx;
    @(negedge axi_clk);
    s_axi_arvalid = 1;
    s_axi_araddr = address;
    s_axi_rready = 1;
    address_taken = 0;
    for (waited = 0; waited < AXI_TIMEOUT; waited++) begin
      address_taken |= s_axi_arvalid && s_axi_arready === 1'b1;
      if (s_axi_rvalid === 1'b1 && address_taken) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
      @(posedge axi_clk);
      @(negedge axi_clk);
      if (address_taken) begin
        s_axi_arvalid = 0;
      end
    end
    @(posedge axi_clk);
    @(negedge axi_clk);
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    if (waited == AXI_TIMEOUT) begin
      complain($sformatf("read of 0x%05h got no response", address));
    end
  endtask

  task automatic expect_read(logic [19:0] address, logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00 || data !== expected) begin
      complain($sformatf("read of 0x%05h gave 0x%08h with response %b, 0x%08h OKAY expected",
                         address, data, response, expected));
    end
  endtask

  // A little traffic on every port and the register port
  task automatic run_traffic();
    logic [1:0] response;
    int start[4];
    int waited;
    bit done;
    traffic = 1;
    expect_read(20'h00000, 32'h5552_5451);
    for (int port = 0; port < 4; port++) begin
      axi_write(20'h41000 + 20'h10000 * port + 20'(4 * port), {1'b1, 9'd0, 6'(port), 16'h1200 + 16'(port)}, response);
      if (response !== 2'b00) begin
        complain($sformatf("GEM table write of port %0d answered %b", port, response));
      end
      expect_read(20'h40000 + 20'h10000 * port, 32'h5552_5450);
      start[port] = frames_seen[port];
      queue_frame(port, 16'h1200 + 16'(port), 24 + 20 * port);
    end
    done = 0;
    for (waited = 0; waited < TRAFFIC_TIMEOUT && !done; waited++) begin
      @(negedge core_clk);
      done = 1;
      for (int port = 0; port < 4; port++) begin
        done &= frames_seen[port] > start[port];
      end
    end
    for (int port = 0; port < 4; port++) begin
      if (frames_seen[port] == start[port]) begin
        complain($sformatf("no frame of port %0d left on the frame stream", port));
      end
    end
    traffic = 0;
    $display("[%t] %s: traffic done in %0d cycles", $realtime, sequence_name, waited);
  endtask

  // Reset sequences
  task automatic hold_core_reset();
    core_rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 3.0);
    core_rst_n = 1;
  endtask

  task automatic hold_axi_reset();
    axi_rst_n = 0;
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    #(CORE_PERIOD / 3.0);
    axi_rst_n = 1;
  endtask

  task automatic hold_rx_reset(int port);
    rx_rst_n[port] = 0;
    repeat (RX_RESET_CYCLES) @(posedge rx_clk[port]);
    #(rx_period[port] / 3.0);
    rx_rst_n[port] = 1;
  endtask

  task automatic start_sequence(string name);
    sequence_name = name;
    sequence_unknowns = 0;
    unknown_by_output.delete();
    sequence_broken = 0;
    checked_cycles = 0;
    $display("[%t] %s: reset asserted", $realtime, name);
  endtask

  task automatic finish_sequence();
    $display("[%t] %s: released, %0d idle cycles checked", $realtime, sequence_name, IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(negedge core_clk);
    run_traffic();
    repeat (50) @(negedge core_clk);
    if (sequence_broken) begin
      failed++;
      $display("[%t] %s: FAIL, %0d unknown samples in %0d cycles", $realtime, sequence_name, sequence_unknowns, checked_cycles);
      foreach (unknown_by_output[name]) begin
        $display("[%t] %s: %s unknown in %0d cycles", $realtime, sequence_name, name, unknown_by_output[name]);
      end
    end else begin
      passed++;
      $display("[%t] %s: pass, no unknown output in %0d cycles", $realtime, sequence_name, checked_cycles);
    end
  endtask

  initial begin : main
    // Start from an unknown state with every reset asserted
    // The design's own assertions wait for the end of this first reset,
    // because they sample unknown state until the synchronizers have run.
    $timeformat(-9, 3, " ns", 0);
    $assertoff(0, dut);
    checking = 0;
    traffic = 0;
    unknowns = 0;
    passed = 0;
    failed = 0;
    core_rst_n = 0;
    axi_rst_n = 0;
    for (int port = 0; port < 4; port++) begin
      rx_rst_n[port] = 0;
    end

    // All resets together, each at its own minimum length
    start_sequence("all resets");
    fork
      hold_core_reset();
      hold_axi_reset();
      hold_rx_reset(0);
      hold_rx_reset(1);
      hold_rx_reset(2);
      hold_rx_reset(3);
    join
    checking = 1;
    $asserton(0, dut);
    finish_sequence();

    // Each reset alone, while the other domains run
    start_sequence("core_rst_n alone");
    hold_core_reset();
    finish_sequence();

    start_sequence("axi_rst_n alone");
    hold_axi_reset();
    finish_sequence();

    for (int port = 0; port < 4; port++) begin
      start_sequence($sformatf("rx_rst_n%0d alone", port));
      hold_rx_reset(port);
      finish_sequence();
    end

    $display("reset check: %0d unknown samples in all", unknowns);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("reset check failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin : watchdog
    #200000;
    $fatal(1, "reset check did not finish in 200 us");
  end

endmodule
