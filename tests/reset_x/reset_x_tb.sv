// Four-state power-up reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam int CONTROL_OUTPUTS = 13;
  localparam int PAYLOAD_OUTPUTS = 8;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  always #0.4685 clk = !clk;
  always #5 pclk = !pclk;
  always #10 tck = !tck;

  // Resets start unknown and assert together just after time zero
  logic rst_n;
  logic presetn;
  logic trst_n;

  // Outputs
  wire         tdo;
  wire [15:0]  scan_out;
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

  // Idle mesh, memory controller, APB master and TAP, in functional mode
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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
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

  // Control outputs, judged in every sampled cycle (bit 0 first in the names)
  wire [CONTROL_OUTPUTS-1:0] control = {
    tdo, apb_irq, apb_pslverr, apb_pready, wb_err, wb_last, wb_valid,
    fill_ready, fill_req_valid, rsp_err, rsp_last, rsp_valid, req_ready
  };
  string control_name [CONTROL_OUTPUTS] = '{
    "req_ready", "rsp_valid", "rsp_last", "rsp_err", "fill_req_valid", "fill_ready",
    "wb_valid", "wb_last", "wb_err", "apb_pready", "apb_pslverr", "apb_irq", "tdo"
  };

  // Payload, read only while its valid or ready is high, so only reported
  logic payload_known [PAYLOAD_OUTPUTS];
  string payload_name [PAYLOAD_OUTPUTS] = '{
    "rsp_id", "rsp_data", "fill_req_id", "fill_req_addr", "wb_addr", "wb_data", "apb_prdata", "scan_out"
  };

  int reset_ns;
  int settle_cycles;
  int idle_cycles;
  int unknown_cycles [CONTROL_OUTPUTS];
  logic [CONTROL_OUTPUTS-1:0] last_value;
  int failures;

  initial begin
    if (!$value$plusargs("reset_ns=%d", reset_ns)) reset_ns = 40;
    if (!$value$plusargs("settle=%d", settle_cycles)) settle_cycles = 160;
    if (!$value$plusargs("idle=%d", idle_cycles)) idle_cycles = 240;

    // Power-up: every reset low together for the minimum length
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    $display("reset_x: resets asserted at %0.1f ns for %0d ns", $realtime, reset_ns);
    #(reset_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    $display("reset_x: resets released at %0.1f ns", $realtime);

    // Wait out the tag clear behind INIT_DONE and the synchronizers
    repeat (settle_cycles) @(posedge clk);
    $display("reset_x: settled after %0d core cycles, sampling %0d idle cycles", settle_cycles, idle_cycles);
    $fflush();

    // Sample every output mid-cycle
    for (int output_index = 0; output_index < CONTROL_OUTPUTS; output_index++)
      unknown_cycles[output_index] = 0;
    for (int output_index = 0; output_index < PAYLOAD_OUTPUTS; output_index++)
      payload_known[output_index] = 1'b1;
    repeat (idle_cycles) begin
      @(negedge clk);
      for (int output_index = 0; output_index < CONTROL_OUTPUTS; output_index++)
        if (control[output_index] !== 1'b0 && control[output_index] !== 1'b1)
          unknown_cycles[output_index]++;
      if ($isunknown(rsp_id)) payload_known[0] = 1'b0;
      if ($isunknown(rsp_data)) payload_known[1] = 1'b0;
      if ($isunknown(fill_req_id)) payload_known[2] = 1'b0;
      if ($isunknown(fill_req_addr)) payload_known[3] = 1'b0;
      if ($isunknown(wb_addr)) payload_known[4] = 1'b0;
      if ($isunknown(wb_data)) payload_known[5] = 1'b0;
      if ($isunknown(apb_prdata)) payload_known[6] = 1'b0;
      if ($isunknown(scan_out)) payload_known[7] = 1'b0;
    end
    last_value = control;

    // Report
    failures = 0;
    for (int output_index = 0; output_index < CONTROL_OUTPUTS; output_index++) begin
      if (unknown_cycles[output_index] != 0) begin
        $display("RESET_X FAIL %s unknown in %0d of %0d cycles, last %b", control_name[output_index],
                 unknown_cycles[output_index], idle_cycles, last_value[output_index]);
        failures++;
      end else begin
        $display("reset_x: %s known, last %b", control_name[output_index], last_value[output_index]);
      end
    end
    for (int output_index = 0; output_index < PAYLOAD_OUTPUTS; output_index++)
      if (!payload_known[output_index])
        $display("reset_x: note: payload %s has unknown bits (not judged)", payload_name[output_index]);
    if (failures == 0)
      $display("RESET_X PASS %0d control outputs known for %0d cycles", CONTROL_OUTPUTS, idle_cycles);
    else
      $display("RESET_X FAIL %0d of %0d control outputs unknown", failures, CONTROL_OUTPUTS);
    $finish;
  end

endmodule
