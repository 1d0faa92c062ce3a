// SECDED (39,32) Hsiao encoder

`default_nettype none

module secded_39_32_enc (
  input  logic [31:0] data,
  output logic [38:0] code
);

  // Odd-weight columns, one a data bit, chosen so that every row has nearly
  // the same number of ones.
  localparam logic [6:0] COLUMN [32] = '{
    7'h07, 7'h38, 7'h43, 7'h1c, 7'h61, 7'h0e, 7'h70, 7'h0b,
    7'h34, 7'h45, 7'h1a, 7'h62, 7'h0d, 7'h31, 7'h46, 7'h58,
    7'h23, 7'h2c, 7'h51, 7'h16, 7'h68, 7'h13, 7'h4c, 7'h25,
    7'h2a, 7'h52, 7'h15, 7'h29, 7'h4a, 7'h54, 7'h26, 7'h19
  };

  assign code[31:0] = data;

  // Form each check bit from its row
  for (genvar row = 0; row < 7; row++) begin : g_row
    logic [31:0] mask;

    for (genvar column = 0; column < 32; column++) begin : g_column
      assign mask[column] = COLUMN[column][row];
    end

    assign code[32 + row] = ^(data & mask);
  end

endmodule

`default_nettype wire
