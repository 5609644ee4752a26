// Reset synchronizer
module urt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic meta;
  logic held;
  logic retime1;
  logic retime2;

  // Assert asynchronously, release on the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Retime both edges so that the logic sees a synchronous reset
  always_ff @(posedge clk) begin
    retime1 <= held;
    retime2 <= retime1;
  end

  // Scan takes the reset from the pin
  assign rst = scan_mode ? !rst_n : !retime2;

endmodule
