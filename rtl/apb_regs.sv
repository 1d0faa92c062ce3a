// APB register block

`default_nettype none

module apb_regs #(
  parameter int SPARE_LINES = 32
) (
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   apb_irq,
  output logic                   cfg_scrub_en,
  output logic [15:0]            cfg_scrub_interval,
  output logic [3:0]             cfg_err_threshold,
  output logic                   fmap_cmd_valid,
  output logic [2:0]             fmap_cmd_op,
  output logic [6:0]             fmap_cmd_set,
  output logic [2:0]             fmap_cmd_way,
  output logic [4:0]             fmap_cmd_entry,
  input  logic                   maint_busy,
  output logic [6:0]             fmap_sel,
  input  logic [16:0]            fmap_lines,
  input  logic [SPARE_LINES-1:0] fmap_spare_bad,
  input  logic [SPARE_LINES-1:0] spare_valid,
  output logic                   loss_clear_valid,
  output logic                   loss_clear_all,
  output logic [6:0]             loss_clear_set,
  input  logic                   init_done,
  input  logic                   bist_busy,
  input  logic                   bist_done,
  input  logic                   bist_fail,
  input  logic [5:0]             spare_used,
  input  logic [6:0]             irq_event,
  input  logic                   log_valid,
  input  logic [3:0]             log_kind,
  input  logic [6:0]             log_set,
  input  logic [2:0]             log_way,
  input  logic [4:0]             log_entry,
  input  logic                   count_ce,
  input  logic                   count_ue
);

  // Register word offsets
  localparam logic [3:0] REG_ID             = 4'h0;
  localparam logic [3:0] REG_CTRL           = 4'h1;
  localparam logic [3:0] REG_STATUS         = 4'h2;
  localparam logic [3:0] REG_SCRUB_INTERVAL = 4'h3;
  localparam logic [3:0] REG_ERR_THRESHOLD  = 4'h4;
  localparam logic [3:0] REG_IRQ_STATUS     = 4'h5;
  localparam logic [3:0] REG_IRQ_ENABLE     = 4'h6;
  localparam logic [3:0] REG_LOG_INFO       = 4'h7;
  localparam logic [3:0] REG_LOG_COUNT      = 4'h8;
  localparam logic [3:0] REG_FMAP_CMD       = 4'h9;
  localparam logic [3:0] REG_FMAP_SEL       = 4'hA;
  localparam logic [3:0] REG_FMAP_LINES     = 4'hB;
  localparam logic [3:0] REG_FMAP_SPARE     = 4'hC;
  localparam logic [3:0] REG_SPARE_VALID    = 4'hD;
  localparam logic [3:0] REG_LOSS_CLEAR     = 4'hE;

  localparam logic [31:0] ID_VALUE = 32'h4C4C_4301;

  // Reset synchronizers
  logic both_rst_n;
  logic apb_rst_n;
  logic apb_link_rst_n;
  logic core_rst_n;
  logic core_link_rst_n;

  assign both_rst_n = presetn & rst_n;

  reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  reset_sync u_apb_link_reset_sync (
    .clk        (pclk),
    .rst_n      (both_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (apb_link_rst_n)
  );

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_core_link_reset_sync (
    .clk        (clk),
    .rst_n      (both_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_link_rst_n)
  );

  // APB side of the handshake
  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_REQUEST,
    LINK_RELEASE
  } link_state_t;

  link_state_t link_state;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        link_ready;
  logic [3:0]  request_index;
  logic        request_write;
  logic [31:0] request_wdata;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        response_error_held;
  logic        address_mapped;
  logic        access_start;
  logic        access_forward;
  logic        access_refuse;
  logic        link_done;

  assign address_mapped = apb_paddr[11:6] == '0 && apb_paddr[5:2] <= REG_LOSS_CLEAR;
  assign access_start = apb_psel && !apb_pready && link_state == LINK_IDLE;

  // Forward only from a setup phase. An access phase met with an idle link
  // lost its request to a reset, so it is refused like an access in reset.
  assign access_forward = access_start && !apb_penable && link_ready && address_mapped;
  assign access_refuse = access_start && !access_forward;
  assign link_done = link_state == LINK_RELEASE && !acknowledge_seen;

  sync_2ff u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_link_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Register the link reset and the acknowledge inside the link reset
  // domain, so that the APB outputs, which only presetn clears, see an rst_n
  // alone on a pclk edge, never as it clears the synchronizer
  always_ff @(posedge pclk) begin
    if (!apb_link_rst_n) begin
      link_ready <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      link_ready <= 1'b1;
      acknowledge_seen <= acknowledge_sync;
    end
  end

  // Hold the request until the core answers, then wait for the answer to
  // drop, so that the next access starts from an idle link
  always_ff @(posedge pclk) begin
    if (!apb_link_rst_n) begin
      link_state <= LINK_IDLE;
      request <= 1'b0;
    end else begin
      case (link_state)
        LINK_IDLE: begin
          if (access_forward) begin
            request <= 1'b1;
            link_state <= LINK_REQUEST;
          end
        end
        LINK_REQUEST: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            link_state <= LINK_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            link_state <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the access for the core
  always_ff @(posedge pclk) begin
    if (access_forward) begin
      request_index <= apb_paddr[5:2];
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  // End the access, at once while the core is in reset or for an
  // unmapped address
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      response_error_held <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (access_refuse) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (link_done) begin
        apb_pready <= 1'b1;
        apb_pslverr <= response_error_held;
      end
      if (link_state == LINK_REQUEST && acknowledge_seen) begin
        apb_prdata <= response_rdata;
        response_error_held <= response_error;
      end
    end
  end

  // Core side of the handshake
  logic request_sync;
  logic request_seen;
  logic access_strobe;
  logic write_strobe;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (core_link_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Register the request inside the link reset domain, so that a presetn
  // alone moves the strobe and the register enables behind it only on a clk
  // edge, never as it clears the synchronizer
  always_ff @(posedge clk) begin
    if (!core_link_rst_n) begin
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_sync;
      acknowledge <= request_seen;
    end
  end

  assign access_strobe = request_seen && !acknowledge;
  assign write_strobe = access_strobe && request_write;

  // Decode writes
  logic write_ctrl;
  logic write_scrub_interval;
  logic write_err_threshold;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_log_count;
  logic write_fmap_cmd;
  logic write_fmap_sel;
  logic write_loss_clear;
  logic fmap_cmd_rejected;
  logic fmap_cmd_runs;

  assign write_ctrl = write_strobe && request_index == REG_CTRL;
  assign write_scrub_interval = write_strobe && request_index == REG_SCRUB_INTERVAL;
  assign write_err_threshold = write_strobe && request_index == REG_ERR_THRESHOLD;
  assign write_irq_status = write_strobe && request_index == REG_IRQ_STATUS;
  assign write_irq_enable = write_strobe && request_index == REG_IRQ_ENABLE;
  assign write_log_count = write_strobe && request_index == REG_LOG_COUNT;
  assign write_fmap_cmd = write_strobe && request_index == REG_FMAP_CMD;
  assign write_fmap_sel = write_strobe && request_index == REG_FMAP_SEL;
  assign write_loss_clear = write_strobe && request_index == REG_LOSS_CLEAR;

  assign fmap_cmd_rejected = write_fmap_cmd && maint_busy;

  // Ops 0 and 7 are no command and never reach the fault map
  assign fmap_cmd_runs = write_fmap_cmd && !maint_busy && request_wdata[2:0] != 3'd0 && request_wdata[2:0] != 3'd7;

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_scrub_en <= 1'b1;
      cfg_scrub_interval <= 16'h0100;
      cfg_err_threshold <= 4'd3;
      fmap_sel <= '0;
    end else begin
      if (write_ctrl) begin
        cfg_scrub_en <= request_wdata[0];
      end
      if (write_scrub_interval) begin
        cfg_scrub_interval <= request_wdata[15:0] == '0 ? 16'd1 : request_wdata[15:0];
      end
      if (write_err_threshold) begin
        cfg_err_threshold <= request_wdata[3:0];
      end
      if (write_fmap_sel) begin
        fmap_sel <= request_wdata[6:0];
      end
    end
  end

  // Interrupt status and level
  logic [6:0] irq_status;
  logic [6:0] irq_enable;
  logic [6:0] irq_clear;
  logic       irq_level;

  assign irq_clear = write_irq_status ? request_wdata[6:0] : '0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      if (write_irq_enable) begin
        irq_enable <= request_wdata[6:0];
      end
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // Event log and error counts
  logic [18:0] log_info;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      log_info <= '0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      if (log_valid) begin
        log_info <= {log_entry, log_way, log_set, log_kind};
      end

      // Count an event in the clearing cycle after the clear, to lose none
      if (write_log_count) begin
        corrected_count <= 16'(count_ce);
        uncorrectable_count <= 16'(count_ue);
      end else begin
        if (count_ce && corrected_count != '1) begin
          corrected_count <= corrected_count + 16'd1;
        end
        if (count_ue && uncorrectable_count != '1) begin
          uncorrectable_count <= uncorrectable_count + 16'd1;
        end
      end
    end
  end

  // Fault-map and tag-loss commands
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fmap_cmd_valid <= 1'b0;
      fmap_cmd_op <= '0;
      fmap_cmd_set <= '0;
      fmap_cmd_way <= '0;
      fmap_cmd_entry <= '0;
      loss_clear_valid <= 1'b0;
      loss_clear_all <= 1'b0;
      loss_clear_set <= '0;
    end else begin
      fmap_cmd_valid <= fmap_cmd_runs;
      if (fmap_cmd_runs) begin
        fmap_cmd_op <= request_wdata[2:0];
        fmap_cmd_set <= request_wdata[9:3];
        fmap_cmd_way <= request_wdata[12:10];
        fmap_cmd_entry <= request_wdata[17:13];
      end
      loss_clear_valid <= write_loss_clear;
      if (write_loss_clear) begin
        loss_clear_all <= request_wdata[31];
        loss_clear_set <= request_wdata[6:0];
      end
    end
  end

  // Read multiplexer
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (request_index)
      REG_ID:             read_value = ID_VALUE;
      REG_CTRL:           read_value[0] = cfg_scrub_en;
      REG_STATUS:         read_value = {18'd0, spare_used, 3'd0, bist_fail, bist_done, bist_busy, maint_busy, init_done};
      REG_SCRUB_INTERVAL: read_value[15:0] = cfg_scrub_interval;
      REG_ERR_THRESHOLD:  read_value[3:0] = cfg_err_threshold;
      REG_IRQ_STATUS:     read_value[6:0] = irq_status;
      REG_IRQ_ENABLE:     read_value[6:0] = irq_enable;
      REG_LOG_INFO:       read_value[18:0] = log_info;
      REG_LOG_COUNT:      read_value = {uncorrectable_count, corrected_count};
      REG_FMAP_SEL:       read_value[6:0] = fmap_sel;
      REG_FMAP_LINES:     read_value[16:0] = fmap_lines;
      REG_FMAP_SPARE:     read_value[SPARE_LINES-1:0] = fmap_spare_bad;
      REG_SPARE_VALID:    read_value[SPARE_LINES-1:0] = spare_valid;
      default:            read_value = '0;
    endcase
  end

  // Answer the access; the data stays put until the APB side has taken it
  always_ff @(posedge clk) begin
    if (!core_link_rst_n) begin
      response_rdata <= '0;
      response_error <= 1'b0;
    end else if (access_strobe) begin
      response_rdata <= request_write ? '0 : read_value;
      response_error <= fmap_cmd_rejected;
    end
  end

  // Interrupt output
  logic irq_sync;

  sync_2ff u_irq_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (irq_level),
    .q     (irq_sync)
  );

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= irq_sync;
    end
  end

endmodule

`default_nettype wire
