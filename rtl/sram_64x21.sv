// SRAM wrapper, 64x21

`default_nettype none

module sram_64x21 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [20:0] wdata,
  output logic [20:0] rdata
);

  logic macro_clk;

  // Clock the macro only in access cycles, so that it holds rdata and
  // draws no clock power while idle
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (1'b0),
    .gclk        (macro_clk)
  );

  fakeram7_64x21 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

`default_nettype wire
