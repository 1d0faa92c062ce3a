// Scan clock controller

`default_nettype none

module scan_clock_ctrl (
  input  logic func_clk,
  input  logic tck,
  input  logic test_mode,
  input  logic scan_en,
  output logic root_clk
);

  // Every flop here is held clear while test_mode is low, and none is on a
  // scan chain, because they make the clocks that the chains run on.

  // Shift clock. The grant from the capture side opens the gate, and it is
  // echoed back from the same falling edge that updates the enable, so that
  // an echo of 0 means the gate is closed and stays closed.
  logic shift_grant;
  logic grant_sync;
  logic grant_seen;
  logic shift_enable;
  logic shift_clk;

  sync_2ff u_grant_sync (
    .clk   (tck),
    .rst_n (test_mode),
    .d     (shift_grant),
    .q     (grant_sync)
  );

  // Close the gate before the next rising edge once scan_en falls
  always_ff @(negedge tck or negedge test_mode) begin
    if (!test_mode) begin
      shift_enable <= 1'b0;
      grant_seen <= 1'b0;
    end else begin
      shift_enable <= scan_en && grant_sync;
      grant_seen <= grant_sync;
    end
  end

  clock_gate u_shift_gate (
    .clk         (tck),
    .enable      (shift_enable),
    .test_enable (1'b0),
    .gclk        (shift_clk)
  );

  // Capture sequence on the domain clock. Between captures the root stays
  // on the shift branch with the grant given, so that the shift gate follows
  // scan_en without delay.
  typedef enum logic [2:0] {
    CAPTURE_REARM,
    CAPTURE_ARMED,
    CAPTURE_SHIFT,
    CAPTURE_STOP,
    CAPTURE_SETTLE,
    CAPTURE_PULSE
  } capture_state_t;

  capture_state_t state;
  logic [1:0]     count;
  logic           scan_en_held;
  logic           scan_en_sync;
  logic           grant_echo;
  logic           select_shift;
  logic           capture_enable;
  logic           capture_clk;

  // Register scan_en on tck before it crosses, so that the crossing starts
  // at a flop and is bounded like the others, while the pin keeps the test
  // budget against tck
  always_ff @(posedge tck or negedge test_mode) begin
    if (!test_mode) begin
      scan_en_held <= 1'b0;
    end else begin
      scan_en_held <= scan_en;
    end
  end

  sync_2ff u_scan_en_sync (
    .clk   (func_clk),
    .rst_n (test_mode),
    .d     (scan_en_held),
    .q     (scan_en_sync)
  );

  sync_2ff u_grant_echo_sync (
    .clk   (func_clk),
    .rst_n (test_mode),
    .d     (grant_seen),
    .q     (grant_echo)
  );

  always_ff @(posedge func_clk or negedge test_mode) begin
    if (!test_mode) begin
      state <= CAPTURE_REARM;
      count <= '0;
      shift_grant <= 1'b0;
      select_shift <= 1'b0;
      capture_enable <= 1'b0;
    end else begin
      case (state)
        // Switch to shift with both gates closed, then grant the shift gate
        CAPTURE_REARM: begin
          state <= CAPTURE_ARMED;
          select_shift <= 1'b1;
          shift_grant <= 1'b1;
        end

        CAPTURE_ARMED: begin
          if (scan_en_sync) begin
            state <= CAPTURE_SHIFT;
          end
        end

        // Withdraw the grant once scan_en has fallen and the grant was seen
        CAPTURE_SHIFT: begin
          if (!scan_en_sync && grant_echo) begin
            state <= CAPTURE_STOP;
            shift_grant <= 1'b0;
          end
        end

        // Switch to capture once the shift gate is known to be closed
        CAPTURE_STOP: begin
          if (!grant_echo) begin
            state <= CAPTURE_SETTLE;
            select_shift <= 1'b0;
            count <= '0;
          end
        end

        // Wait four cycles, then open the gate for exactly two
        CAPTURE_SETTLE: begin
          count <= count + 2'd1;
          if (count == 2'd3) begin
            state <= CAPTURE_PULSE;
            capture_enable <= 1'b1;
            count <= '0;
          end
        end

        default: begin
          count <= count + 2'd1;
          if (count == 2'd1) begin
            state <= CAPTURE_REARM;
            capture_enable <= 1'b0;
          end
        end
      endcase
    end
  end

  clock_gate u_capture_gate (
    .clk         (func_clk),
    .enable      (capture_enable),
    .test_enable (1'b0),
    .gclk        (capture_clk)
  );

  // Root selection
  logic test_clk;

  clock_mux u_test_mux (
    .clk0    (capture_clk),
    .clk1    (shift_clk),
    .select  (select_shift),
    .clk_out (test_clk)
  );

  clock_mux u_root_mux (
    .clk0    (func_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (root_clk)
  );

endmodule

`default_nettype wire
