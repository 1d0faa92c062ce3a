// SECDED (32,26) Hsiao decoder

`default_nettype none

module secded_32_26_dec (
  input  logic [31:0] code,
  output logic [25:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same matrix as secded_32_26_enc
  localparam logic [5:0] COLUMN [26] = '{
    6'h07, 6'h0b, 6'h13, 6'h23, 6'h0d, 6'h15, 6'h25, 6'h19,
    6'h29, 6'h31, 6'h0e, 6'h16, 6'h26, 6'h1a, 6'h2a, 6'h32,
    6'h1c, 6'h2c, 6'h34, 6'h38, 6'h1f, 6'h2f, 6'h37, 6'h3b,
    6'h3d, 6'h3e
  };

  logic [5:0] syndrome;
  logic [25:0] flip;
  logic [5:0] check_hit;

  // Recompute each check bit and compare it with the stored one
  for (genvar row = 0; row < 6; row++) begin : g_row
    logic [25:0] mask;

    for (genvar column = 0; column < 26; column++) begin : g_column
      assign mask[column] = COLUMN[column][row];
    end

    assign syndrome[row] = ^(code[25:0] & mask) ^ code[26 + row];
  end

  // Match the syndrome against every column
  for (genvar column = 0; column < 26; column++) begin : g_data_bit
    assign flip[column] = syndrome == COLUMN[column];
  end

  for (genvar row = 0; row < 6; row++) begin : g_check_bit
    assign check_hit[row] = syndrome == 6'(1 << row);
  end

  // Correct a single error, else pass the raw data
  assign data = code[25:0] ^ flip;
  assign corrected = |{flip, check_hit};
  assign uncorrectable = |syndrome & ~corrected;

endmodule

`default_nettype wire
