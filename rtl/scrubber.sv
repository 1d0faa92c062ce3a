// Patrol scrubber, error table and migration

`default_nettype none

module scrubber
  import llc_pkg::*;
#(
  parameter int SPARE_LINES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         pause,

  input  logic         scrub_enable,
  input  logic [15:0]  scrub_interval,
  input  logic [3:0]   error_threshold,

  output logic         patrol_request,
  output logic         patrol_forced,
  output logic [6:0]   patrol_set,
  output logic [2:0]   patrol_way,
  output logic         patrol_spare,
  output logic [4:0]   patrol_entry,
  input  logic         patrol_grant,

  input  logic         count_enable,
  input  logic [6:0]   count_set,
  input  logic [2:0]   count_way,
  input  logic         count_spare,
  input  logic [4:0]   count_entry,

  input  logic         capture_enable,
  input  logic         capture_beat,
  input  logic [6:0]   capture_set,
  input  logic [2:0]   capture_way,
  input  logic         capture_spare,
  input  logic [4:0]   capture_entry,
  input  logic         capture_cancelled,
  input  logic [7:0]   capture_mask,
  input  logic [255:0] capture_data,

  input  logic         write_seen,
  input  logic [6:0]   write_set,
  input  logic [2:0]   write_way,
  input  logic         spare_write_seen,
  input  logic [4:0]   spare_write_entry,

  output logic         correct_request,
  output logic         correct_forced,
  output logic [6:0]   correct_set,
  output logic [2:0]   correct_way,
  output logic         correct_spare,
  output logic [4:0]   correct_entry,
  output logic [15:0]  correct_mask,
  output logic [255:0] correct_beat [2],
  output logic         correct_cancelled,
  input  logic         correct_grant,
  input  logic         correct_done,

  input  logic         spare_free_valid,
  input  logic [4:0]   spare_free_entry,
  input  logic         buffer_busy,
  input  logic         buffer_ready,
  input  logic         buffer_error,
  output logic         buffer_release,

  output logic         migrate_read_request,
  output logic         migrate_write_request,
  output logic         migrate_forced,
  output logic [6:0]   migrate_set,
  output logic [2:0]   migrate_way,
  output logic         migrate_to_spare,
  output logic [4:0]   migrate_entry,
  output logic         migrate_active,
  input  logic         migrate_grant,
  input  logic         migrate_result_valid,
  input  logic [1:0]   migrate_result,

  output logic         spare_bad_request,
  output logic [4:0]   spare_bad_entry,
  input  logic         spare_bad_grant,

  output logic         idle
);

  localparam logic [1:0] RESULT_RETRY = 2'd0;
  localparam logic [1:0] RESULT_DROP = 2'd1;
  localparam logic [1:0] RESULT_KEEP = 2'd2;
  localparam logic [1:0] RESULT_COPY = 2'd3;

  // One slot every two cycles
  logic slot_tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_tick <= 1'b0;
    end else begin
      slot_tick <= !slot_tick;
    end
  end

  // Patrol visits: the 1,024 lines, then the spare entries
  localparam int PATROL_PLACES = SETS * WAYS + SPARE_LINES;

  logic [15:0] interval_count;
  logic [10:0] patrol_wait;
  logic [10:0] patrol_place;
  logic        pass_end;

  assign patrol_set = patrol_place[9:3];
  assign patrol_way = patrol_place[2:0];
  assign patrol_spare = patrol_place[10];
  assign patrol_entry = patrol_place[4:0];
  assign patrol_forced = patrol_wait[10];
  assign pass_end = patrol_grant && patrol_place == 11'(PATROL_PLACES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      interval_count <= '0;
      patrol_wait <= '0;
      patrol_place <= '0;
      patrol_request <= 1'b0;
    end else begin
      if (patrol_grant) begin
        patrol_request <= 1'b0;
        patrol_wait <= '0;
        patrol_place <= pass_end ? 11'd0 : patrol_place + 11'd1;
      end else if (patrol_request && slot_tick && !patrol_forced) begin
        patrol_wait <= patrol_wait + 11'd1;
      end

      if (slot_tick && !patrol_request && scrub_enable && !pause) begin
        if (interval_count + 16'd1 >= scrub_interval) begin
          interval_count <= '0;
          patrol_request <= 1'b1;
        end else begin
          interval_count <= interval_count + 16'd1;
        end
      end
    end
  end

  // Corrected-error table, keyed by {0, set, way} for a line and by
  // {1, entry} for a spare entry
  logic [ERROR_ENTRIES-1:0] table_valid;
  logic [10:0]              table_line  [ERROR_ENTRIES];
  logic [3:0]               table_count [ERROR_ENTRIES];
  logic [ERROR_ENTRIES-1:0] table_seen;

  logic [ERROR_ENTRIES-1:0] table_match;
  logic                     match_found;
  logic [3:0]               match_index;
  logic                     free_found;
  logic [3:0]               free_index;
  logic [3:0]               count_after;
  logic                     over_threshold;
  logic [10:0]              count_line;

  assign count_line = count_spare ? {6'b100000, count_entry} : {1'b0, count_set, count_way};

  for (genvar index = 0; index < ERROR_ENTRIES; index++) begin : g_match
    assign table_match[index] = table_valid[index] && table_line[index] == count_line;
  end

  always_comb begin
    match_found = 1'b0;
    match_index = '0;
    free_found = 1'b0;
    free_index = '0;
    for (int index = ERROR_ENTRIES - 1; index >= 0; index--) begin
      if (table_match[index]) begin
        match_found = 1'b1;
        match_index = 4'(index);
      end
      if (!table_valid[index]) begin
        free_found = 1'b1;
        free_index = 4'(index);
      end
    end
  end

  assign count_after = match_found ? (table_count[match_index] == 4'hf ? 4'hf : table_count[match_index] + 4'd1)
                                   : 4'd1;
  assign over_threshold = count_enable && (match_found || free_found) && count_after > error_threshold;

  // Migration sequence
  typedef enum logic [2:0] {
    MIGRATE_IDLE,
    MIGRATE_READ_REQUEST,
    MIGRATE_READ_WAIT,
    MIGRATE_BUFFER,
    MIGRATE_WRITE_REQUEST,
    MIGRATE_WRITE_WAIT
  } migrate_state_t;

  migrate_state_t migrate_state;
  logic [6:0]     migrate_wait;
  logic           table_release;
  logic [9:0]     migrate_line;

  assign migrate_set = migrate_line[9:3];
  assign migrate_way = migrate_line[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      table_valid <= '0;
      table_seen <= '0;
    end else begin
      if (count_enable) begin
        if (match_found) begin
          table_count[match_index] <= count_after;
          table_seen[match_index] <= 1'b1;
        end else if (free_found) begin
          table_valid[free_index] <= 1'b1;
          table_line[free_index] <= count_line;
          table_count[free_index] <= 4'd1;
          table_seen[free_index] <= 1'b1;
        end
      end

      // Free what gained no count during the pass
      if (pass_end) begin
        for (int index = 0; index < ERROR_ENTRIES; index++) begin
          if (!table_seen[index] && !(count_enable && table_match[index])) begin
            table_valid[index] <= 1'b0;
          end
          table_seen[index] <= 1'b0;
        end
      end

      if (table_release) begin
        for (int index = 0; index < ERROR_ENTRIES; index++) begin
          if (table_line[index] == {1'b0, migrate_line}) begin
            table_valid[index] <= 1'b0;
          end
        end
      end

      if (spare_bad_grant) begin
        for (int index = 0; index < ERROR_ENTRIES; index++) begin
          if (table_line[index] == {6'b100000, spare_bad_entry}) begin
            table_valid[index] <= 1'b0;
          end
        end
      end
    end
  end

  // Spare entry past the threshold, marked bad by the fault map
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      spare_bad_request <= 1'b0;
      spare_bad_entry <= '0;
    end else if (spare_bad_grant) begin
      spare_bad_request <= 1'b0;
    end else if (over_threshold && count_spare && !spare_bad_request && !pause) begin
      spare_bad_request <= 1'b1;
      spare_bad_entry <= count_entry;
    end
  end

  assign migrate_read_request = migrate_state == MIGRATE_READ_REQUEST && !buffer_busy;
  assign migrate_write_request = migrate_state == MIGRATE_WRITE_REQUEST;
  assign migrate_forced = migrate_wait == 7'd63;
  assign migrate_active = migrate_state == MIGRATE_BUFFER || migrate_state == MIGRATE_WRITE_REQUEST
                          || migrate_state == MIGRATE_WRITE_WAIT;
  assign buffer_release = (migrate_state == MIGRATE_BUFFER && buffer_ready && buffer_error)
                          || (migrate_state == MIGRATE_WRITE_WAIT && migrate_result_valid);

  always_comb begin
    table_release = 1'b0;
    if (migrate_state == MIGRATE_READ_WAIT && migrate_result_valid
        && (migrate_result == RESULT_DROP)) begin
      table_release = 1'b1;
    end
    if (migrate_state == MIGRATE_BUFFER && buffer_ready && buffer_error) begin
      table_release = 1'b1;
    end
    if (migrate_state == MIGRATE_WRITE_WAIT && migrate_result_valid) begin
      table_release = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      migrate_state <= MIGRATE_IDLE;
      migrate_wait <= '0;
      migrate_line <= '0;
      migrate_to_spare <= 1'b0;
      migrate_entry <= '0;
    end else begin
      if ((migrate_read_request || migrate_write_request) && slot_tick && !migrate_forced) begin
        migrate_wait <= migrate_wait + 7'd1;
      end

      case (migrate_state)
        MIGRATE_IDLE: begin
          migrate_wait <= '0;
          if (over_threshold && !count_spare && !pause) begin
            migrate_line <= count_line[9:0];
            migrate_to_spare <= spare_free_valid;
            migrate_entry <= spare_free_entry;
            migrate_state <= MIGRATE_READ_REQUEST;
          end
        end

        MIGRATE_READ_REQUEST: begin
          if (migrate_grant) begin
            migrate_state <= MIGRATE_READ_WAIT;
          end
        end

        MIGRATE_READ_WAIT: begin
          if (migrate_result_valid) begin
            case (migrate_result)
              RESULT_RETRY: migrate_state <= MIGRATE_READ_REQUEST;
              RESULT_COPY: migrate_state <= MIGRATE_BUFFER;
              RESULT_DROP, RESULT_KEEP: migrate_state <= MIGRATE_IDLE;
              default: migrate_state <= MIGRATE_IDLE;
            endcase
          end
        end

        // A copy that met an uncorrectable word stops here
        MIGRATE_BUFFER: begin
          migrate_wait <= '0;
          if (buffer_ready && buffer_error) begin
            migrate_state <= MIGRATE_IDLE;
          end else if (buffer_ready) begin
            migrate_state <= MIGRATE_WRITE_REQUEST;
          end
        end

        MIGRATE_WRITE_REQUEST: begin
          if (migrate_grant) begin
            migrate_state <= MIGRATE_WRITE_WAIT;
          end
        end

        default: begin
          if (migrate_result_valid) begin
            migrate_state <= MIGRATE_IDLE;
          end
        end
      endcase
    end
  end

  // Pending correction. Any later write to the line or spare entry cancels
  // it.
  typedef enum logic [1:0] {
    CORRECT_IDLE,
    CORRECT_CAPTURE,
    CORRECT_WAIT,
    CORRECT_SLOT
  } correct_state_t;

  correct_state_t correct_state;
  logic [5:0]     correct_wait;
  logic           line_written;

  assign line_written = correct_spare ? spare_write_seen && spare_write_entry == correct_entry
                                      : write_seen && write_set == correct_set && write_way == correct_way;
  assign correct_request = correct_state == CORRECT_WAIT;
  assign correct_forced = correct_wait == 6'd63;

  always_ff @(posedge clk) begin
    if (capture_enable && !capture_beat && correct_state == CORRECT_IDLE) begin
      correct_beat[0] <= capture_data;
    end
    if (capture_enable && capture_beat && correct_state == CORRECT_CAPTURE) begin
      correct_beat[1] <= capture_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      correct_state <= CORRECT_IDLE;
      correct_wait <= '0;
      correct_cancelled <= 1'b0;
      correct_mask <= '0;
      correct_set <= '0;
      correct_way <= '0;
      correct_spare <= 1'b0;
      correct_entry <= '0;
    end else begin
      case (correct_state)
        CORRECT_IDLE: begin
          correct_wait <= '0;
          if (capture_enable && !capture_beat) begin
            correct_set <= capture_set;
            correct_way <= capture_way;
            correct_spare <= capture_spare;
            correct_entry <= capture_entry;
            correct_mask <= {8'd0, capture_mask};
            correct_cancelled <= capture_cancelled;
            correct_state <= CORRECT_CAPTURE;
          end
        end

        CORRECT_CAPTURE: begin
          if (capture_enable && capture_beat) begin
            correct_mask[15:8] <= capture_mask;
            if (correct_cancelled || capture_cancelled || line_written
                || (correct_mask[7:0] == 8'd0 && capture_mask == 8'd0)) begin
              correct_state <= CORRECT_IDLE;
            end else begin
              correct_state <= CORRECT_WAIT;
            end
          end else if (line_written) begin
            correct_cancelled <= 1'b1;
          end
        end

        CORRECT_WAIT: begin
          if (slot_tick && correct_wait != 6'd63) begin
            correct_wait <= correct_wait + 6'd1;
          end
          if (correct_grant) begin
            correct_cancelled <= line_written;
            correct_state <= CORRECT_SLOT;
          end else if (line_written) begin
            correct_state <= CORRECT_IDLE;
          end
        end

        default: begin
          if (line_written) begin
            correct_cancelled <= 1'b1;
          end
          if (correct_done) begin
            correct_state <= CORRECT_IDLE;
          end
        end
      endcase
    end
  end

  assign idle = correct_state == CORRECT_IDLE && migrate_state == MIGRATE_IDLE;

endmodule

`default_nettype wire
