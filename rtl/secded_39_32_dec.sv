// SECDED (39,32) Hsiao decoder

`default_nettype none

module secded_39_32_dec (
  input  logic [38:0] code,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same matrix as secded_39_32_enc
  localparam logic [6:0] COLUMN [32] = '{
    7'h07, 7'h38, 7'h43, 7'h1c, 7'h61, 7'h0e, 7'h70, 7'h0b,
    7'h34, 7'h45, 7'h1a, 7'h62, 7'h0d, 7'h31, 7'h46, 7'h58,
    7'h23, 7'h2c, 7'h51, 7'h16, 7'h68, 7'h13, 7'h4c, 7'h25,
    7'h2a, 7'h52, 7'h15, 7'h29, 7'h4a, 7'h54, 7'h26, 7'h19
  };

  logic [6:0] syndrome;
  logic [31:0] flip;
  logic [6:0] check_hit;

  // Recompute each check bit and compare it with the stored one
  for (genvar row = 0; row < 7; row++) begin : g_row
    logic [31:0] mask;

    for (genvar column = 0; column < 32; column++) begin : g_column
      assign mask[column] = COLUMN[column][row];
    end

    assign syndrome[row] = ^(code[31:0] & mask) ^ code[32 + row];
  end

  // Match the syndrome against every column
  for (genvar column = 0; column < 32; column++) begin : g_data_bit
    assign flip[column] = syndrome == COLUMN[column];
  end

  for (genvar row = 0; row < 7; row++) begin : g_check_bit
    assign check_hit[row] = syndrome == 7'(1 << row);
  end

  // Correct a single error, else pass the raw data
  assign data = code[31:0] ^ flip;
  assign corrected = |{flip, check_hit};
  assign uncorrectable = |syndrome & ~corrected;

endmodule

`default_nettype wire
