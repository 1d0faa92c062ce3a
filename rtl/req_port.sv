// Mesh request port

`default_nettype none

module req_port
  import llc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic [7:0]           bank_id,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [1:0]           req_op,
  input  logic [7:0]           req_id,
  input  logic [43:0]          req_addr,
  input  logic [255:0]         req_data,

  input  logic                 accept_enable,

  output logic                 head_valid,
  output logic [1:0]           head_op,
  output logic [7:0]           head_id,
  output logic [LINE_BITS-1:0] head_line,
  output logic                 head_misroute,
  output logic [REQ_INDEX_BITS-1:0] head_index,
  output logic [REQ_QUEUE_BEATS:0]  head_pick,
  output logic [6:0]           candidate_set [REQ_QUEUE_BEATS+1],

  input  logic                 issue,
  input  logic                 retire,
  input  logic                 replay,

  input  logic [REQ_INDEX_BITS-1:0] beat_index,
  output logic [255:0]         beat_data
);

  localparam int DEPTH = REQ_QUEUE_BEATS;

  typedef logic [REQ_INDEX_BITS-1:0] index_t;
  typedef logic [REQ_INDEX_BITS:0]   count_t;

  // Capture register, loaded from the pins in every cycle
  logic                 capture_valid;
  logic [1:0]           capture_op;
  logic [7:0]           capture_id;
  logic [43:6]          capture_addr;
  logic [255:0]         capture_data;

  always_ff @(posedge clk) begin
    capture_op <= req_op;
    capture_id <= req_id;
    capture_addr <= req_addr[43:6];
    capture_data <= req_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= req_valid && req_ready;
    end
  end

  // Entry storage
  logic [1:0]           entry_op       [DEPTH];
  logic [7:0]           entry_id       [DEPTH];
  logic [LINE_BITS-1:0] entry_line     [DEPTH];
  logic                 entry_misroute [DEPTH];
  logic [255:0]         entry_data     [DEPTH];

  index_t write_pointer;
  index_t issue_pointer;
  index_t retire_pointer;
  count_t count;
  count_t unissued;

  logic capture_misroute;
  logic ready_register;

  assign capture_misroute = capture_addr[20:13] != bank_id;

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      entry_op[write_pointer] <= capture_op;
      entry_id[write_pointer] <= capture_id;
      entry_line[write_pointer] <= capture_addr;
      entry_misroute[write_pointer] <= capture_misroute;
      entry_data[write_pointer] <= capture_data;
    end
  end

  // Head of the queue, taken from the capture register when it is the
  // only request not yet issued
  logic       head_from_capture;
  logic       beat1_present;

  assign head_from_capture = unissued == '0;

  always_comb begin
    if (head_from_capture) begin
      head_op = capture_op;
      head_id = capture_id;
      head_line = capture_addr;
      head_misroute = capture_misroute;
    end else begin
      head_op = entry_op[issue_pointer];
      head_id = entry_id[issue_pointer];
      head_line = entry_line[issue_pointer];
      head_misroute = entry_misroute[issue_pointer];
    end
  end

  // A write-line needs both beats before it starts
  assign beat1_present = unissued >= count_t'(2) || (unissued == count_t'(1) && capture_valid);

  always_comb begin
    if (head_from_capture) begin
      head_valid = capture_valid && capture_op != OP_WRITE_LINE;
    end else if (head_op == OP_WRITE_LINE) begin
      head_valid = beat1_present;
    end else begin
      head_valid = 1'b1;
    end
  end

  assign head_index = issue_pointer;

  // Sets of every possible head (the entries, then the capture register) and
  // the one-hot choice among them, so that the pipeline can check each set
  // before the head is known
  for (genvar index = 0; index < DEPTH; index++) begin : g_candidate
    assign candidate_set[index] = entry_line[index][6:0];
    assign head_pick[index] = !head_from_capture && issue_pointer == index_t'(index);
  end

  assign candidate_set[DEPTH] = capture_addr[12:6];
  assign head_pick[DEPTH] = head_from_capture;

  // Pointer update
  index_t issue_size;
  index_t retire_size;
  count_t count_next;

  assign issue_size = head_op == OP_WRITE_LINE ? index_t'(2) : index_t'(1);
  assign retire_size = entry_op[retire_pointer] == OP_WRITE_LINE ? index_t'(2) : index_t'(1);
  assign count_next = count + count_t'(capture_valid) - (retire ? count_t'(retire_size) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      retire_pointer <= '0;
      count <= '0;
      unissued <= '0;
      ready_register <= 1'b0;
    end else begin
      if (capture_valid) begin
        write_pointer <= write_pointer + index_t'(1);
      end

      if (retire) begin
        retire_pointer <= retire_pointer + retire_size;
      end

      // Rewind to the oldest request still held, so that a replay goes
      // ahead of every younger request
      if (replay) begin
        issue_pointer <= retire_pointer;
        unissued <= count + count_t'(capture_valid);
      end else begin
        if (issue) begin
          issue_pointer <= issue_pointer + issue_size;
        end
        unissued <= unissued + count_t'(capture_valid) - (issue ? count_t'(issue_size) : '0);
      end

      count <= count_next;

      // Leave room for the beat in the capture register and one more
      ready_register <= accept_enable
                        && (count_next + count_t'(req_valid && req_ready)) < count_t'(DEPTH);
    end
  end

  // Gate req_ready with the port reset so that it falls as soon as the
  // reset asserts. The register clears only at the next edge, and a request
  // taken there would be lost. The port reset is the core reset from a
  // synchronizer of its own, which drives only the port gates.
  assign req_ready = ready_register && port_rst_n;

  // Write beats by entry
  assign beat_data = entry_data[beat_index];

endmodule

`default_nettype wire
