// Memory BIST sequencer

`default_nettype none

module mbist #(
  parameter int SPARE_LINES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_start,
  input  logic         core_idle,
  output logic         bist_hold,
  output logic         bist_active,
  output logic         bist_clear,
  output logic         bist_op_valid,
  output logic         bist_we,
  output logic [10:0]  bist_addr,
  output logic         bist_pattern,
  output logic         bist_check,
  output logic         bist_hold_mask,
  output logic         bist_merge,
  input  logic [7:0]   data_result_valid,
  input  logic [7:0]   data_fail_any,
  input  logic [7:0]   data_fail_multi,
  input  logic [3:0]   tag_result_valid,
  input  logic [255:0] tag_fail_mask,
  input  logic [1:0]   spare_result_valid,
  input  logic [1:0]   spare_fail_any,
  output logic         load_retire_valid,
  output logic [9:0]   load_retire_line,
  output logic [7:0]   load_tag_retire,
  output logic [6:0]   load_tag_set,
  output logic [7:0]   load_disable_way,
  output logic         load_spare_bad_valid,
  output logic [4:0]   load_spare_bad_entry,
  input  logic [1023:0] retired_lines,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [15:0]  bist_cycles,
  output logic [10:0]  bist_lines_retired,
  output logic [7:0]   bist_ways_disabled,
  output logic [5:0]   bist_spares_bad,
  output logic [6:0]   bist_single_words
);

  localparam logic [10:0] LAST_ROW = 11'd2047;
  localparam logic [2:0]  LAST_ELEMENT = 3'd5;
  localparam int          ENTRY_BITS = $clog2(SPARE_LINES);

  // Cycles from the last operation until its fault-map load and counts
  // have settled: two in the collar, one for the loads, one to find new
  // lines and one to add them up
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;

  // March C- with its third element extended to read 0 again:
  // {w0; up(r0,w1); up(r1,w0,r0); down(r0,w1); down(r1,w0); r0}
  typedef struct packed {
    logic write;
    logic pattern;
    logic hold_mask;
    logic merge;
    logic last_step;
  } march_op_t;

  function automatic march_op_t march_op(input logic [2:0] element, input logic [1:0] step);
    march_op_t op;
    op.write = 1'b0;
    op.pattern = 1'b0;
    op.hold_mask = 1'b0;
    op.merge = 1'b0;
    op.last_step = 1'b1;
    case (element)
      3'd0: begin
        op.write = 1'b1;
      end
      3'd1: begin
        op.write = step == 2'd1;
        op.pattern = step == 2'd1;
        op.last_step = step == 2'd1;
      end
      3'd2: begin
        op.write = step == 2'd1;
        op.pattern = step == 2'd0;
        op.hold_mask = step == 2'd0;
        op.merge = step == 2'd2;
        op.last_step = step == 2'd2;
      end
      3'd3: begin
        op.write = step == 2'd1;
        op.pattern = step == 2'd1;
        op.last_step = step == 2'd1;
      end
      3'd4: begin
        op.write = step == 2'd1;
        op.pattern = step == 2'd0;
        op.last_step = step == 2'd1;
      end
      default: begin
      end
    endcase
    return op;
  endfunction

  // Sequencer
  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_QUIESCE,
    BIST_RUN,
    BIST_DRAIN
  } bist_state_t;

  bist_state_t state;
  logic [2:0]  element;
  logic [1:0]  step;
  logic [10:0] row;
  logic [2:0]  drain_count;
  logic        start_accepted;
  logic        down;
  logic        last_row;
  march_op_t   op;

  assign start_accepted = bist_start && !bist_busy;
  assign down = element == 3'd3 || element == 3'd4;
  assign last_row = down ? row == '0 : row == LAST_ROW;
  assign op = march_op(element, step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      element <= '0;
      step <= '0;
      row <= '0;
      drain_count <= '0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_hold <= 1'b0;
      bist_active <= 1'b0;
      bist_clear <= 1'b0;
      bist_cycles <= '0;
    end else begin
      bist_clear <= 1'b0;
      if (bist_busy && bist_cycles != '1) begin
        bist_cycles <= bist_cycles + 16'd1;
      end
      case (state)
        BIST_IDLE: begin
          if (start_accepted) begin
            state <= BIST_QUIESCE;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
            bist_hold <= 1'b1;
            bist_cycles <= '0;
          end
        end
        BIST_QUIESCE: begin
          if (core_idle) begin
            state <= BIST_RUN;
            bist_active <= 1'b1;
            bist_clear <= 1'b1;
            element <= '0;
            step <= '0;
            row <= '0;
          end
        end
        BIST_RUN: begin
          if (!op.last_step) begin
            step <= step + 2'd1;
          end else begin
            step <= '0;
            if (!last_row) begin
              row <= down ? row - 11'd1 : row + 11'd1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 3'd1;
              row <= element == 3'd2 || element == 3'd3 ? LAST_ROW : '0;
            end else begin
              state <= BIST_DRAIN;
              drain_count <= DRAIN_CYCLES;
            end
          end
        end
        default: begin
          drain_count <= drain_count - 3'd1;
          if (drain_count == 3'd1) begin
            state <= BIST_IDLE;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
            bist_hold <= 1'b0;
            bist_active <= 1'b0;
          end
        end
      endcase
    end
  end

  // Broadcast one operation a cycle
  logic issue_first_of_row;
  logic issue_element_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_op_valid <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_pattern <= 1'b0;
      bist_check <= 1'b0;
      bist_hold_mask <= 1'b0;
      bist_merge <= 1'b0;
      issue_first_of_row <= 1'b0;
      issue_element_first <= 1'b0;
    end else begin
      bist_op_valid <= state == BIST_RUN;
      bist_we <= state == BIST_RUN && op.write;
      bist_addr <= row;
      bist_pattern <= op.pattern;
      bist_check <= state == BIST_RUN && !op.write;
      bist_hold_mask <= op.hold_mask;
      bist_merge <= op.merge;
      issue_first_of_row <= step == '0;
      issue_element_first <= step == '0 && row == (down ? LAST_ROW : '0);
    end
  end

  // Delay the operation to meet its collar results
  logic [10:0] pipe_addr [2];
  logic [1:0]  pipe_check;
  logic [1:0]  pipe_merge;
  logic [1:0]  pipe_first_of_row;
  logic [1:0]  pipe_element_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_check <= '0;
    end else begin
      pipe_check <= {pipe_check[0], bist_check};
    end
  end

  always_ff @(posedge clk) begin
    pipe_addr[0] <= bist_addr;
    pipe_addr[1] <= pipe_addr[0];
    pipe_merge <= {pipe_merge[0], bist_merge};
    pipe_first_of_row <= {pipe_first_of_row[0], issue_first_of_row};
    pipe_element_first <= {pipe_element_first[0], issue_element_first};
  end

  logic [10:0] result_addr;
  logic        result_check;
  logic        result_merge;
  logic        result_first_of_row;
  logic        result_element_first;

  assign result_addr = pipe_addr[1];
  assign result_check = pipe_check[1];
  assign result_merge = pipe_merge[1];
  assign result_first_of_row = pipe_first_of_row[1];
  assign result_element_first = pipe_element_first[1];

  // Judge data words
  logic [7:0] data_fail;
  logic [7:0] data_single;
  logic       data_retire;

  assign data_fail = data_result_valid & data_fail_any;
  assign data_single = data_result_valid & data_fail_any & ~data_fail_multi;
  assign data_retire = |(data_result_valid & data_fail_multi);

  // Judge tag entries, one a way half of each macro
  logic [255:0] tag_fail_bits;
  logic [7:0]   tag_fail_way;

  for (genvar macro = 0; macro < 4; macro++) begin : g_tag_macro
    assign tag_fail_bits[64 * macro +: 64] = tag_result_valid[macro] ? tag_fail_mask[64 * macro +: 64] : '0;
    assign tag_fail_way[2 * macro] = |tag_fail_bits[64 * macro +: 32];
    assign tag_fail_way[2 * macro + 1] = |tag_fail_bits[64 * macro + 32 +: 32];
  end

  // Find tag bits that fail in two rows of one element. Failures of the
  // row under test are kept apart, because the third element reads each
  // row twice.
  logic [255:0] column_seen;
  logic [255:0] column_row;
  logic [255:0] column_before;
  logic [255:0] column_repeat;
  logic [7:0]   column_way;

  always_comb begin
    if (result_element_first) begin
      column_before = '0;
    end else if (result_first_of_row) begin
      column_before = column_seen | column_row;
    end else begin
      column_before = column_seen;
    end
  end

  assign column_repeat = tag_fail_bits & column_before;

  for (genvar way = 0; way < 8; way++) begin : g_column_way
    assign column_way[way] = |column_repeat[64 * (way / 2) + 32 * (way % 2) +: 32];
  end

  always_ff @(posedge clk) begin
    if (result_check) begin
      column_seen <= column_before;
      column_row <= result_first_of_row ? tag_fail_bits : column_row | tag_fail_bits;
    end
  end

  // Judge spare rows
  logic       spare_fail;
  logic [4:0] spare_entry;

  assign spare_fail = |(spare_result_valid & spare_fail_any);
  assign spare_entry = result_addr[5:1];

  // Load the fault map
  logic load_merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_retire_valid <= 1'b0;
      load_tag_retire <= '0;
      load_disable_way <= '0;
      load_spare_bad_valid <= 1'b0;
      load_merge <= 1'b0;
    end else begin
      load_retire_valid <= result_check && data_retire;
      load_tag_retire <= result_check ? tag_fail_way : '0;
      load_disable_way <= result_check ? column_way : '0;
      load_spare_bad_valid <= result_check && spare_fail && 32'(spare_entry) < SPARE_LINES;
      load_merge <= result_check && result_merge;
    end
  end

  logic [7:0] load_single;

  always_ff @(posedge clk) begin
    load_retire_line <= result_addr[10:1];
    load_tag_set <= result_addr[6:0];
    load_spare_bad_entry <= spare_entry;
    load_single <= data_single;
  end

  // Find the lines and spare entries that the loads mark for the first time.
  // The fault map was cleared at the start, so its retired bits show which
  // lines have been counted already.
  logic [SPARE_LINES-1:0] spare_marked;
  logic                   data_line_in_tag_load;
  logic [7:0]             tag_new;
  logic                   data_new;
  logic                   spare_new;
  logic [7:0]             single_found;

  assign data_line_in_tag_load = load_retire_line[9:3] == load_tag_set && load_tag_retire[load_retire_line[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_new <= '0;
      data_new <= 1'b0;
      spare_new <= 1'b0;
      single_found <= '0;
    end else begin
      tag_new <= load_tag_retire & ~retired_lines[8 * load_tag_set +: 8];
      data_new <= load_retire_valid && !retired_lines[load_retire_line] && !data_line_in_tag_load;
      spare_new <= load_spare_bad_valid && !spare_marked[ENTRY_BITS'(load_spare_bad_entry)];

      // Count words with one failing bit on the merge read, which sees both
      // reads of the third element, so that each word counts once
      single_found <= load_merge ? load_single : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_accepted) begin
      spare_marked <= '0;
    end else begin
      if (load_spare_bad_valid) begin
        spare_marked[ENTRY_BITS'(load_spare_bad_entry)] <= 1'b1;
      end
    end
  end

  // Add up the results
  logic [4:0] retire_count;
  logic [7:0] single_sum;

  assign retire_count = 5'($countones(tag_new)) + 5'(data_new);
  assign single_sum = 8'(bist_single_words) + 8'($countones(single_found));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
      bist_lines_retired <= '0;
      bist_ways_disabled <= '0;
      bist_spares_bad <= '0;
      bist_single_words <= '0;
    end else if (start_accepted) begin
      bist_fail <= 1'b0;
      bist_lines_retired <= '0;
      bist_ways_disabled <= '0;
      bist_spares_bad <= '0;
      bist_single_words <= '0;
    end else begin
      if (result_check && (|data_fail || |tag_fail_way || spare_fail)) begin
        bist_fail <= 1'b1;
      end
      bist_lines_retired <= bist_lines_retired + 11'(retire_count);
      bist_ways_disabled <= bist_ways_disabled | load_disable_way;
      bist_spares_bad <= bist_spares_bad + 6'(spare_new);
      bist_single_words <= single_sum > 8'd127 ? 7'd127 : single_sum[6:0];
    end
  end

endmodule

`default_nettype wire
