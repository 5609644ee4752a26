// Register bridge
module reg_bridge (
  input  logic             axi_clk,
  input  logic             axi_rst,
  input  logic             core_clk,
  input  logic             core_rst,

  // Transfers from the AXI slave (axi_clk)
  input  logic             req,
  input  logic             req_write,
  input  logic [19:0]      req_addr,
  input  logic [31:0]      req_wdata,
  input  logic             req_full_strobe,
  output logic             done,
  output logic [31:0]      done_rdata,
  output logic             done_error,
  output logic             core_in_reset,

  // Partition register buses (core_clk)
  output logic [3:0]       rb_req,
  output logic [3:0]       rb_write,
  output logic [3:0]       rb_tag,
  output logic [3:0][15:0] rb_addr,
  output logic [3:0][31:0] rb_wdata,
  input  logic [3:0][31:0] rb_rdata,
  input  logic [3:0]       rb_ack,
  input  logic [3:0]       rb_ack_tag,

  // Sketch register port (core_clk)
  output logic             sr_req,
  output logic             sr_write,
  output logic [15:0]      sr_addr,
  output logic [31:0]      sr_wdata,
  input  logic             sr_ack,
  input  logic [31:0]      sr_rdata,
  input  logic             sketch_init_done,

  // Frame counts from the merge (core_clk)
  input  logic [3:0]       merge_frames
);

  localparam logic [31:0] TOP_ID = 32'h5552_5451;
  localparam int HOLDOFF_CYCLES = 16;

  // Toggle the phase in the AXI half
  logic axi_phase;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= !axi_phase;
    end
  end

  // Find the axi_clk phase, with last_half high in a core cycle that ends on an axi_clk edge
  logic core_phase;
  logic last_half;
  logic take;

  always_ff @(posedge core_clk) begin
    core_phase <= axi_phase;
  end

  assign last_half = (core_phase == axi_phase);

  // Take each AXI request once, in the first half of its axi_clk cycle
  assign take = req && !last_half;

  // Report the core reset to the AXI slave from an axi_clk register, so the
  // ready outputs keep their whole budget
  always_ff @(posedge axi_clk) begin
    core_in_reset <= core_rst;
  end

  // Results of the core half
  logic        result_valid;
  logic [31:0] result_data;
  logic        result_error;
  logic        answer;

  // Answer machine. It is reset by axi_rst alone, because it must answer a
  // transfer that a core reset cut off with SLVERR.
  logic outstanding;
  logic aborted;

  assign answer = last_half && !done && outstanding && (result_valid || aborted || core_rst);

  always_ff @(posedge core_clk) begin
    if (axi_rst) begin
      outstanding <= 1'b0;
      aborted <= 1'b0;
      done <= 1'b0;
    end else begin
      if (take) begin
        outstanding <= 1'b1;
      end
      if (core_rst && (outstanding || take)) begin
        aborted <= 1'b1;
      end
      if (last_half) begin
        done <= answer;
      end
      if (answer) begin
        outstanding <= 1'b0;
        aborted <= 1'b0;
      end
    end
  end

  // Hold done for the whole axi_clk cycle with its data
  always_ff @(posedge core_clk) begin
    if (answer) begin
      done_error <= aborted || core_rst || result_error;
      done_rdata <= result_data;
    end
  end

  // Core half proper, reset by either reset
  logic core_half_rst;

  assign core_half_rst = core_rst || axi_rst;

  // Capture the request
  logic        command_valid;
  logic        command_write;
  logic [19:2] command_addr;
  logic [31:0] command_wdata;
  logic        command_full;

  always_ff @(posedge core_clk) begin
    if (core_half_rst) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      command_write <= req_write;
      command_addr <= req_addr[19:2];
      command_wdata <= req_wdata;
      command_full <= req_full_strobe;
    end
  end

  // Decode the address map
  logic        top_space;
  logic [3:0]  top_word;
  logic        top_id;
  logic        top_sketch;
  logic        top_merge;
  logic        window;
  logic        port_space;
  logic [1:0]  port;
  logic [15:0] offset;
  logic        port_offset_ok;
  logic        target_ok;
  logic        refused;

  assign top_space = (command_addr[19:6] == '0);
  assign top_word = command_addr[5:2];
  assign top_id = top_space && (top_word == 4'd0);
  assign top_sketch = top_space && (top_word >= 4'd1) && (top_word <= 4'd5);
  assign top_merge = top_space && (top_word[3:2] == 2'b10);
  assign window = (command_addr[19:15] == 5'b00010);
  assign port_space = (command_addr[19:18] == 2'b01);
  assign port = command_addr[17:16];
  assign offset = {command_addr[15:2], 2'b00};

  // Forward only the partition offsets that exist
  always_comb begin
    port_offset_ok = 1'b0;
    if (offset[15:12] == 4'h0) begin
      port_offset_ok = (offset[11:0] <= 12'h008) || ((offset[11:0] >= 12'h040) && (offset[11:0] <= 12'h080));
    end
    if (offset[15:12] == 4'h1) begin
      port_offset_ok = (offset[11:10] == 2'b00);
    end
    if (offset[15:12] == 4'h2) begin
      port_offset_ok = (offset[11:9] == 3'b000);
    end
    if (offset[15:14] == 2'b01) begin
      port_offset_ok = 1'b1;
    end
  end

  assign target_ok = top_id || top_sketch || top_merge || (window && !command_write) || (port_space && port_offset_ok);
  assign refused = !target_ok || (command_write && !command_full);

  // Frame counters, kept across an AXI reset
  logic [3:0][31:0] merge_count;

  for (genvar p = 0; p < 4; p++) begin : g_merge_count
    logic clear;

    assign clear = command_valid && !refused && top_merge && command_write && (top_word[1:0] == 2'(p));

    always_ff @(posedge core_clk) begin
      if (core_rst || clear) begin
        merge_count[p] <= '0;
      end else if (merge_frames[p] && (merge_count[p] != '1)) begin
        merge_count[p] <= merge_count[p] + 32'd1;
      end
    end
  end

  // Partition tags and hold-off. A partition keeps its state across an AXI
  // reset, so these follow core_rst alone and a late answer never matches.
  logic [3:0] tag;
  logic [4:0] holdoff;
  logic [3:0] send_port;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tag <= '0;
      holdoff <= 5'(HOLDOFF_CYCLES);
    end else begin
      tag <= tag ^ send_port;
      if (holdoff != '0) begin
        holdoff <= holdoff - 5'd1;
      end
    end
  end

  // Track the job in flight
  logic       job_sketch;
  logic       job_port;
  logic [1:0] job_port_number;
  logic       wait_sketch;
  logic       wait_port;
  logic       send_sketch;
  logic       port_answer;

  assign send_sketch = job_sketch && sketch_init_done;

  for (genvar p = 0; p < 4; p++) begin : g_send
    assign send_port[p] = job_port && (holdoff == '0) && (job_port_number == 2'(p));
  end

  assign port_answer = wait_port && rb_ack[job_port_number] && (rb_ack_tag[job_port_number] == tag[job_port_number]);

  always_ff @(posedge core_clk) begin
    if (core_half_rst) begin
      job_sketch <= 1'b0;
      job_port <= 1'b0;
      wait_sketch <= 1'b0;
      wait_port <= 1'b0;
      result_valid <= 1'b0;
      sr_req <= 1'b0;
      rb_req <= '0;
    end else begin
      sr_req <= send_sketch;
      rb_req <= send_port;
      if (command_valid) begin
        job_sketch <= !refused && (top_sketch || window);
        job_port <= !refused && port_space;
        job_port_number <= port;
        result_valid <= refused || top_id || top_merge;
      end
      if (send_sketch) begin
        job_sketch <= 1'b0;
        wait_sketch <= 1'b1;
      end
      if (|send_port) begin
        job_port <= 1'b0;
        wait_port <= 1'b1;
      end
      if (wait_sketch && sr_ack) begin
        wait_sketch <= 1'b0;
        result_valid <= 1'b1;
      end
      if (port_answer) begin
        wait_port <= 1'b0;
        result_valid <= 1'b1;
      end
      if (answer) begin
        result_valid <= 1'b0;
      end
    end
  end

  // Result data
  always_ff @(posedge core_clk) begin
    if (command_valid) begin
      result_error <= refused;
      result_data <= top_id ? TOP_ID : merge_count[top_word[1:0]];
    end
    if (wait_sketch && sr_ack) begin
      result_data <= sr_rdata;
    end
    if (port_answer) begin
      result_data <= rb_rdata[job_port_number];
    end
  end

  // Requests to the sketch and the partitions
  assign sr_write = command_write;
  assign sr_addr = {window, command_addr[14:2], 2'b00};
  assign sr_wdata = command_wdata;

  for (genvar p = 0; p < 4; p++) begin : g_bus
    assign rb_write[p] = command_write;
    assign rb_tag[p] = tag[p];
    assign rb_addr[p] = offset;
    assign rb_wdata[p] = command_wdata;
  end

endmodule
