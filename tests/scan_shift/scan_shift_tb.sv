// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic domain_clocks = 1'b1;

  // High from the first shift cycle on; the stage watcher reads it
  logic shifting = 1'b0;

  always #0.4685 clk = domain_clocks && !clk;
  always #5 pclk = domain_clocks && !pclk;
  always #10 tck = !tck;

  // Test pins and resets
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional outputs, left open
  wire         tdo;
  wire         req_ready;
  wire         rsp_valid;
  wire [7:0]   rsp_id;
  wire         rsp_err;
  wire         rsp_last;
  wire [255:0] rsp_data;
  wire         fill_req_valid;
  wire [2:0]   fill_req_id;
  wire [37:0]  fill_req_addr;
  wire         fill_ready;
  wire         wb_valid;
  wire [37:0]  wb_addr;
  wire [255:0] wb_data;
  wire         wb_last;
  wire         wb_err;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;

  llc_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .bank_id        (8'h00),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_op         (2'd0),
    .req_id         (8'd0),
    .req_addr       (44'd0),
    .req_data       (256'd0),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (1'b1),
    .rsp_id         (rsp_id),
    .rsp_err        (rsp_err),
    .rsp_last       (rsp_last),
    .rsp_data       (rsp_data),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (1'b1),
    .fill_req_id    (fill_req_id),
    .fill_req_addr  (fill_req_addr),
    .fill_valid     (1'b0),
    .fill_ready     (fill_ready),
    .fill_id        (3'd0),
    .fill_last      (1'b0),
    .fill_data      (256'd0),
    .fill_err       (1'b0),
    .wb_valid       (wb_valid),
    .wb_ready       (1'b1),
    .wb_addr        (wb_addr),
    .wb_data        (wb_data),
    .wb_last        (wb_last),
    .wb_err         (wb_err),
    .apb_paddr      (12'd0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq)
  );

  // Shift state
  int bound;
  int pattern_bits;
  int seed;
  int length [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic steady [CHAINS];
  logic [CHAINS-1:0] sent [];
  int longest;
  int found;
  int cycle;

  // Sample every output mid-cycle, then drive the next bit onto every chain
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] sample);
    @(negedge tck);
    sample = scan_out;
    scan_in = bits;
    @(posedge tck);
    cycle++;
    if (cycle % 500 == 0) begin
      $display("scan_shift: %0d cycles", cycle);
      $fflush();
    end
  endtask

  initial begin
    logic [CHAINS-1:0] sample;
    logic [CHAINS-1:0] bits;

    if (!$value$plusargs("bound=%d", bound)) bound = MAX_LENGTH;
    if (!$value$plusargs("pattern=%d", pattern_bits)) pattern_bits = bound;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    cycle = 0;

    // Reset the clock controllers, then enter shift and release the resets
    repeat (3) @(posedge tck);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (3) @(posedge tck);
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;

    // Wait for both domains to grant the shift clock. The controllers need
    // their own clocks only to arm, so these are then held low to save
    // simulation time.
    repeat (8) @(posedge tck);
    domain_clocks = 1'b0;
    $display("scan_shift: shifting, bound %0d cycles, pattern %0d bits, seed %0d", bound, pattern_bits, seed);
    $fflush();

    shifting = 1'b1;

    // Flush every chain with zeros
    repeat (bound) shift('0, sample);
    $display("scan_shift: flushed after %0d cycles", cycle);
    $fflush();

    // Shift a marker bit and then a random pattern into every chain. The
    // first output that leaves the flushed level gives the chain length,
    // and each later bit must be the one sent that many cycles before,
    // inverted once by every flop.
    sent = new[pattern_bits];
    for (int count = 0; count < pattern_bits; count++) begin
      bits = $random(seed);
      sent[count] = count == 0 ? '1 : bits;
    end
    found = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    for (int count = 0; count < bound + pattern_bits; count++) begin
      bits = count < pattern_bits ? sent[count] : '0;
      shift(bits, sample);
      if (count == 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          steady[chain] = sample[chain];
          if (steady[chain] !== 1'b0 && steady[chain] !== 1'b1) begin
            $display("scan_shift: chain %0d output %b after %0d zeros", chain, steady[chain], bound);
            found++;
          end
        end
      end

      // Time the marker
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && (steady[chain] === 1'b0 || steady[chain] === 1'b1)
            && sample[chain] !== steady[chain]) begin
          length[chain] = count;
          found++;
        end
      end

      // Compare the pattern behind it
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        logic [CHAINS-1:0] word;
        age = count - length[chain];
        if (length[chain] > 0 && age >= 0 && age < pattern_bits) begin
          word = sent[age];
          if (sample[chain] !== (word[chain] ^ length[chain][0])) begin
            if (first_mismatch[chain] < 0) first_mismatch[chain] = age;
            mismatches[chain]++;
          end
        end
      end

      // Stop once the last pattern bit has left the longest chain
      longest = 0;
      for (int chain = 0; chain < CHAINS; chain++)
        if (length[chain] > longest) longest = length[chain];
      if (found == CHAINS && count >= longest + pattern_bits - 1) break;
    end
    $display("scan_shift: pattern compared after %0d cycles", cycle);

    // Report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0)
        $display("scan_shift: chain %0d length none", chain);
      else
        $display("scan_shift: chain %0d length %0d mismatches %0d first %0d",
                 chain, length[chain], mismatches[chain], first_mismatch[chain]);
    end
    $display("scan_shift: simulation done at %0t", $time);
    $finish;
  end

endmodule
