// Data macro pair

`default_nettype none

module data_slice #(
  parameter int SLICE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  port_ce,
  input  logic        port_we,
  input  logic [10:0] port_addr,
  input  logic        port_deliver,
  input  logic        port_echo,

  input  logic        stage_load,
  input  logic [63:0] stage_data,
  input  logic        stage_poison,

  output logic        channel_valid,
  output logic [63:0] channel_data,
  output logic [1:0]  channel_corrected,
  output logic [1:0]  channel_uncorrectable,

  input  logic        bist_active,
  input  logic        bist_op_valid,
  input  logic        bist_we,
  input  logic [10:0] bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_hold_mask,
  input  logic        bist_merge,
  output logic [1:0]  result_valid,
  output logic [1:0]  fail_any,
  output logic [1:0]  fail_multi
);

  logic [38:0] stage_code   [2];
  logic [38:0] echo_code    [2];
  logic [38:0] sram_rdata   [2];
  logic        sram_ce      [2];
  logic        sram_we      [2];
  logic [10:0] sram_addr    [2];
  logic [38:0] sram_wdata   [2];
  logic [38:0] decode_input [2];
  logic [31:0] decode_data  [2];
  logic        decode_corrected     [2];
  logic        decode_uncorrectable [2];

  logic deliver_q;
  logic echo_q;

  for (genvar word = 0; word < 2; word++) begin : g_word
    logic [38:0] encoded;

    // Encode the write word, poisoning it for a fill beat with fill_err
    secded_39_32_enc u_encoder (
      .data (stage_data[32*word +: 32]),
      .code (encoded)
    );

    always_ff @(posedge clk) begin
      if (stage_load) begin
        stage_code[word] <= {encoded[38:34], encoded[33:32] ^ {2{stage_poison}}, encoded[31:0]};
      end
    end

    // Keep the written word for one cycle so that it can be delivered
    // like a read
    always_ff @(posedge clk) begin
      echo_code[word] <= stage_code[word];
    end

    mbist_collar #(
      .WIDTH     (39),
      .ADDR_BITS (11)
    ) u_collar (
      .clk            (clk),
      .rst_n          (rst_n),
      .func_ce        (port_ce[word]),
      .func_we        (port_we),
      .func_addr      (port_addr),
      .func_wdata     (stage_code[word]),
      .bist_active    (bist_active),
      .bist_op_valid  (bist_op_valid),
      .bist_we        (bist_we),
      .bist_addr      (bist_addr),
      .bist_pattern   (bist_pattern),
      .bist_check     (bist_check),
      .bist_hold_mask (bist_hold_mask),
      .bist_merge     (bist_merge),
      .sram_ce        (sram_ce[word]),
      .sram_we        (sram_we[word]),
      .sram_addr      (sram_addr[word]),
      .sram_wdata     (sram_wdata[word]),
      .sram_rdata     (sram_rdata[word]),
      .result_valid   (result_valid[word]),
      .fail_mask      (),
      .fail_any       (fail_any[word]),
      .fail_multi     (fail_multi[word])
    );

    assign decode_input[word] = echo_q ? echo_code[word] : sram_rdata[word];

    secded_39_32_dec u_decoder (
      .code          (decode_input[word]),
      .data          (decode_data[word]),
      .corrected     (decode_corrected[word]),
      .uncorrectable (decode_uncorrectable[word])
    );

    // Channel register, one cycle after the access
    always_ff @(posedge clk) begin
      if (deliver_q) begin
        channel_data[32*word +: 32] <= decode_data[word];
        channel_corrected[word] <= decode_corrected[word];
        channel_uncorrectable[word] <= decode_uncorrectable[word];
      end
    end
  end

  // Keep these registers in every slice. Synthesis would otherwise merge
  // the four copies into one, which then drives the channel registers and
  // decoder inputs of all slices across the width of the bank.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_q <= 1'b0;
      echo_q <= 1'b0;
      channel_valid <= 1'b0;
    end else begin
      deliver_q <= port_deliver;
      echo_q <= port_echo;
      channel_valid <= deliver_q;
    end
  end

  // Macros, named after the data bits they hold
  if (SLICE == 0) begin : g_macros
    sram_2048x39 u_data_sram_0 (
      .clk (clk), .ce (sram_ce[0]), .we (sram_we[0]), .addr (sram_addr[0]),
      .wdata (sram_wdata[0]), .rdata (sram_rdata[0])
    );
    sram_2048x39 u_data_sram_1 (
      .clk (clk), .ce (sram_ce[1]), .we (sram_we[1]), .addr (sram_addr[1]),
      .wdata (sram_wdata[1]), .rdata (sram_rdata[1])
    );
  end else if (SLICE == 1) begin : g_macros
    sram_2048x39 u_data_sram_2 (
      .clk (clk), .ce (sram_ce[0]), .we (sram_we[0]), .addr (sram_addr[0]),
      .wdata (sram_wdata[0]), .rdata (sram_rdata[0])
    );
    sram_2048x39 u_data_sram_3 (
      .clk (clk), .ce (sram_ce[1]), .we (sram_we[1]), .addr (sram_addr[1]),
      .wdata (sram_wdata[1]), .rdata (sram_rdata[1])
    );
  end else if (SLICE == 2) begin : g_macros
    sram_2048x39 u_data_sram_4 (
      .clk (clk), .ce (sram_ce[0]), .we (sram_we[0]), .addr (sram_addr[0]),
      .wdata (sram_wdata[0]), .rdata (sram_rdata[0])
    );
    sram_2048x39 u_data_sram_5 (
      .clk (clk), .ce (sram_ce[1]), .we (sram_we[1]), .addr (sram_addr[1]),
      .wdata (sram_wdata[1]), .rdata (sram_rdata[1])
    );
  end else begin : g_macros
    sram_2048x39 u_data_sram_6 (
      .clk (clk), .ce (sram_ce[0]), .we (sram_we[0]), .addr (sram_addr[0]),
      .wdata (sram_wdata[0]), .rdata (sram_rdata[0])
    );
    sram_2048x39 u_data_sram_7 (
      .clk (clk), .ce (sram_ce[1]), .we (sram_we[1]), .addr (sram_addr[1]),
      .wdata (sram_wdata[1]), .rdata (sram_rdata[1])
    );
  end

endmodule

`default_nettype wire
