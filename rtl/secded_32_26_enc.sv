// SECDED (32,26) Hsiao encoder

`default_nettype none

module secded_32_26_enc (
  input  logic [25:0] data,
  output logic [31:0] code
);

  // Odd-weight columns, one a data bit, chosen so that every row has nearly
  // the same number of ones.
  localparam logic [5:0] COLUMN [26] = '{
    6'h07, 6'h0b, 6'h13, 6'h23, 6'h0d, 6'h15, 6'h25, 6'h19,
    6'h29, 6'h31, 6'h0e, 6'h16, 6'h26, 6'h1a, 6'h2a, 6'h32,
    6'h1c, 6'h2c, 6'h34, 6'h38, 6'h1f, 6'h2f, 6'h37, 6'h3b,
    6'h3d, 6'h3e
  };

  assign code[25:0] = data;

  // Form each check bit from its row
  for (genvar row = 0; row < 6; row++) begin : g_row
    logic [25:0] mask;

    for (genvar column = 0; column < 26; column++) begin : g_column
      assign mask[column] = COLUMN[column][row];
    end

    assign code[26 + row] = ^(data & mask);
  end

endmodule

`default_nettype wire
