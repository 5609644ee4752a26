// Two-port register file, 64 x 64
module urt_rf_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic rclk;
  logic wclk;

  urt_icg u_icg_read (
    .clk(clk),
    .enable(read),
    .test_enable(test_enable),
    .gclk(rclk)
  );

  urt_icg u_icg_write (
    .clk(clk),
    .enable(write),
    .test_enable(test_enable),
    .gclk(wclk)
  );

  fakeregfile_64x64 u_macro (
    .rclk(rclk),
    .ren_in(read),
    .raddr_in(raddr),
    .rdata_out(rdata),
    .wclk(wclk),
    .wen_in(write),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}})
  );

endmodule
