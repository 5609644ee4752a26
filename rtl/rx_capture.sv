// Lane capture
module rx_capture (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [31:0] rx_data,
  input  logic        rx_ctl,
  output logic        cap_valid,
  output logic [63:0] cap_data,
  output logic        cap_soa
);

  // Capture both edges
  // Keep logic and reset off these flops, because they are placed at the die
  // edge and timed against the PHY window at the pins.
  logic [31:0] rise_data;
  logic        rise_ctl;
  logic [31:0] fall_data;
  logic        fall_ctl;

  always_ff @(posedge rx_clk) begin
    rise_data <= rx_data;
    rise_ctl <= rx_ctl;
  end

  always_ff @(negedge rx_clk) begin
    fall_data <= rx_data;
    fall_ctl <= rx_ctl;
  end

  // Assemble the word
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= rise_ctl;
    end
  end

  always_ff @(posedge rx_clk) begin
    cap_data <= {rise_data, fall_data};
    cap_soa <= fall_ctl;
  end

endmodule
