// JTAG TAP controller

`default_nettype none

module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        bist_start,
  input  logic        bist_done,
  input  logic        bist_busy,
  input  logic        bist_fail,
  input  logic [15:0] bist_cycles,
  input  logic [10:0] bist_lines_retired,
  input  logic [7:0]  bist_ways_disabled,
  input  logic [5:0]  bist_spares_bad,
  input  logic [6:0]  bist_single_words
);

  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_MBIST_START  = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_MBIST_FAULTS = 4'hA;

  localparam logic [31:0] IDCODE_VALUE = 32'h04C4_3001;

  // TAP states in the customary 1149.1 encoding
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  logic [3:0] state;
  logic [3:0] next_state;

  // Step the TAP state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Status seen from the TAP clock
  logic done_sync;
  logic busy_sync;
  logic [31:0] status_word;
  logic [31:0] faults_word;

  sync_2ff u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  sync_2ff u_busy_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_busy),
    .q     (busy_sync)
  );

  // Read the results only once done is seen, because they change while the
  // BIST runs and hold still after it
  assign status_word = done_sync ? {bist_cycles, 13'd0, bist_fail, busy_sync, 1'b1} : {30'd0, busy_sync, 1'b0};
  assign faults_word = done_sync ? {bist_single_words, bist_spares_bad, bist_ways_disabled, bist_lines_retired} : '0;

  // Data registers, shifted through one register from bit 31 or bit 0
  logic [31:0] dr_shift;
  logic        dr_long;

  assign dr_long = instruction == IR_IDCODE || instruction == IR_MBIST_STATUS || instruction == IR_MBIST_FAULTS;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_STATUS: dr_shift <= status_word;
        IR_MBIST_FAULTS: dr_shift <= faults_word;
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      if (dr_long) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // Drive TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // BIST start handshake, TAP end. Both ends clear on trst_n or rst_n so
  // that no start is left pending across a reset of either side.
  logic link_rst_n;
  logic tck_link_rst_n;
  logic core_link_rst_n;
  logic start_request;
  logic start_acknowledge;
  logic acknowledge_sync;
  logic start_command;

  assign link_rst_n = trst_n & rst_n;
  assign start_command = state == UPDATE_DR && instruction == IR_MBIST_START && dr_shift[0];

  reset_sync u_tck_link_reset_sync (
    .clk        (tck),
    .rst_n      (link_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (tck_link_rst_n)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (tck),
    .rst_n (tck_link_rst_n),
    .d     (start_acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge tck or negedge tck_link_rst_n) begin
    if (!tck_link_rst_n) begin
      start_request <= 1'b0;
    end else if (start_command && !acknowledge_sync) begin
      start_request <= 1'b1;
    end else if (acknowledge_sync) begin
      start_request <= 1'b0;
    end
  end

  // BIST start handshake, core end
  logic request_sync;

  reset_sync u_core_link_reset_sync (
    .clk        (clk),
    .rst_n      (link_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_link_rst_n)
  );

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (core_link_rst_n),
    .d     (start_request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!core_link_rst_n) begin
      start_acknowledge <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      start_acknowledge <= request_sync;
      bist_start <= request_sync && !start_acknowledge;
    end
  end

endmodule

`default_nettype wire
