// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 4.0;
  localparam int MAX_CHAINS = 16;
  localparam int MAX_ERRORS_SHOWN = 10;

  // Clocks and test controls
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [17:0] scan_in_core = '0;
  logic [3:0] scan_in_rx = '0;
  logic scan_in_axi = 1'b0;
  wire [17:0] scan_out_core;
  wire [3:0] scan_out_rx;
  wire scan_out_axi;

  // Level under test
  // Functional inputs are left open: with scan_en high every scan flop takes
  // SI, so their unknown values cannot reach a chain.
`ifdef SCAN_SHIFT_TOP
  localparam int CORE_PORTS = 18;
  localparam int RX_PORTS = 4;
  localparam bit AXI_PORT = 1'b1;
  localparam int CHAINS = 3;

  urt_quad dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .rx_clk0(1'b0),
    .rx_clk1(1'b0),
    .rx_clk2(1'b0),
    .rx_clk3(1'b0),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in_core(scan_in_core),
    .scan_out_core(scan_out_core),
    .scan_in_rx(scan_in_rx),
    .scan_out_rx(scan_out_rx),
    .scan_in_axi(scan_in_axi),
    .scan_out_axi(scan_out_axi)
  );
`else
  localparam int CORE_PORTS = 4;
  localparam int RX_PORTS = 1;
  localparam bit AXI_PORT = 1'b0;
  localparam int CHAINS = 5;

  urt_port dut (
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in_core(scan_in_core[3:0]),
    .scan_out_core(scan_out_core[3:0]),
    .scan_in_rx(scan_in_rx[0]),
    .scan_out_rx(scan_out_rx[0])
  );

  assign scan_out_core[17:4] = 'z;
  assign scan_out_rx[3:1] = 'z;
  assign scan_out_axi = 1'bz;
