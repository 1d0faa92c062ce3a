// Victim line buffer and writeback channel

`default_nettype none

module wb_unit
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 power_rst_n,

  output logic                 wb_valid,
  input  logic                 wb_ready,
  output logic [LINE_BITS-1:0] wb_addr,
  output logic [255:0]         wb_data,
  output logic                 wb_last,
  output logic                 wb_err,

  input  logic                 claim_enable,
  input  logic                 claim_writeback,
  input  logic [LINE_BITS-1:0] claim_line,
  input  logic                 claim_ack,
  input  logic [7:0]           claim_ack_id,
  input  logic [6:0]           claim_ack_set,
  output logic                 busy,

  input  logic                 capture_enable,
  input  logic                 capture_beat,
  input  logic [255:0]         capture_data,
  input  logic                 capture_error,

  output logic                 writeback_pending,
  output logic [LINE_BITS-1:0] writeback_line,
  output logic                 tail_owed,

  output logic                 hold_ready,
  output logic                 hold_error,
  output logic [255:0]         hold_beat [2],
  input  logic                 release_enable,

  output logic                 ack_request,
  output logic                 ack_hold,
  output logic [7:0]           ack_id,
  output logic [6:0]           ack_set,
  input  logic                 ack_grant,
  input  logic                 ack_done
);

  typedef enum logic [2:0] {
    LINE_FREE,
    LINE_FILLING,
    LINE_SENDING,
    LINE_HOLDING,
    LINE_ACK_WAIT,
    LINE_ACK_SLOT,
    LINE_TAIL
  } line_state_t;

  line_state_t state;
  logic        writeback;
  logic        ack;
  logic [1:0]  beat_error;
  logic [1:0]  beat_present;
  logic        send_valid;
  logic        depart;
  logic        after_reset;

  // Gate wb_valid with the port reset so that it falls as soon as the reset
  // asserts, not at the next edge. The tail flag counts the gated
  // transfers, so a second beat held back at that edge is owed.
  assign wb_valid = send_valid && port_rst_n;

  // Tail of a writeback cut by a core reset
  logic tail_pending;

  assign depart = wb_valid && wb_ready;

  always_ff @(posedge clk) begin
    if (!power_rst_n) begin
      tail_pending <= 1'b0;
    end else if (depart) begin
      tail_pending <= !wb_last;
    end
  end

  // Load the claim fields in every cycle while the buffer is free, so
  // that the claim decision at compare drives no enables. They are read
  // only while the buffer is busy.
  always_ff @(posedge clk) begin
    if (!busy) begin
      wb_addr <= claim_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      ack_id <= claim_ack_id;
      ack_set <= claim_ack_set;
    end
  end

  // Beat registers; wb_data shows beat 0 and then beat 1
  // The beat registers keep their beats while the line is sent, and a
  // registered select picks the beat shown, so that wb_ready reaches only
  // the select and the line state, not the 256 data registers.
  logic send_start;
  logic show_second;

  assign send_start = state == LINE_FILLING && writeback
                      && capture_enable && capture_beat && beat_present[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      show_second <= 1'b0;
    end else if (depart) begin
      show_second <= !wb_last;
    end
  end

  always_ff @(posedge clk) begin
    if (after_reset && tail_pending) begin
      hold_beat[0] <= '0;
    end else if (capture_enable && !capture_beat) begin
      hold_beat[0] <= capture_data;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_enable && capture_beat) begin
      hold_beat[1] <= capture_data;
    end
  end

  assign wb_data = show_second ? hold_beat[1] : hold_beat[0];

  // Line state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LINE_FREE;
      writeback <= 1'b0;
      ack <= 1'b0;
      beat_error <= '0;
      beat_present <= '0;
      send_valid <= 1'b0;
      wb_last <= 1'b0;
      wb_err <= 1'b0;
      after_reset <= 1'b1;
    end else begin
      after_reset <= 1'b0;

      if (capture_enable) begin
        beat_present[capture_beat] <= 1'b1;
        beat_error[capture_beat] <= capture_error;
      end

      case (state)
        LINE_FREE: begin
          if (after_reset && tail_pending) begin
            send_valid <= 1'b1;
            wb_last <= 1'b1;
            wb_err <= 1'b1;
            state <= LINE_TAIL;
          end else if (claim_enable) begin
            writeback <= claim_writeback;
            ack <= claim_ack;
            beat_present <= '0;
            state <= LINE_FILLING;
          end
        end

        LINE_FILLING: begin
          if (send_start) begin
            send_valid <= 1'b1;
            wb_last <= 1'b0;
            wb_err <= beat_error[0];
            state <= LINE_SENDING;
          end else if (!writeback && beat_present == 2'b11) begin
            state <= LINE_HOLDING;
          end
        end

        LINE_SENDING: begin
          if (depart && !wb_last) begin
            wb_last <= 1'b1;
            wb_err <= beat_error[1];
          end else if (depart) begin
            send_valid <= 1'b0;
            wb_last <= 1'b0;
            wb_err <= 1'b0;
            if (ack) begin
              state <= LINE_ACK_WAIT;
            end else begin
              state <= LINE_FREE;
            end
          end
        end

        LINE_HOLDING: begin
          if (release_enable) begin
            state <= LINE_FREE;
          end
        end

        LINE_ACK_WAIT: begin
          if (ack_grant) begin
            state <= LINE_ACK_SLOT;
          end
        end

        LINE_ACK_SLOT: begin
          if (ack_done) begin
            state <= LINE_FREE;
          end
        end

        default: begin
          if (depart) begin
            send_valid <= 1'b0;
            wb_last <= 1'b0;
            wb_err <= 1'b0;
            state <= LINE_FREE;
          end
        end
      endcase
    end
  end

  assign busy = state != LINE_FREE || (after_reset && tail_pending);
  assign writeback_pending = (state == LINE_FILLING && writeback) || state == LINE_SENDING
                             || state == LINE_TAIL || (after_reset && tail_pending);
  assign tail_owed = tail_pending;
  assign writeback_line = wb_addr;

  assign hold_ready = state == LINE_HOLDING;
  assign hold_error = |beat_error;

  assign ack_request = state == LINE_ACK_WAIT;
  assign ack_hold = ack && (state == LINE_FILLING || state == LINE_SENDING
                            || state == LINE_ACK_WAIT || state == LINE_ACK_SLOT);

endmodule

`default_nettype wire
