// Memory BIST collar

`default_nettype none

module mbist_collar #(
  parameter int WIDTH = 39,
  parameter int ADDR_BITS = 11
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 func_ce,
  input  logic                 func_we,
  input  logic [ADDR_BITS-1:0] func_addr,
  input  logic [WIDTH-1:0]     func_wdata,
  input  logic                 bist_active,
  input  logic                 bist_op_valid,
  input  logic                 bist_we,
  input  logic [10:0]          bist_addr,
  input  logic                 bist_pattern,
  input  logic                 bist_check,
  input  logic                 bist_hold_mask,
  input  logic                 bist_merge,
  output logic                 sram_ce,
  output logic                 sram_we,
  output logic [ADDR_BITS-1:0] sram_addr,
  output logic [WIDTH-1:0]     sram_wdata,
  input  logic [WIDTH-1:0]     sram_rdata,
  output logic                 result_valid,
  output logic [WIDTH-1:0]     fail_mask,
  output logic                 fail_any,
  output logic                 fail_multi
);

  // Act only on rows that this macro has
  logic row_exists;
  logic bist_access;

  if (ADDR_BITS < 11) begin : g_short
    assign row_exists = bist_addr[10:ADDR_BITS] == '0;
  end else begin : g_full
    assign row_exists = 1'b1;
  end

  assign bist_access = bist_op_valid && row_exists;

  // Select the SRAM pins
  always_comb begin
    if (bist_active) begin
      sram_ce = bist_access;
      sram_we = bist_we;
      sram_addr = bist_addr[ADDR_BITS-1:0];
      sram_wdata = {WIDTH{bist_pattern}};
    end else begin
      sram_ce = func_ce;
      sram_we = func_we;
      sram_addr = func_addr;
      sram_wdata = func_wdata;
    end
  end

  // Track the read in flight
  logic read_pending;
  logic expected;
  logic hold_pending;
  logic merge_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      expected <= 1'b0;
      hold_pending <= 1'b0;
      merge_pending <= 1'b0;
    end else begin
      read_pending <= bist_active && bist_access && !bist_we && bist_check;
      expected <= bist_pattern;
      hold_pending <= bist_hold_mask;
      merge_pending <= bist_merge;
    end
  end

  // Compare the read data, and on a merge read judge the word over both
  // reads of the element
  logic [WIDTH-1:0] mask;
  logic [WIDTH-1:0] kept_mask;
  logic [WIDTH-1:0] word_mask;
  logic             word_multi;

  assign mask = sram_rdata ^ {WIDTH{expected}};
  assign word_mask = merge_pending ? mask | kept_mask : mask;

  // Find two or more failing bits with a tree of (any, several) pairs, which
  // keeps the depth logarithmic in the word width
  function automatic logic several_set(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] any;
    logic [WIDTH-1:0] several;
    int count;
    any = bits;
    several = '0;
    count = WIDTH;
    while (count > 1) begin
      for (int pair = 0; pair < count / 2; pair++) begin
        several[pair] = several[2 * pair] | several[2 * pair + 1] | (any[2 * pair] & any[2 * pair + 1]);
        any[pair] = any[2 * pair] | any[2 * pair + 1];
      end
      if (count % 2 == 1) begin
        several[count / 2] = several[count - 1];
        any[count / 2] = any[count - 1];
      end
      count = (count + 1) / 2;
    end
    return several[0];
  endfunction

  assign word_multi = several_set(word_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      fail_mask <= '0;
      fail_any <= 1'b0;
      fail_multi <= 1'b0;
    end else begin
      result_valid <= read_pending;
      fail_mask <= read_pending ? mask : '0;
      fail_any <= read_pending && |word_mask;
      fail_multi <= read_pending && word_multi;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending && hold_pending) begin
      kept_mask <= mask;
    end
  end

endmodule

`default_nettype wire
