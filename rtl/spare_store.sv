// Spare-line data store

`default_nettype none

module spare_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         port_ce,
  input  logic         port_we,
  input  logic [5:0]   port_row,
  input  logic         port_deliver,

  input  logic         stage_load,
  input  logic [255:0] stage_data,

  output logic         read_valid,
  output logic [255:0] read_data,
  output logic [1:0]   read_corrected,
  output logic [1:0]   read_uncorrectable,

  input  logic         bist_active,
  input  logic         bist_op_valid,
  input  logic         bist_we,
  input  logic [10:0]  bist_addr,
  input  logic         bist_pattern,
  input  logic         bist_check,
  input  logic         bist_hold_mask,
  input  logic         bist_merge,
  output logic [1:0]   result_valid,
  output logic [1:0]   fail_any
);

  // Encode both halves of the beat
  logic [255:0] stage_beat;
  logic [20:0]  stage_check;
  logic [136:0] encoded [2];

  for (genvar half = 0; half < 2; half++) begin : g_encode
    secded_137_128_enc u_encoder (
      .data (stage_data[128*half +: 128]),
      .code (encoded[half])
    );
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_beat <= stage_data;
      stage_check <= {3'b000, encoded[1][136:128], encoded[0][136:128]};
    end
  end

  // Macros behind their collars
  logic         data_ce;
  logic         data_we;
  logic [5:0]   data_addr;
  logic [255:0] data_wdata;
  logic [255:0] data_rdata;
  logic         check_ce;
  logic         check_we;
  logic [5:0]   check_addr;
  logic [20:0]  check_wdata;
  logic [20:0]  check_rdata;

  mbist_collar #(
    .WIDTH     (256),
    .ADDR_BITS (6)
  ) u_data_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .func_ce        (port_ce),
    .func_we        (port_we),
    .func_addr      (port_row),
    .func_wdata     (stage_beat),
    .bist_active    (bist_active),
    .bist_op_valid  (bist_op_valid),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_check     (bist_check),
    .bist_hold_mask (bist_hold_mask),
    .bist_merge     (bist_merge),
    .sram_ce        (data_ce),
    .sram_we        (data_we),
    .sram_addr      (data_addr),
    .sram_wdata     (data_wdata),
    .sram_rdata     (data_rdata),
    .result_valid   (result_valid[0]),
    .fail_mask      (),
    .fail_any       (fail_any[0]),
    .fail_multi     ()
  );

  mbist_collar #(
    .WIDTH     (21),
    .ADDR_BITS (6)
  ) u_check_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .func_ce        (port_ce),
    .func_we        (port_we),
    .func_addr      (port_row),
    .func_wdata     (stage_check),
    .bist_active    (bist_active),
    .bist_op_valid  (bist_op_valid),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_check     (bist_check),
    .bist_hold_mask (bist_hold_mask),
    .bist_merge     (bist_merge),
    .sram_ce        (check_ce),
    .sram_we        (check_we),
    .sram_addr      (check_addr),
    .sram_wdata     (check_wdata),
    .sram_rdata     (check_rdata),
    .result_valid   (result_valid[1]),
    .fail_mask      (),
    .fail_any       (fail_any[1]),
    .fail_multi     ()
  );

  sram_64x256 u_spare_data_sram (
    .clk   (clk),
    .ce    (data_ce),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (data_wdata),
    .rdata (data_rdata)
  );

  sram_64x21 u_spare_check_sram (
    .clk   (clk),
    .ce    (check_ce),
    .we    (check_we),
    .addr  (check_addr),
    .wdata (check_wdata),
    .rdata (check_rdata)
  );

  // Decode and register the beat read
  logic deliver_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_q <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      deliver_q <= port_deliver;
      read_valid <= deliver_q;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_decode
    logic [127:0] data;
    logic [8:0]   syndrome;
    logic [8:0]   read_syndrome;

    secded_137_128_dec u_decoder (
      .code          ({check_rdata[9*half +: 9], data_rdata[128*half +: 128]}),
      .data          (data),
      .corrected     (),
      .uncorrectable (),
      .syndrome      (syndrome)
    );

    always_ff @(posedge clk) begin
      if (deliver_q) begin
        read_data[128*half +: 128] <= data;
        read_syndrome <= syndrome;
      end
    end

    // Judge the registered syndrome in the merge cycle, to keep the match
    // against all 137 columns off the SRAM read path. A code word with zero
    // data and the syndrome as its check bits has that same syndrome.
    secded_137_128_dec u_judge (
      .code          ({read_syndrome, 128'd0}),
      .data          (),
      .corrected     (read_corrected[half]),
      .uncorrectable (read_uncorrectable[half]),
      .syndrome      ()
    );
  end

endmodule

`default_nettype wire
