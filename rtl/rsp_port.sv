// Mesh response port

`default_nettype none

module rsp_port
  import llc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         power_rst_n,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [7:0]   rsp_id,
  output logic         rsp_err,
  output logic         rsp_last,
  output logic [255:0] rsp_data,

  output logic [3:0]   credits,
  input  logic [1:0]   credit_take,
  input  logic [1:0]   credit_give,

  input  logic         push_valid,
  input  logic [7:0]   push_id,
  input  logic         push_err,
  input  logic         push_last,
  input  logic [255:0] push_data
);

  // Two output entries, shown in turn, hold the beats at the port, and the
  // queue behind them holds the rest of the credits
  localparam int DEPTH = RSP_CREDITS - 2;

  // Queue behind the output entries
  logic [7:0]   queue_id   [DEPTH];
  logic         queue_err  [DEPTH];
  logic         queue_last [DEPTH];
  logic [255:0] queue_data [DEPTH];

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] queue_count;

  // Output entries; head is the one shown
  logic [7:0]   out_id    [2];
  logic         out_err   [2];
  logic         out_last  [2];
  logic [255:0] out_data  [2];
  logic [1:0]   out_valid;
  logic         head;
  logic         target;

  logic depart;
  logic can_load;
  logic tail_load;
  logic load;
  logic load_from_queue;
  logic load_from_push;
  logic push_to_queue;

  // rsp_ready reaches only the departure: the valid bits, the head, the
  // credits and the tail state. An entry is loaded only when the flops say
  // it is free, so the ready input enables none of the data registers.
  // rsp_valid is gated with the port reset so that it falls as soon as the
  // reset asserts, and a second beat held back at the next edge is owed.
  assign rsp_valid = out_valid[head] && port_rst_n;
  assign rsp_id = out_id[head];
  assign rsp_err = out_err[head];
  assign rsp_last = out_last[head];
  assign rsp_data = out_data[head];

  assign depart = rsp_valid && rsp_ready;
  assign can_load = !(out_valid[0] && out_valid[1]);
  assign target = out_valid[head] ? !head : head;
  assign load_from_queue = can_load && queue_count != 3'd0;
  assign load_from_push = can_load && queue_count == 3'd0 && push_valid;
  assign push_to_queue = push_valid && !load_from_push;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return pointer == 3'(DEPTH - 1) ? 3'd0 : pointer + 3'd1;
  endfunction

  // Write every pushed beat into the free entry, and count it only when it
  // did not go straight to an output entry. The credits guarantee a free
  // entry.
  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_id[write_pointer] <= push_id;
      queue_err[write_pointer] <= push_err;
      queue_last[write_pointer] <= push_last;
      queue_data[write_pointer] <= push_data;
    end
  end

  // Tail of a response cut by a core reset
  logic       tail_pending;
  logic [7:0] tail_id;
  logic       after_reset;

  assign tail_load = after_reset && tail_pending;
  assign load = tail_load || load_from_queue || load_from_push;

  always_ff @(posedge clk) begin
    if (!power_rst_n) begin
      tail_pending <= 1'b0;
    end else if (depart) begin
      tail_pending <= !rsp_last;
    end
  end

  always_ff @(posedge clk) begin
    if (depart) begin
      tail_id <= rsp_id;
    end
  end

  // Output valid bits and queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      head <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      after_reset <= 1'b1;
    end else begin
      after_reset <= 1'b0;

      if (push_to_queue) begin
        write_pointer <= advance(write_pointer);
      end

      if (load_from_queue) begin
        read_pointer <= advance(read_pointer);
      end

      queue_count <= queue_count + 3'(push_to_queue) - 3'(load_from_queue);

      // A departure frees the head and a load fills the other entry, or
      // the head when both are free, so the two never meet
      if (depart) begin
        out_valid[head] <= 1'b0;
        head <= !head;
      end
      if (load) begin
        out_valid[target] <= 1'b1;
      end
    end
  end

  // Choose the next beat from flops alone
  logic [7:0]   next_id;
  logic         next_err;
  logic         next_last;
  logic [255:0] next_data;

  always_comb begin
    if (after_reset) begin
      next_id = tail_id;
      next_err = 1'b1;
      next_last = 1'b1;
      next_data = '0;
    end else if (queue_count != 3'd0) begin
      next_id = queue_id[read_pointer];
      next_err = queue_err[read_pointer];
      next_last = queue_last[read_pointer];
      next_data = queue_data[read_pointer];
    end else begin
      next_id = push_id;
      next_err = push_err;
      next_last = push_last;
      next_data = push_data;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_out
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_last[index] <= 1'b0;
        out_err[index] <= 1'b0;
      end else if (load && target == 1'(index)) begin
        out_last[index] <= next_last;
        out_err[index] <= next_err;
      end
    end

    always_ff @(posedge clk) begin
      if (load && target == 1'(index)) begin
        out_id[index] <= next_id;
        out_data[index] <= next_data;
      end
    end
  end

  // Credits: one for each beat that the queue and output entries can hold.
  // A tail beat holds an output entry without a credit, so take one away
  // for it. Both counts are formed without the departing beat, which then
  // picks one in an AND-OR select: written as a mux, synthesis folds the
  // increment into the adder with the departure in its carry chain, and on
  // run c3 rsp_ready missed setup by 7.2 ps there.
  logic [3:0] credits_kept;
  logic [3:0] credits_freed;
  logic [3:0] credits_next;

  assign credits_kept = credits - 4'(credit_take) + 4'(credit_give);
  assign credits_freed = credits_kept + 4'd1;
  assign credits_next = (credits_freed & {4{depart}}) | (credits_kept & {4{!depart}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(RSP_CREDITS) - 4'(tail_pending);
    end else begin
      credits <= credits_next;
    end
  end

endmodule

`default_nettype wire
