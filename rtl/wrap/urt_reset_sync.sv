// Reset synchronizer
module urt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic release_n
);

  logic clear_n;
  logic meta;
  logic held;
  logic retime1;
  logic retime2;

  // Keep the asynchronous clear off in test mode so that the pin cannot disturb shift
  assign clear_n = rst_n | scan_mode;

  // Assert asynchronously, release on the clock
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Retime both edges so that the logic sees a synchronous reset; in test mode
  // the retiming flops sit on a chain and give scan its control of the reset
  always_ff @(posedge clk) begin
    retime1 <= held;
    retime2 <= retime1;
  end

  assign rst = !retime2;

  // Pass the synchronized release on to lower levels, which synchronize it again
  assign release_n = held;

endmodule