`endif

  // Chain list
  string chain_clock[MAX_CHAINS];
  string chain_in[MAX_CHAINS];
  string chain_out[MAX_CHAINS];
  int in_bit[MAX_CHAINS];
  int out_bit[MAX_CHAINS];
  int chain_length[MAX_CHAINS];
  int inverted[MAX_CHAINS];
  int chain_count = 0;
  int failures = 0;

  // Name a chain by its ports
  function automatic string port_name(string base, int bit_index);
    return bit_index < 0 ? base : $sformatf("%s[%0d]", base, bit_index);
  endfunction

  // Tell whether the level has a scan port
  function automatic bit port_exists(string base, int bit_index);
    case (base)
      "scan_in_core", "scan_out_core": return bit_index >= 0 && bit_index < CORE_PORTS;
      "scan_in_rx", "scan_out_rx": return RX_PORTS == 1 ? bit_index == -1 : bit_index >= 0 && bit_index < RX_PORTS;
      "scan_in_axi", "scan_out_axi": return AXI_PORT && bit_index == -1;
      default: return 1'b0;
    endcase
  endfunction

  // Read the chain list that the stitch wrote
  task automatic read_chains(string path);
    int file;
    int fields;
    string line;
    string clock;
    string in_base;
    string out_base;
    int in_index;
    int out_index;
    int length;
    int flag;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain list %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%s %s %d %s %d %d %d", clock, in_base, in_index, out_base, out_index, length, flag);
      if (fields != 7) begin
        $fatal(1, "cannot parse the chain list line: %s", line);
      end
      if (chain_count == MAX_CHAINS) begin
        $fatal(1, "more than %0d chains in %s", MAX_CHAINS, path);
      end
      if (!port_exists(in_base, in_index) || !port_exists(out_base, out_index)) begin
        $fatal(1, "no such scan port at this level: %s", line);
      end
      if (clock != "core_clk" && clock != "rx_clk" && clock != "axi_clk") begin
        $fatal(1, "no such shift clock at this level: %s", line);
      end
      if (length < 1 || (flag != 0 && flag != 1)) begin
        $fatal(1, "bad length or inversion: %s", line);
      end
      chain_clock[chain_count] = clock;
      chain_in[chain_count] = in_base;
      in_bit[chain_count] = in_index;
      chain_out[chain_count] = out_base;
      out_bit[chain_count] = out_index;
      chain_length[chain_count] = length;
      inverted[chain_count] = flag;
      chain_count++;
    end
    $fclose(file);
    if (chain_count != CHAINS) begin
      $fatal(1, "%0d chains in %s, where this level has %0d", chain_count, path, CHAINS);
    end
    for (int first = 0; first < chain_count; first++) begin
      for (int second = first + 1; second < chain_count; second++) begin
        if (chain_out[first] == chain_out[second] && out_bit[first] == out_bit[second]) begin
          $fatal(1, "two chains end on %s", port_name(chain_out[first], out_bit[first]));
        end
      end
    end
  endtask

  // Drive a scan input
  task automatic drive_in(string base, int bit_index, logic value);
    case (base)
      "scan_in_core": scan_in_core[bit_index] = value;
      "scan_in_rx": scan_in_rx[bit_index < 0 ? 0 : bit_index] = value;
      "scan_in_axi": scan_in_axi = value;
      default: $fatal(1, "no scan input %s", base);
    endcase
  endtask

  // Sample a scan output
  function automatic logic sample_out(string base, int bit_index);
    case (base)
      "scan_out_core": return scan_out_core[bit_index];
      "scan_out_rx": return scan_out_rx[bit_index < 0 ? 0 : bit_index];
      "scan_out_axi": return scan_out_axi;
      default: return 1'bx;
    endcase
  endfunction

  // Set one shift clock
  task automatic set_clock(string clock, logic value);
    case (clock)
      "core_clk": core_clk = value;
      "rx_clk": rx_clk = value;
      "axi_clk": axi_clk = value;
      default: $fatal(1, "no clock %s", clock);
    endcase
  endtask

  // Build a chain's input stream
  // The stream is a zero flush, a one flush and a pseudo-random pattern, each
  // as long as the chain, followed by zeros until the domain's longest chain
  // has shifted everything out.
  function automatic void build_stream(int chain, int cycles, ref bit stream[]);
    int length = chain_length[chain];
    bit [31:0] state = 32'h2545_f491 ^ (chain + 1) * 32'h9e37_79b9;
    stream = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      if (cycle < length) begin
        stream[cycle] = 1'b0;
      end else if (cycle < 2 * length) begin
        stream[cycle] = 1'b1;
      end else if (cycle < 3 * length) begin
        stream[cycle] = state[0];
      end else begin
        stream[cycle] = 1'b0;
      end
    end
  endfunction

  // Shift every chain of one clock while the other clocks stay low
  // Inputs change and outputs are strobed a quarter period after the falling
  // edge. A bit driven there shows at the output after as many clock pulses as
  // the chain has flops, whichever edge its flops capture on.
  task automatic shift_domain(string clock);
    int members[$];
    int cycles = 0;
    bit streams[MAX_CHAINS][];
    int errors[MAX_CHAINS];
    int checked[MAX_CHAINS];
    logic expected;
    logic seen;

    for (int chain = 0; chain < chain_count; chain++) begin
      if (chain_clock[chain] == clock) begin
        members.push_back(chain);
        cycles = chain_length[chain] > cycles ? chain_length[chain] : cycles;
      end
    end
    cycles = 4 * cycles;
    foreach (members[index]) begin
      build_stream(members[index], cycles, streams[members[index]]);
      errors[members[index]] = 0;
      checked[members[index]] = 0;
    end
    $display("%s: shifting %0d chains for %0d cycles", clock, members.size(), cycles);

    // Drive the first bits before the first edge
    foreach (members[index]) begin
      drive_in(chain_in[members[index]], in_bit[members[index]], streams[members[index]][0]);
    end
    #(PERIOD / 4);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      set_clock(clock, 1'b1);
      #(PERIOD / 2);
      set_clock(clock, 1'b0);
      #(PERIOD / 4);

      // Strobe the outputs, then drive the next inputs
      foreach (members[index]) begin
        automatic int chain = members[index];
        automatic int length = chain_length[chain];
        if (cycle + 1 >= length) begin
          expected = streams[chain][cycle + 1 - length] ^ (inverted[chain] != 0);
          seen = sample_out(chain_out[chain], out_bit[chain]);
          checked[chain]++;
          if (seen !== expected) begin
            errors[chain]++;
            if (errors[chain] <= MAX_ERRORS_SHOWN) begin
              $error("%s: cycle %0d, bit %0d: expected %b, seen %b", port_name(chain_out[chain], out_bit[chain]),
                     cycle, cycle + 1 - length, expected, seen);
            end
          end
        end
        if (cycle + 1 < cycles) begin
          drive_in(chain_in[chain], in_bit[chain], streams[chain][cycle + 1]);
        end
      end
      #(PERIOD / 4);
      if ((cycle + 1) % (cycles / 4) == 0) begin
        $display("%s: %0d of %0d cycles", clock, cycle + 1, cycles);
      end
    end

    // Report each chain
    foreach (members[index]) begin
      automatic int chain = members[index];
      $display("%s -> %s on %s: %0d flops, output %s, %0d bits checked, %0d errors",
               port_name(chain_in[chain], in_bit[chain]), port_name(chain_out[chain], out_bit[chain]), clock,
               chain_length[chain], inverted[chain] ? "inverted" : "true", checked[chain], errors[chain]);
      if (errors[chain] != 0) begin
        failures++;
      end
    end
  endtask

  initial begin
    string path;
    string clocks[$];
    bit known;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "give the chain list as +chains=FILE");
    end
    read_chains(path);
    $display("read %0d chains from %s", chain_count, path);

    // Let every clock gate latch its test enable with the clocks low
    #(PERIOD);

    // Shift each clock's chains on their own
    for (int chain = 0; chain < chain_count; chain++) begin
      known = 1'b0;
      foreach (clocks[index]) begin
        known |= clocks[index] == chain_clock[chain];
      end
      if (!known) begin
        clocks.push_back(chain_clock[chain]);
      end
    end
    foreach (clocks[index]) begin
      shift_domain(clocks[index]);
    end

    $display("%0d passed, %0d failed", chain_count - failures, failures);
    if (failures != 0) begin
      $fatal(1, "scan shift failed on %0d chains", failures);
    end
    $finish;
  end

endmodule
