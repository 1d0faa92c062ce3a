// SECDED (137,128) Hsiao decoder

`default_nettype none

module secded_137_128_dec (
  input  logic [136:0] code,
  output logic [127:0] data,
  output logic         corrected,
  output logic         uncorrectable,
  output logic [8:0]   syndrome
);

  // Same matrix as secded_137_128_enc
  localparam logic [8:0] COLUMN [128] = '{
    9'h007, 9'h00b, 9'h013, 9'h023, 9'h043, 9'h083, 9'h103, 9'h00d,
    9'h015, 9'h025, 9'h045, 9'h085, 9'h105, 9'h019, 9'h029, 9'h049,
    9'h089, 9'h109, 9'h031, 9'h051, 9'h091, 9'h111, 9'h061, 9'h0a1,
    9'h121, 9'h0c1, 9'h141, 9'h181, 9'h00e, 9'h016, 9'h026, 9'h046,
    9'h086, 9'h106, 9'h01a, 9'h02a, 9'h04a, 9'h08a, 9'h10a, 9'h032,
    9'h052, 9'h092, 9'h112, 9'h062, 9'h0a2, 9'h122, 9'h0c2, 9'h142,
    9'h182, 9'h01c, 9'h02c, 9'h04c, 9'h08c, 9'h10c, 9'h034, 9'h054,
    9'h094, 9'h114, 9'h064, 9'h0a4, 9'h124, 9'h0c4, 9'h144, 9'h184,
    9'h038, 9'h058, 9'h098, 9'h118, 9'h068, 9'h0a8, 9'h128, 9'h0c8,
    9'h148, 9'h188, 9'h070, 9'h0b0, 9'h130, 9'h0d0, 9'h150, 9'h190,
    9'h0e0, 9'h160, 9'h1a0, 9'h1c0, 9'h01f, 9'h1e1, 9'h03e, 9'h1c3,
    9'h07c, 9'h187, 9'h0f8, 9'h10f, 9'h1f0, 9'h02f, 9'h1d1, 9'h05e,
    9'h1a3, 9'h0bc, 9'h147, 9'h178, 9'h08f, 9'h0f1, 9'h11e, 9'h1e2,
    9'h03d, 9'h1c5, 9'h07a, 9'h18b, 9'h0f4, 9'h117, 9'h1e8, 9'h037,
    9'h1c9, 9'h06e, 9'h193, 9'h0dc, 9'h127, 9'h1b8, 9'h04f, 9'h0f2,
    9'h11d, 9'h1e4, 9'h03b, 9'h1c6, 9'h079, 9'h18d, 9'h172, 9'h097
  };

  logic [127:0] flip;
  logic [8:0] check_hit;

  // Recompute each check bit and compare it with the stored one
  for (genvar row = 0; row < 9; row++) begin : g_row
    logic [127:0] mask;

    for (genvar column = 0; column < 128; column++) begin : g_column
      assign mask[column] = COLUMN[column][row];
    end

    assign syndrome[row] = ^(code[127:0] & mask) ^ code[128 + row];
  end

  // Match the syndrome against every column
  for (genvar column = 0; column < 128; column++) begin : g_data_bit
    assign flip[column] = syndrome == COLUMN[column];
  end

  for (genvar row = 0; row < 9; row++) begin : g_check_bit
    assign check_hit[row] = syndrome == 9'(1 << row);
  end

  // Correct a single error, else pass the raw data
  assign data = code[127:0] ^ flip;
  assign corrected = |{flip, check_hit};
  assign uncorrectable = |syndrome & ~corrected;

endmodule

`default_nettype wire
