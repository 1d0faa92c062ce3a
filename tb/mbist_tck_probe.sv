// BIST run time in TAP cycles

module mbist_tck_probe;

  timeunit 1ns;
  timeprecision 1ps;

  llc_bank_tb bench ();

  longint tck_count = 0;
  longint clk_count = 0;
  longint start_tck = -1;
  longint start_clk = -1;
  longint done_tck = -1;
  longint done_clk = -1;

  // Count both clocks from time zero
  always @(posedge bench.tck) tck_count++;
  always @(posedge bench.clk) clk_count++;

  // Take the start from the tck edge that leaves Update-DR of MBIST_START
  initial begin
    @(posedge bench.dut.u_jtag_tap.start_request);
    start_tck = tck_count;
    start_clk = clk_count;
    $display("mbist_tck: start request at tck edge %0d", start_tck);
  end

  // Time the first done after that start, at the core and at the TAP
  initial begin
    wait (start_tck >= 0);
    @(posedge bench.dut.u_mbist.bist_done);
    done_clk = clk_count;
    $display("mbist_tck: done in the core %0d clk edges after the start request, MBIST_STATUS cycles %0d",
             done_clk - start_clk, bench.dut.u_mbist.bist_cycles);
    @(posedge bench.dut.u_jtag_tap.done_sync);
    done_tck = tck_count;
    $display("mbist_tck: done at the TAP %0d tck edges after the start request", done_tck - start_tck);
    $display("FIGURE mbist_tck_cycles %0d", done_tck - start_tck);
  end

  final begin
    if (start_tck < 0 || done_tck < 0) $display("MBIST_TCK FAIL start or done not seen");
  end

endmodule
