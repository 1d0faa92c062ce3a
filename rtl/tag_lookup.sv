// Tag arrays and correction

`default_nettype none

module tag_lookup
  import llc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              init_done,

  input  logic              read_enable,
  input  logic [6:0]        read_set,

  output tag_entry_t [7:0]  entry,
  output logic [7:0]        entry_corrected,
  output logic [7:0]        entry_uncorrectable,
  output logic [7:0][5:0]   entry_check,

  input  logic              write_enable,
  input  logic [1:0]        write_macro,
  input  logic [6:0]        write_set,
  input  tag_entry_t [1:0]  write_entry,
  input  logic [1:0]        write_raw,
  input  logic [1:0][5:0]   write_check,
  output logic              write_busy,

  input  logic              bist_active,
  input  logic              bist_op_valid,
  input  logic              bist_we,
  input  logic [10:0]       bist_addr,
  input  logic              bist_pattern,
  input  logic              bist_check,
  input  logic              bist_hold_mask,
  input  logic              bist_merge,
  output logic [3:0]        result_valid,
  output logic [255:0]      fail_mask
);

  // Clear every row after reset, all four macros in parallel
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row <= init_row + 8'd1;
      init_done <= init_row == 8'd127;
    end
  end

  // Pending write, issued to the macros in the cycle after the compare. It
  // is encoded in the write cycle, to keep the encoder out of the compare
  // path.
  logic             pending_valid;
  logic [1:0]       pending_macro;
  logic [6:0]       pending_set;
  tag_entry_t [1:0] pending_entry;
  logic [1:0]       pending_raw;
  logic [1:0][5:0]  pending_check;
  logic [63:0]      pending_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_enable;
    end
  end

  // Load the write fields in every cycle, because they are used only in
  // the cycle after write_enable. This keeps write_enable off their enables.
  always_ff @(posedge clk) begin
    pending_macro <= write_macro;
    pending_set <= write_set;
    pending_entry <= write_entry;
    pending_raw <= write_raw;
    pending_check <= write_check;
  end

  for (genvar half = 0; half < 2; half++) begin : g_encode
    logic [31:0] encoded;

    secded_32_26_enc u_encoder (
      .data (pending_entry[half]),
      .code (encoded)
    );

    // Rewrite an uncorrectable partner with its raw bits, so that it stays
    // uncorrectable
    assign pending_code[32*half +: 32] = pending_raw[half] ? {pending_check[half], pending_entry[half]} : encoded;
  end

  assign write_busy = pending_valid;

  // Macro access
  logic        func_ce    [4];
  logic        func_we    [4];
  logic [6:0]  func_addr  [4];
  logic [63:0] func_wdata [4];
  logic        sram_ce    [4];
  logic        sram_we    [4];
  logic [6:0]  sram_addr  [4];
  logic [63:0] sram_wdata [4];
  logic [63:0] sram_rdata [4];

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    always_comb begin
      if (!init_done) begin
        func_ce[macro] = 1'b1;
        func_we[macro] = 1'b1;
        func_addr[macro] = init_row[6:0];
        func_wdata[macro] = '0;
      end else if (pending_valid) begin
        func_ce[macro] = pending_macro == 2'(macro);
        func_we[macro] = 1'b1;
        func_addr[macro] = pending_set;
        func_wdata[macro] = pending_code;
      end else begin
        func_ce[macro] = read_enable;
        func_we[macro] = 1'b0;
        func_addr[macro] = read_set;
        func_wdata[macro] = pending_code;
      end
    end

    mbist_collar #(
      .WIDTH     (64),
      .ADDR_BITS (7)
    ) u_collar (
      .clk            (clk),
      .rst_n          (rst_n),
      .func_ce        (func_ce[macro]),
      .func_we        (func_we[macro]),
      .func_addr      (func_addr[macro]),
      .func_wdata     (func_wdata[macro]),
      .bist_active    (bist_active),
      .bist_op_valid  (bist_op_valid),
      .bist_we        (bist_we),
      .bist_addr      (bist_addr),
      .bist_pattern   (bist_pattern),
      .bist_check     (bist_check),
      .bist_hold_mask (bist_hold_mask),
      .bist_merge     (bist_merge),
      .sram_ce        (sram_ce[macro]),
      .sram_we        (sram_we[macro]),
      .sram_addr      (sram_addr[macro]),
      .sram_wdata     (sram_wdata[macro]),
      .sram_rdata     (sram_rdata[macro]),
      .result_valid   (result_valid[macro]),
      .fail_mask      (fail_mask[64*macro +: 64]),
      .fail_any       (),
      .fail_multi     ()
    );
  end

  sram_128x64 u_tag_sram_0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  sram_128x64 u_tag_sram_1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  sram_128x64 u_tag_sram_2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  sram_128x64 u_tag_sram_3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata[3])
  );

  // Correct all eight entries and register them. The write issued in the
  // decode cycle is one that the macro read missed, so it replaces its row's
  // entries here rather than at compare.
  logic [6:0] decode_set;
  logic       bypass;

  always_ff @(posedge clk) begin
    decode_set <= read_set;
  end

  assign bypass = pending_valid && pending_set == decode_set;

  for (genvar way = 0; way < 8; way++) begin : g_decode
    logic [31:0] code;
    logic [25:0] data;
    logic        corrected;
    logic        uncorrectable;
    logic        from_pending;

    assign code = sram_rdata[way / 2][32 * (way % 2) +: 32];
    assign from_pending = bypass && pending_macro == 2'(way / 2);

    secded_32_26_dec u_decoder (
      .code          (code),
      .data          (data),
      .corrected     (corrected),
      .uncorrectable (uncorrectable)
    );

    always_ff @(posedge clk) begin
      if (from_pending) begin
        entry[way] <= pending_entry[way % 2];
        entry_corrected[way] <= 1'b0;
        entry_uncorrectable[way] <= pending_raw[way % 2];
        entry_check[way] <= pending_check[way % 2];
      end else begin
        entry[way] <= data;
        entry_corrected[way] <= corrected;
        entry_uncorrectable[way] <= uncorrectable;
        entry_check[way] <= code[31:26];
      end
    end
  end

endmodule

`default_nettype wire
