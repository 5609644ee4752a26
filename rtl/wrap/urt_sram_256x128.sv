// Single-port SRAM, 256 x 128
module urt_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic gclk;

  urt_icg u_icg (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gclk(gclk)
  );

  fakeram_256x128 u_macro (
    .clk(gclk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
