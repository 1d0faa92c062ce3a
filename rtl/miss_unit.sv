// Miss entries and fill channel

`default_nettype none

module miss_unit
  import llc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,
  input  logic                       power_rst_n,
  input  logic [7:0]                 bank_id,

  output logic                       fill_req_valid,
  input  logic                       fill_req_ready,
  output logic [2:0]                 fill_req_id,
  output logic [LINE_BITS-1:0]       fill_req_addr,

  input  logic                       fill_valid,
  output logic                       fill_ready,
  input  logic [2:0]                 fill_id,
  input  logic                       fill_last,
  input  logic [255:0]               fill_data,
  input  logic                       fill_err,

  input  logic                       alloc_enable,
  input  logic [6:0]                 alloc_set,
  input  logic [TAG_BITS-1:0]        alloc_tag,
  input  logic [2:0]                 alloc_way,
  input  logic                       alloc_allocate,
  input  logic                       alloc_unique,
  input  logic [7:0]                 alloc_id,
  output logic                       alloc_ready,

  output logic [MISS_ENTRIES-1:0]    entry_valid,
  output logic [6:0]                 entry_set      [MISS_ENTRIES],
  output logic [2:0]                 entry_way      [MISS_ENTRIES],
  output logic [MISS_ENTRIES-1:0]    entry_allocate,

  output logic                       slot_request,
  output logic [1:0]                 slot_entry,
  output logic [6:0]                 slot_set,
  input  logic                       slot_grant,
  input  logic                       slot_release,

  output logic [TAG_BITS-1:0]        fill_tag,
  output logic [2:0]                 fill_way,
  output logic                       fill_allocate,
  output logic                       fill_unique,
  output logic [7:0]                 fill_req_tag,
  output logic [255:0]               fill_beat      [2],
  output logic [1:0]                 fill_beat_error,

  input  logic                       free_enable,
  input  logic [1:0]                 free_entry,

  input  logic                       writeback_pending,
  input  logic [LINE_BITS-1:0]       writeback_line,
  input  logic                       tail_owed,

  output logic                       idle
);

  // Entries
  logic [TAG_BITS-1:0]     entry_tag    [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] entry_unique;
  logic [7:0]              entry_id     [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] entry_requested;

  logic [1:0] alloc_index;

  always_comb begin
    alloc_index = '0;
    for (int index = MISS_ENTRIES - 1; index >= 0; index--) begin
      if (!entry_valid[index]) begin
        alloc_index = 2'(index);
      end
    end
  end

  assign alloc_ready = !(&entry_valid);

  // Fill request selection
  typedef enum logic [1:0] {
    SYNC_SEND,
    SYNC_WAIT,
    SYNC_DONE
  } sync_state_t;

  sync_state_t sync_state;

  logic [MISS_ENTRIES-1:0] request_candidate;
  logic                    request_found;
  logic [1:0]              request_index;
  logic                    request_valid;
  logic                    request_taken;

  // Hold a fill request behind the writeback of the same line. Tag and set
  // are enough, because every line held here has bank_id in its select
  // bits, and the strap register then stays off the compare.
  for (genvar index = 0; index < MISS_ENTRIES; index++) begin : g_candidate
    logic buffered;

    assign buffered = writeback_line[37:15] == entry_tag[index] && writeback_line[6:0] == entry_set[index];
    assign request_candidate[index] = entry_valid[index] && !entry_requested[index]
                                      && !(writeback_pending && buffered);
  end

  always_comb begin
    request_found = 1'b0;
    request_index = '0;
    for (int index = MISS_ENTRIES - 1; index >= 0; index--) begin
      if (request_candidate[index]) begin
        request_found = 1'b1;
        request_index = 2'(index);
      end
    end
  end

  // Gate fill_req_valid with the port reset so that it falls as soon as the
  // reset asserts, not at the next edge. The synchronization flag counts
  // the transfers at the gated port.
  assign fill_req_valid = request_valid && port_rst_n;
  assign request_taken = fill_req_valid && fill_req_ready;

  // Keep an unanswered synchronization request across core resets, so that
  // at most one is ever outstanding and its answer covers every older fill
  logic sync_outstanding;
  logic sync_answer;

  assign sync_answer = fill_valid && fill_ready && fill_id == 3'd4;

  always_ff @(posedge clk) begin
    if (!power_rst_n) begin
      sync_outstanding <= 1'b0;
    end else if (request_taken && fill_req_id == 3'd4) begin
      sync_outstanding <= 1'b1;
    end else if (sync_answer) begin
      sync_outstanding <= 1'b0;
    end
  end

  // Send the synchronization request first after every reset, once a
  // writeback beat owed from before the reset has gone, and no other fill
  // request until its answer has arrived
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      fill_req_id <= 3'd4;
      fill_req_addr <= '0;
      sync_state <= SYNC_SEND;
    end else begin
      case (sync_state)
        SYNC_SEND: begin
          fill_req_id <= 3'd4;
          fill_req_addr <= '0;
          if (request_taken || sync_outstanding) begin
            request_valid <= 1'b0;
            sync_state <= SYNC_WAIT;
          end else begin
            request_valid <= !tail_owed;
          end
        end
        SYNC_WAIT: begin
          if (sync_answer) begin
            sync_state <= SYNC_DONE;
          end
        end
        default: begin
          if (!request_valid || request_taken) begin
            request_valid <= request_found;
            fill_req_id <= {1'b0, request_index};
            fill_req_addr <= {entry_tag[request_index], bank_id, entry_set[request_index]};
          end
        end
      endcase
    end
  end

  // Entry state
  for (genvar index = 0; index < MISS_ENTRIES; index++) begin : g_entry
    logic chosen;

    assign chosen = alloc_enable && alloc_index == 2'(index);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[index] <= 1'b0;
        entry_requested[index] <= 1'b0;
      end else begin
        if (chosen) begin
          entry_valid[index] <= 1'b1;
          entry_requested[index] <= 1'b0;
        end else if (free_enable && free_entry == 2'(index)) begin
          entry_valid[index] <= 1'b0;
        end

        if ((!request_valid || request_taken) && sync_state == SYNC_DONE
            && request_found && request_index == 2'(index)) begin
          entry_requested[index] <= 1'b1;
        end
      end
    end

    // Load the fields of a free entry in every cycle, so that the
    // allocation decision at compare drives no enables
    always_ff @(posedge clk) begin
      if (!entry_valid[index]) begin
        entry_set[index] <= alloc_set;
        entry_tag[index] <= alloc_tag;
        entry_way[index] <= alloc_way;
        entry_allocate[index] <= alloc_allocate;
        entry_unique[index] <= alloc_unique;
        entry_id[index] <= alloc_id;
      end
    end
  end

  // Fill beats. The data registers load while the ready register is high,
  // so that no input pin or reset fans out to their enables. A beat whose
  // ID matches no waiting entry is accepted and dropped.
  typedef enum logic [1:0] {
    BUFFER_EMPTY,
    BUFFER_PARTIAL,
    BUFFER_FULL,
    BUFFER_SLOT
  } buffer_state_t;

  buffer_state_t buffer_state;
  logic [1:0]    buffer_entry;
  logic          ready_register;
  logic          accept;
  logic          keep;
  logic          beat_index;

  // Gate fill_ready in the same way. A synchronization answer offered at
  // the edge after the reset asserts is then taken after the reset.
  assign fill_ready = ready_register && port_rst_n;
  assign accept = fill_valid && fill_ready;
  assign beat_index = buffer_state == BUFFER_PARTIAL;

  always_comb begin
    keep = 1'b0;
    if (sync_state == SYNC_DONE && !fill_id[2]) begin
      keep = entry_valid[fill_id[1:0]] && entry_requested[fill_id[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (ready_register) begin
      fill_beat[beat_index] <= fill_data;
      fill_beat_error[beat_index] <= fill_err;
    end
  end

  buffer_state_t buffer_next;

  always_comb begin
    buffer_next = buffer_state;
    case (buffer_state)
      BUFFER_EMPTY: begin
        if (accept && keep && fill_last) begin
          buffer_next = BUFFER_FULL;
        end else if (accept && keep) begin
          buffer_next = BUFFER_PARTIAL;
        end
      end
      BUFFER_PARTIAL: begin
        if (accept && fill_last) begin
          buffer_next = BUFFER_FULL;
        end
      end
      BUFFER_FULL: begin
        if (slot_grant) begin
          buffer_next = BUFFER_SLOT;
        end
      end
      default: begin
        if (slot_release) begin
          buffer_next = BUFFER_EMPTY;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state <= BUFFER_EMPTY;
      ready_register <= 1'b0;
    end else begin
      buffer_state <= buffer_next;
      ready_register <= buffer_next == BUFFER_EMPTY || buffer_next == BUFFER_PARTIAL;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_state == BUFFER_EMPTY && accept) begin
      buffer_entry <= fill_id[1:0];
    end
  end

  // Buffered fill for the pipeline
  assign slot_request = buffer_state == BUFFER_FULL;
  assign slot_entry = buffer_entry;
  assign slot_set = entry_set[buffer_entry];
  assign fill_tag = entry_tag[buffer_entry];
  assign fill_way = entry_way[buffer_entry];
  assign fill_allocate = entry_allocate[buffer_entry];
  assign fill_unique = entry_unique[buffer_entry];
  assign fill_req_tag = entry_id[buffer_entry];

  assign idle = entry_valid == '0 && buffer_state == BUFFER_EMPTY;

endmodule

`default_nettype wire
