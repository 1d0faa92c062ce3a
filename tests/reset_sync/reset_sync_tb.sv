// Reset synchronizer testbench

`timescale 1ns/1ps

module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_sync_n;

  always #0.4685 clk = ~clk;

  reset_sync dut (.*);

  int errors = 0;
  int releases = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 20) $display("FAIL at %0t: %s", $time, what);
  endtask

  // Count the rising clock edges from a release of rst_n to rst_sync_n
  task automatic release_and_count(output int edges);
    edges = 0;
    @(negedge clk);
    #($urandom_range(1, 400) / 1000.0);
    rst_n = 1'b1;
    while (edges < 6) begin
      @(posedge clk);
      edges++;
      #0.01;
      if (rst_sync_n) break;
    end
  endtask

  // Assert rst_n away from a clock edge and check that the output follows
  // at once
  task automatic assert_and_check(string where);
    #($urandom_range(1, 900) / 1000.0);
    rst_n = 1'b0;
    #0.01;
    if (rst_sync_n !== 1'b0) fail($sformatf("%s: rst_sync_n not low at once on reset", where));
  endtask

  initial begin
    int edges;

    // Functional mode: assert at once, release on the second rising edge
    $display("reset_sync: functional mode, 50 releases");
    repeat (3) @(posedge clk);
    if (rst_sync_n !== 1'b0) fail("rst_sync_n not low during the first reset");
    for (int i = 0; i < 50; i++) begin
      release_and_count(edges);
      releases++;
      if (edges != 2) fail($sformatf("release %0d reached rst_sync_n after %0d rising edges, 2 expected", i, edges));
      repeat ($urandom_range(0, 4)) @(posedge clk);
      assert_and_check("functional mode");
      repeat ($urandom_range(0, 3)) @(posedge clk);
    end

    // Test mode: the raw reset passes both ways without a clock
    $display("reset_sync: test mode, 20 pulses with the clock stopped");
    test_mode = 1'b1;
    #0.01;
    force clk = 1'b0;
    for (int i = 0; i < 20; i++) begin
      #($urandom_range(1, 2000) / 1000.0);
      rst_n = 1'b1;
      #0.01;
      if (rst_sync_n !== 1'b1) fail("test mode: rst_sync_n did not follow the release");
      assert_and_check("test mode");
    end
    release clk;

    if (errors == 0) $display("RESET_SYNC PASS (%0d releases)", releases);
    else $display("RESET_SYNC FAIL (%0d)", errors);
    $finish;
  end

endmodule
