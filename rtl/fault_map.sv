// Fault map and maintenance commands

`default_nettype none

module fault_map
  import llc_pkg::*;
#(
  parameter int SPARE_LINES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,

  input  logic [6:0]             read_set,
  output logic [7:0]             read_allocatable,
  output logic [7:0]             set_live,
  output logic [7:0]             set_allocatable,
  output logic                   set_tag_loss,

  input  logic                   retire_enable,
  input  logic [6:0]             retire_set,
  input  logic [7:0]             retire_ways,
  input  logic                   tag_loss_enable,
  input  logic [6:0]             tag_loss_set,

  input  logic                   loss_clear_valid,
  input  logic                   loss_clear_all,
  input  logic [6:0]             loss_clear_set,

  input  logic                   cmd_valid,
  input  logic [2:0]             cmd_op,
  input  logic [6:0]             cmd_set,
  input  logic [2:0]             cmd_way,
  input  logic [4:0]             cmd_entry,
  output logic                   maint_busy,

  input  logic                   spare_bad_request,
  input  logic [4:0]             spare_bad_entry,
  output logic                   spare_bad_grant,

  output logic                   hold_valid,
  output logic [6:0]             hold_set,
  output logic                   evict_request,
  output logic                   evict_spare,
  output logic [6:0]             evict_set,
  output logic [2:0]             evict_way,
  output logic [4:0]             evict_entry,
  output logic                   evict_retire,
  input  logic                   evict_grant,
  input  logic                   evict_result_valid,
  input  logic                   evict_result_ok,

  input  logic                   entry_valid,
  input  logic [6:0]             entry_set,
  input  logic                   entry_migrating,

  output logic [SPARE_LINES-1:0] spare_bad,
  output logic [SPARE_LINES-1:0] spare_unusable,

  input  logic                   load_retire_valid,
  input  logic [9:0]             load_retire_line,
  input  logic [7:0]             load_tag_retire,
  input  logic [6:0]             load_tag_set,
  input  logic [7:0]             load_disable_way,
  input  logic                   load_spare_bad_valid,
  input  logic [4:0]             load_spare_bad_entry,

  input  logic [6:0]             query_set,
  output logic [16:0]            query_lines,

  output logic [SETS*WAYS-1:0]   retired_lines
);

  logic [SETS*WAYS-1:0]   retired;
  logic [7:0]             way_disabled;
  logic [7:0]             way_closing;

  assign retired_lines = retired;
  logic [SETS-1:0]        tag_loss;
  logic [SPARE_LINES-1:0] spare_closing;

  // Maintenance sequence
  typedef enum logic [2:0] {
    MAINT_IDLE,
    MAINT_HOLD,
    MAINT_ISSUE,
    MAINT_WAIT,
    MAINT_SPARE_CHECK
  } maint_state_t;

  maint_state_t state;
  logic [2:0]   op;
  logic [6:0]   walk_set;
  logic [2:0]   way;
  logic [4:0]   entry;

  logic finish_disable;
  logic finish_spare;

  assign evict_request = state == MAINT_ISSUE;
  assign evict_set = walk_set;
  assign evict_way = way;
  assign evict_entry = entry;
  assign evict_spare = op == 3'd3;
  assign evict_retire = op == 3'd1;
  assign hold_set = walk_set;

  // The patrol's spare bad goes after a command from APB
  assign spare_bad_grant = state == MAINT_IDLE && !cmd_valid && spare_bad_request;

  // Leave the sequencer out of the BIST clear. A command accepted in the
  // cycle of the clear then waits for the end of the run, as one written
  // during the run does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= MAINT_IDLE;
      maint_busy <= 1'b0;
      hold_valid <= 1'b0;
      op <= '0;
      walk_set <= '0;
      way <= '0;
      entry <= '0;
    end else begin
      case (state)
        MAINT_IDLE: begin
          if (cmd_valid) begin
            op <= cmd_op;
            way <= cmd_way;
            entry <= cmd_entry;
            maint_busy <= 1'b1;
            case (cmd_op)
              3'd1: begin
                walk_set <= cmd_set;
                hold_valid <= 1'b1;
                state <= MAINT_HOLD;
              end
              3'd2: begin
                walk_set <= '0;
                hold_valid <= 1'b1;
                state <= MAINT_HOLD;
              end
              3'd3: begin
                state <= MAINT_SPARE_CHECK;
              end
              default: begin
                walk_set <= cmd_set;
                state <= MAINT_HOLD;
              end
            endcase
          end else if (spare_bad_grant) begin
            op <= 3'd3;
            entry <= spare_bad_entry;
            maint_busy <= 1'b1;
            state <= MAINT_SPARE_CHECK;
          end else begin
            maint_busy <= 1'b0;
          end
        end

        // Wait for the migration to release the entry before looking at it
        MAINT_SPARE_CHECK: begin
          if ({27'd0, entry} >= SPARE_LINES) begin
            state <= MAINT_IDLE;
            maint_busy <= 1'b0;
          end else if (!entry_migrating) begin
            if (entry_valid) begin
              walk_set <= entry_set;
              hold_valid <= 1'b1;
              state <= MAINT_HOLD;
            end else begin
              state <= MAINT_IDLE;
              maint_busy <= 1'b0;
            end
          end
        end

        // Requests to the held set have stopped arbitrating
        MAINT_HOLD: begin
          if (op == 3'd1 || op == 3'd2 || op == 3'd3) begin
            state <= MAINT_ISSUE;
          end else begin
            state <= MAINT_IDLE;
            maint_busy <= 1'b0;
          end
        end

        MAINT_ISSUE: begin
          if (evict_grant) begin
            state <= MAINT_WAIT;
          end
        end

        MAINT_WAIT: begin
          if (evict_result_valid) begin
            if (!evict_result_ok) begin
              state <= MAINT_ISSUE;
            end else if (op == 3'd2 && walk_set != 7'd127) begin
              walk_set <= walk_set + 7'd1;
              state <= MAINT_HOLD;
            end else begin
              hold_valid <= 1'b0;
              state <= MAINT_IDLE;
              maint_busy <= 1'b0;
            end
          end
        end

        default: begin
          state <= MAINT_IDLE;
        end
      endcase
    end
  end

  logic finish;

  assign finish = state == MAINT_WAIT && evict_result_valid && evict_result_ok;
  assign finish_disable = finish && op == 3'd2 && walk_set == 7'd127;
  assign finish_spare = (finish && op == 3'd3)
                        || (state == MAINT_SPARE_CHECK && {27'd0, entry} < SPARE_LINES
                            && !entry_migrating && !entry_valid);

  // Retired lines. A retire decided at compare is held for a cycle and
  // applied below a restore of the same cycle, which keeps the order of the
  // unheld design while the decode to 1,024 bits stays off the compare path.
  // The set view and the query merge the held retire.
  logic       held_valid;
  logic [6:0] held_set;
  logic [7:0] held_ways;
  logic       restore_valid;
  logic [7:0] restore_ways;
  logic [7:0] load_ways;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= retire_enable && !load_retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_set <= retire_set;
    held_ways <= retire_ways;
  end

  assign load_ways = 8'(1) << load_retire_line[2:0];
  assign restore_valid = state == MAINT_HOLD && op == 3'd4;
  assign restore_ways = 8'(1) << way;

  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic held_row;
    logic mark_row;
    logic load_row;
    logic restore_row;

    assign held_row = held_valid && held_set == 7'(set);
    assign mark_row = load_retire_valid && load_retire_line[9:3] == 7'(set);
    assign load_row = load_tag_set == 7'(set);
    assign restore_row = restore_valid && walk_set == 7'(set);

    for (genvar bit_index = 0; bit_index < WAYS; bit_index++) begin : g_way
      logic line_set;
      logic line_clear;
      logic line_held;

      assign line_set = (mark_row && load_ways[bit_index]) || (load_row && load_tag_retire[bit_index]);
      assign line_clear = restore_row && restore_ways[bit_index];
      assign line_held = held_row && held_ways[bit_index];

      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          retired[WAYS*set + bit_index] <= 1'b0;
        end else if (line_set) begin
          retired[WAYS*set + bit_index] <= 1'b1;
        end else if (line_clear) begin
          retired[WAYS*set + bit_index] <= 1'b0;
        end else if (line_held) begin
          retired[WAYS*set + bit_index] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        tag_loss[set] <= 1'b0;
      end else if (tag_loss_enable && tag_loss_set == 7'(set)) begin
        tag_loss[set] <= 1'b1;
      end else if (loss_clear_valid && (loss_clear_all || loss_clear_set == 7'(set))) begin
        tag_loss[set] <= 1'b0;
      end
    end
  end

  // Disabled ways; a way being disabled is closed to allocation first. The
  // closing bits belong to the sequencer's command, so the clear keeps them.
  for (genvar bit_index = 0; bit_index < WAYS; bit_index++) begin : g_disable
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        way_disabled[bit_index] <= 1'b0;
      end else if (load_disable_way[bit_index] || (finish_disable && way == 3'(bit_index))) begin
        way_disabled[bit_index] <= 1'b1;
      end else if (state == MAINT_HOLD && op == 3'd5 && way == 3'(bit_index)) begin
        way_disabled[bit_index] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        way_closing[bit_index] <= 1'b0;
      end else if (state == MAINT_IDLE && cmd_valid && cmd_op == 3'd2 && cmd_way == 3'(bit_index)) begin
        way_closing[bit_index] <= 1'b1;
      end else if (finish_disable) begin
        way_closing[bit_index] <= 1'b0;
      end
    end
  end

  // Spare entry bits, with the closing bits kept by the clear as above
  for (genvar index = 0; index < SPARE_LINES; index++) begin : g_spare
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        spare_bad[index] <= 1'b0;
      end else if ((load_spare_bad_valid && load_spare_bad_entry == 5'(index))
                   || (finish_spare && entry == 5'(index))) begin
        spare_bad[index] <= 1'b1;
      end else if (state == MAINT_HOLD && op == 3'd6 && entry == 5'(index)) begin
        spare_bad[index] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spare_closing[index] <= 1'b0;
      end else if ((state == MAINT_IDLE && cmd_valid && cmd_op == 3'd3 && cmd_entry == 5'(index))
                   || (spare_bad_grant && spare_bad_entry == 5'(index))) begin
        spare_closing[index] <= 1'b1;
      end else if (finish_spare || state == MAINT_IDLE) begin
        spare_closing[index] <= 1'b0;
      end
    end
  end

  assign spare_unusable = spare_bad | spare_closing;

  // Set view for the compare stage
  logic [7:0] read_held;
  logic [7:0] query_held;

  assign read_held = held_valid && held_set == read_set ? held_ways : 8'd0;
  assign query_held = held_valid && held_set == query_set ? held_ways : 8'd0;

  // Register the set's live and allocatable ways for compare. A way
  // disabled, enabled or closed in the read cycle is seen by the next slot.
  logic [7:0] read_retired;

  assign read_retired = retired[WAYS*read_set +: WAYS] | read_held;
  assign read_allocatable = ~read_retired & ~way_disabled & ~way_closing;

  always_ff @(posedge clk) begin
    set_live <= ~read_retired & ~way_disabled;
    set_allocatable <= read_allocatable;
    set_tag_loss <= tag_loss[read_set];
  end

  assign query_lines = {tag_loss[query_set], way_disabled, retired[WAYS*query_set +: WAYS] | query_held};

endmodule

`default_nettype wire
