// Scan clock controller testbench

`timescale 1ns/1ps

module scan_clock_ctrl_tb;

  real func_half;
  logic func_clk = 1'b0;
  logic tck = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic root_clk;

  initial begin
    if (!$value$plusargs("half=%f", func_half)) func_half = 0.4685;
  end

  always #(func_half) func_clk = ~func_clk;

  // Start TCK at a random phase against the domain clock
  initial begin
    #($urandom_range(0, 20000) / 1000.0);
    forever #10 tck = ~tck;
  end

  scan_clock_ctrl dut (.*);

  int errors = 0;
  int windows = 0;
  realtime latest_capture = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 20) $display("FAIL at %0t: %s", $time, what);
  endtask

  // Classify every root clock pulse by its high time and check its low time
  realtime rise_time = 0;
  realtime fall_time = 0;
  int shift_pulses = 0;
  int capture_pulses = 0;
  int other_pulses = 0;
  realtime first_capture_rise;
  realtime window_start = 0;

  always @(posedge root_clk) begin
    if (test_mode && $realtime - fall_time < func_half - 0.001 && fall_time > 0) begin
      fail($sformatf("root low for only %0.3f ns", $realtime - fall_time));
    end
    rise_time = $realtime;
  end

  always @(negedge root_clk) begin
    realtime high;
    fall_time = $realtime;
    high = fall_time - rise_time;
    if (test_mode && rise_time >= window_start) begin
      if (high > 9.999 && high < 10.001 && tck == 1'b0) shift_pulses++;
      else if (high > func_half - 0.001 && high < func_half + 0.001 && func_clk == 1'b0) begin
        if (capture_pulses == 0) first_capture_rise = rise_time;
        capture_pulses++;
      end else begin
        other_pulses++;
        fail($sformatf("root pulse of %0.3f ns", high));
      end
    end
  end

  // Functional mode passes the domain clock
  initial begin
    #100;
    for (int sample = 0; sample < 200; sample++) begin
      #0.0937;
      if (root_clk !== func_clk) fail("root differs from func_clk with test_mode low");
    end
  end

  int tck_edges;
  realtime fall_at;
  int shift_cycles;
  int idle_ns;
  int fixed_idle_ns;

  always @(posedge tck) if (scan_en) tck_edges++;

  initial begin
    // Change test_mode only while the domain clock is low
    #150;
    @(negedge func_clk);
    test_mode = 1'b1;

    // Give the shift grant time to reach the TCK side
    repeat (8) @(posedge tck);
    for (int window = 0; window < 400; window++) begin
      // Shift for a random number of TCK cycles, changing scan_en in the
      // high phase of TCK as the 9 ns input delay gives
      @(posedge tck);
      #($urandom_range(500, 9500) / 1000.0);
      scan_en = 1'b1;
      tck_edges = 0;
      shift_pulses = 0;
      window_start = $realtime;
      shift_cycles = $urandom_range(4, 40);
      repeat (shift_cycles) @(posedge tck);
      #($urandom_range(500, 9500) / 1000.0);
      scan_en = 1'b0;
      fall_at = $realtime;

      // Let the last shift pulse end before counting
      #10.5;
      if (shift_pulses != tck_edges) begin
        fail($sformatf("%0d shift pulses for %0d TCK edges", shift_pulses, tck_edges));
      end
      capture_pulses = 0;
      shift_pulses = 0;
      window_start = fall_at;

      // Hold scan_en low long enough for the capture, sometimes much longer
      idle_ns = $urandom_range(0, 3) == 0 ? $urandom_range(200, 2000) : 100 + int'(24 * func_half);
      if ($value$plusargs("idle=%d", fixed_idle_ns)) idle_ns = fixed_idle_ns;
      #(idle_ns - 10.5);
      if (shift_pulses != 0) fail($sformatf("%0d shift pulses after scan_en fell", shift_pulses));
      if (capture_pulses != 2) fail($sformatf("window %0d: %0d capture pulses", window, capture_pulses));
      else if (first_capture_rise - fall_at < 4 * 2 * func_half) fail("capture within four cycles of scan_en falling");
      else if (first_capture_rise - fall_at > latest_capture) latest_capture = first_capture_rise - fall_at;
      windows++;
    end

    // Leave test mode and check the functional clock again
    @(negedge func_clk);
    test_mode = 1'b0;
    #20;
    for (int sample = 0; sample < 200; sample++) begin
      #0.0937;
      if (root_clk !== func_clk) fail("root differs from func_clk after test mode");
    end

    $display("%0d capture windows, func_clk half period %0.4f ns, first capture pulse at most %0.1f ns after scan_en fell",
             windows, func_half, latest_capture);
    if (errors == 0) $display("SCAN_CLOCK_CTRL PASS");
    else $display("SCAN_CLOCK_CTRL FAIL (%0d)", errors);
    $finish;
  end

endmodule
