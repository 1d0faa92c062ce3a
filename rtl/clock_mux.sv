// Clock multiplexer

`default_nettype none

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Build the mux from kit cells so that synthesis keeps one fixed AND-OR
  // stage on the clock path. The kit has no mux cell. Switch select only
  // while both inputs are low, because the AND-OR does not remove glitches.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_and_or (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule

`default_nettype wire
