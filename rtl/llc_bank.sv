// LLC bank top level

`default_nettype none

module llc_bank
  import llc_pkg::*;
#(
  parameter int SPARE_LINES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic [7:0]   bank_id,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_op,
  input  logic [7:0]   req_id,
  input  logic [43:0]  req_addr,
  input  logic [255:0] req_data,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [7:0]   rsp_id,
  output logic         rsp_err,
  output logic         rsp_last,
  output logic [255:0] rsp_data,

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [2:0]   fill_req_id,
  output logic [37:0]  fill_req_addr,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [2:0]   fill_id,
  input  logic         fill_last,
  input  logic [255:0] fill_data,
  input  logic         fill_err,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [37:0]  wb_addr,
  output logic [255:0] wb_data,
  output logic         wb_last,
  output logic         wb_err,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Clock roots
  logic core_clk;
  logic apb_clk;

  scan_clock_ctrl u_core_clock (
    .func_clk  (clk),
    .tck       (tck),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .root_clk  (core_clk)
  );

  scan_clock_ctrl u_apb_clock (
    .func_clk  (pclk),
    .tck       (tck),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .root_clk  (apb_clk)
  );

  // Core reset, and the power-up reset (rst_n and presetn both low) that
  // alone clears the state which must survive a core reset
  logic core_rst_n;
  logic power_rst_n;
  logic power_up_n;

  assign power_up_n = rst_n || presetn;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // Reset of the clk ports' readies and valids
  // A second synchronizer of rst_n, which drives only the reset gates of
  // req_ready, rsp_valid, fill_ready, fill_req_valid and wb_valid, so that
  // the path to those ports does not pass through the core reset's buffer
  // tree. It asserts with the core reset at once. Its release may come one
  // edge before or after the core reset's, when rst_n rises close to an
  // edge: before, the registers behind the gates are still held clear; after,
  // the gates hold every ready and valid low one cycle longer, and the units
  // count only the gated transfers, so neither order moves a transfer.
  logic port_rst_n;

  reset_sync u_port_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_rst_n)
  );

  reset_sync u_power_reset (
    .clk        (core_clk),
    .rst_n      (power_up_n),
    .test_mode  (test_mode),
    .rst_sync_n (power_rst_n)
  );

  // Register the bank strap
  // The strap is static, so one register in front of every use takes it off
  // the address compares' timing, which would otherwise start at the pin.
  logic [7:0] bank_id_q;

  always_ff @(posedge core_clk) begin
    bank_id_q <= bank_id;
  end

  // Configuration and events
  logic        cfg_scrub_en;
  logic [15:0] cfg_scrub_interval;
  logic [3:0]  cfg_err_threshold;
  logic        fmap_cmd_valid;
  logic [2:0]  fmap_cmd_op;
  logic [6:0]  fmap_cmd_set;
  logic [2:0]  fmap_cmd_way;
  logic [4:0]  fmap_cmd_entry;
  logic        maint_busy;
  logic        spare_bad_request;
  logic [4:0]  spare_bad_entry;
  logic        spare_bad_grant;
  logic        command_busy;
  logic [6:0]  fmap_sel;
  logic [16:0] fmap_lines;
  logic        loss_clear_valid;
  logic        loss_clear_all;
  logic [6:0]  loss_clear_set;
  logic [6:0]  pipe_irq_event;
  logic [6:0]  irq_event;
  logic        log_valid;
  logic [3:0]  log_kind;
  logic [6:0]  log_set;
  logic [2:0]  log_way;
  logic [4:0]  log_entry;
  logic        count_ce;
  logic        count_ue;
  logic        init_done;

  logic [SPARE_LINES-1:0] spare_bad;
  logic [SPARE_LINES-1:0] spare_unusable;
  logic [SPARE_LINES-1:0] spare_valid;
  logic [5:0]             spare_used;

  // Memory BIST
  logic         bist_start;
  logic         core_idle;
  logic         bist_hold;
  logic         bist_active;
  logic         bist_clear;
  logic         bist_op_valid;
  logic         bist_we;
  logic [10:0]  bist_addr;
  logic         bist_pattern;
  logic         bist_check;
  logic         bist_hold_mask;
  logic         bist_merge;
  logic [7:0]   data_result_valid;
  logic [7:0]   data_fail_any;
  logic [7:0]   data_fail_multi;
  logic [3:0]   tag_result_valid;
  logic [255:0] tag_fail_mask;
  logic [1:0]   spare_result_valid;
  logic [1:0]   spare_fail_any;
  logic         load_retire_valid;
  logic [9:0]   load_retire_line;
  logic [7:0]   load_tag_retire;
  logic [6:0]   load_tag_set;
  logic [7:0]   load_disable_way;
  logic         load_spare_bad_valid;
  logic [4:0]   load_spare_bad_entry;
  logic [1023:0] retired_lines;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;
  logic [15:0]  bist_cycles;
  logic [10:0]  bist_lines_retired;
  logic [7:0]   bist_ways_disabled;
  logic [5:0]   bist_spares_bad;
  logic [6:0]   bist_single_words;
  logic         bist_done_q;

  // Show the patrol's spare-bad request as busy from the cycle it is
  // raised, so that an FMAP_CMD write decided in that cycle is refused
  // rather than lost behind it
  assign command_busy = maint_busy || spare_bad_request;

  apb_regs #(
    .SPARE_LINES (SPARE_LINES)
  ) u_apb_regs (
    .pclk               (apb_clk),
    .presetn            (presetn),
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .cfg_scrub_en       (cfg_scrub_en),
    .cfg_scrub_interval (cfg_scrub_interval),
    .cfg_err_threshold  (cfg_err_threshold),
    .fmap_cmd_valid     (fmap_cmd_valid),
    .fmap_cmd_op        (fmap_cmd_op),
    .fmap_cmd_set       (fmap_cmd_set),
    .fmap_cmd_way       (fmap_cmd_way),
    .fmap_cmd_entry     (fmap_cmd_entry),
    .maint_busy         (command_busy),
    .fmap_sel           (fmap_sel),
    .fmap_lines         (fmap_lines),
    .fmap_spare_bad     (spare_bad),
    .spare_valid        (spare_valid),
    .loss_clear_valid   (loss_clear_valid),
    .loss_clear_all     (loss_clear_all),
    .loss_clear_set     (loss_clear_set),
    .init_done          (init_done),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .spare_used         (spare_used),
    .irq_event          (irq_event),
    .log_valid          (log_valid),
    .log_kind           (log_kind),
    .log_set            (log_set),
    .log_way            (log_way),
    .log_entry          (log_entry),
    .count_ce           (count_ce),
    .count_ue           (count_ue)
  );

  jtag_tap u_jtag_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .bist_start         (bist_start),
    .bist_done          (bist_done),
    .bist_busy          (bist_busy),
    .bist_fail          (bist_fail),
    .bist_cycles        (bist_cycles),
    .bist_lines_retired (bist_lines_retired),
    .bist_ways_disabled (bist_ways_disabled),
    .bist_spares_bad    (bist_spares_bad),
    .bist_single_words  (bist_single_words)
  );

  mbist #(
    .SPARE_LINES (SPARE_LINES)
  ) u_mbist (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .bist_start           (bist_start),
    .core_idle            (core_idle),
    .bist_hold            (bist_hold),
    .bist_active          (bist_active),
    .bist_clear           (bist_clear),
    .bist_op_valid        (bist_op_valid),
    .bist_we              (bist_we),
    .bist_addr            (bist_addr),
    .bist_pattern         (bist_pattern),
    .bist_check           (bist_check),
    .bist_hold_mask       (bist_hold_mask),
    .bist_merge           (bist_merge),
    .data_result_valid    (data_result_valid),
    .data_fail_any        (data_fail_any),
    .data_fail_multi      (data_fail_multi),
    .tag_result_valid     (tag_result_valid),
    .tag_fail_mask        (tag_fail_mask),
    .spare_result_valid   (spare_result_valid),
    .spare_fail_any       (spare_fail_any),
    .load_retire_valid    (load_retire_valid),
    .load_retire_line     (load_retire_line),
    .load_tag_retire      (load_tag_retire),
    .load_tag_set         (load_tag_set),
    .load_disable_way     (load_disable_way),
    .load_spare_bad_valid (load_spare_bad_valid),
    .load_spare_bad_entry (load_spare_bad_entry),
    .retired_lines        (retired_lines),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .bist_cycles          (bist_cycles),
    .bist_lines_retired   (bist_lines_retired),
    .bist_ways_disabled   (bist_ways_disabled),
    .bist_spares_bad      (bist_spares_bad),
    .bist_single_words    (bist_single_words)
  );

  // Raise BIST_DONE once at the end of each run
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_done_q <= 1'b0;
    end else begin
      bist_done_q <= bist_done;
    end
  end

  always_comb begin
    irq_event = pipe_irq_event;
    irq_event[IRQ_BIST_DONE] = bist_done && !bist_done_q;
  end

  // Request and response ports
  logic                      head_valid;
  logic [1:0]                head_op;
  logic [7:0]                head_id;
  logic [LINE_BITS-1:0]      head_line;
  logic                      head_misroute;
  logic [REQ_INDEX_BITS-1:0] head_index;
  logic [REQ_QUEUE_BEATS:0]  head_pick;
  logic [6:0]                candidate_set [REQ_QUEUE_BEATS+1];
  logic                      issue;
  logic                      retire;
  logic                      replay;
  logic [REQ_INDEX_BITS-1:0] beat_index;
  logic [255:0]              request_beat;

  req_port u_req_port (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (port_rst_n),
    .bank_id       (bank_id_q),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_op        (req_op),
    .req_id        (req_id),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .accept_enable (init_done && !bist_hold),
    .head_valid    (head_valid),
    .head_op       (head_op),
    .head_id       (head_id),
    .head_line     (head_line),
    .head_misroute (head_misroute),
    .head_index    (head_index),
    .head_pick     (head_pick),
    .candidate_set (candidate_set),
    .issue         (issue),
    .retire        (retire),
    .replay        (replay),
    .beat_index    (beat_index),
    .beat_data     (request_beat)
  );

  logic [3:0]   credits;
  logic [1:0]   credit_take;
  logic [1:0]   credit_give;
  logic         push_valid;
  logic [7:0]   push_id;
  logic         push_err;
  logic         push_last;
  logic [255:0] push_data;

  rsp_port u_rsp_port (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (port_rst_n),
    .power_rst_n (power_rst_n),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_id      (rsp_id),
    .rsp_err     (rsp_err),
    .rsp_last    (rsp_last),
    .rsp_data    (rsp_data),
    .credits     (credits),
    .credit_take (credit_take),
    .credit_give (credit_give),
    .push_valid  (push_valid),
    .push_id     (push_id),
    .push_err    (push_err),
    .push_last   (push_last),
    .push_data   (push_data)
  );

  // Tag arrays
  logic             tag_read_enable;
  logic [6:0]       tag_read_set;
  tag_entry_t [7:0] tag_entry;
  logic [7:0]       tag_corrected;
  logic [7:0]       tag_uncorrectable;
  logic [7:0][5:0]  tag_check;
  logic             tag_write_enable;
  logic [1:0]       tag_write_macro;
  logic [6:0]       tag_write_set;
  tag_entry_t [1:0] tag_write_entry;
  logic [1:0]       tag_write_raw;
  logic [1:0][5:0]  tag_write_check;
  logic             tag_write_busy;

  tag_lookup u_tag_lookup (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .init_done           (init_done),
    .read_enable         (tag_read_enable),
    .read_set            (tag_read_set),
    .entry               (tag_entry),
    .entry_corrected     (tag_corrected),
    .entry_uncorrectable (tag_uncorrectable),
    .entry_check         (tag_check),
    .write_enable        (tag_write_enable),
    .write_macro         (tag_write_macro),
    .write_set           (tag_write_set),
    .write_entry         (tag_write_entry),
    .write_raw           (tag_write_raw),
    .write_check         (tag_write_check),
    .write_busy          (tag_write_busy),
    .bist_active         (bist_active),
    .bist_op_valid       (bist_op_valid),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_pattern        (bist_pattern),
    .bist_check          (bist_check),
    .bist_hold_mask      (bist_hold_mask),
    .bist_merge          (bist_merge),
    .result_valid        (tag_result_valid),
    .fail_mask           (tag_fail_mask)
  );

  // Spare CAM
  logic                cam_search_enable;
  logic [6:0]          cam_search_set;
  logic [TAG_BITS-1:0] cam_search_tag;
  logic                cam_hit;
  logic [4:0]          cam_entry;
  logic [1:0]          cam_state;
  logic                probe_valid;
  logic [6:0]          probe_set;
  logic [TAG_BITS-1:0] probe_tag;
  logic [1:0]          probe_state;
  logic                cam_write_enable;
  logic [4:0]          cam_write_entry;
  logic [6:0]          cam_write_set;
  logic [TAG_BITS-1:0] cam_write_tag;
  logic [1:0]          cam_write_state;
  logic                cam_state_enable;
  logic [4:0]          cam_state_entry;
  logic [1:0]          cam_state_value;
  logic                cam_invalidate_enable;
  logic [4:0]          cam_invalidate_entry;
  logic                spare_free_valid;
  logic [4:0]          spare_free_entry;
  logic [4:0]          patrol_entry;
  logic                cam_patrol_valid;
  logic [6:0]          cam_patrol_set;
  logic [4:0]          cam_check_entry;
  logic                cam_check_valid;

  logic                evict_request;
  logic                evict_spare;
  logic [6:0]          evict_set;
  logic [2:0]          evict_way;
  logic [4:0]          evict_entry;
  logic                evict_retire;

  spare_cam #(
    .SPARE_LINES (SPARE_LINES)
  ) u_spare_cam (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .clear             (bist_clear),
    .search_enable     (cam_search_enable),
    .search_set        (cam_search_set),
    .search_tag        (cam_search_tag),
    .lookup_hit        (cam_hit),
    .lookup_entry      (cam_entry),
    .lookup_state      (cam_state),
    .probe_entry       (evict_entry),
    .probe_valid       (probe_valid),
    .probe_set         (probe_set),
    .probe_tag         (probe_tag),
    .probe_state       (probe_state),
    .patrol_entry      (patrol_entry),
    .patrol_valid      (cam_patrol_valid),
    .patrol_set        (cam_patrol_set),
    .check_entry       (cam_check_entry),
    .check_valid       (cam_check_valid),
    .write_enable      (cam_write_enable),
    .write_entry       (cam_write_entry),
    .write_set         (cam_write_set),
    .write_tag         (cam_write_tag),
    .write_state       (cam_write_state),
    .state_enable      (cam_state_enable),
    .state_entry       (cam_state_entry),
    .state_value       (cam_state_value),
    .invalidate_enable (cam_invalidate_enable),
    .invalidate_entry  (cam_invalidate_entry),
    .unusable          (spare_unusable),
    .free_valid        (spare_free_valid),
    .free_entry        (spare_free_entry),
    .valid             (spare_valid),
    .used              (spare_used)
  );

  // Fault map
  logic [6:0] map_read_set;
  logic [7:0] read_allocatable;
  logic [7:0] set_live;
  logic [7:0] set_allocatable;
  logic       set_tag_loss;
  logic       map_retire_enable;
  logic [6:0] map_retire_set;
  logic [7:0] map_retire_ways;
  logic       map_tag_loss_enable;
  logic [6:0] map_tag_loss_set;
  logic       hold_valid;
  logic [6:0] hold_set;
  logic       evict_grant;
  logic       evict_result_valid;
  logic       evict_result_ok;
  logic       migrate_active;
  logic       migrate_to_spare;
  logic [4:0] migrate_entry;
  logic       scrubber_idle;

  fault_map #(
    .SPARE_LINES (SPARE_LINES)
  ) u_fault_map (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .clear                (bist_clear),
    .read_set             (map_read_set),
    .read_allocatable     (read_allocatable),
    .set_live             (set_live),
    .set_allocatable      (set_allocatable),
    .set_tag_loss         (set_tag_loss),
    .retire_enable        (map_retire_enable),
    .retire_set           (map_retire_set),
    .retire_ways          (map_retire_ways),
    .tag_loss_enable      (map_tag_loss_enable),
    .tag_loss_set         (map_tag_loss_set),
    .loss_clear_valid     (loss_clear_valid),
    .loss_clear_all       (loss_clear_all),
    .loss_clear_set       (loss_clear_set),
    .cmd_valid            (fmap_cmd_valid),
    .cmd_op               (fmap_cmd_op),
    .cmd_set              (fmap_cmd_set),
    .cmd_way              (fmap_cmd_way),
    .cmd_entry            (fmap_cmd_entry),
    .maint_busy           (maint_busy),
    .spare_bad_request    (spare_bad_request),
    .spare_bad_entry      (spare_bad_entry),
    .spare_bad_grant      (spare_bad_grant),
    .hold_valid           (hold_valid),
    .hold_set             (hold_set),
    .evict_request        (evict_request),
    .evict_spare          (evict_spare),
    .evict_set            (evict_set),
    .evict_way            (evict_way),
    .evict_entry          (evict_entry),
    .evict_retire         (evict_retire),
    .evict_grant          (evict_grant),
    .evict_result_valid   (evict_result_valid),
    .evict_result_ok      (evict_result_ok),
    .entry_valid          (probe_valid),
    .entry_set            (probe_set),
    .entry_migrating      (migrate_to_spare && migrate_entry == evict_entry && !scrubber_idle),
    .spare_bad            (spare_bad),
    .spare_unusable       (spare_unusable),
    .load_retire_valid    (load_retire_valid),
    .load_retire_line     (load_retire_line),
    .load_tag_retire      (load_tag_retire),
    .load_tag_set         (load_tag_set),
    .load_disable_way     (load_disable_way),
    .load_spare_bad_valid (load_spare_bad_valid),
    .load_spare_bad_entry (load_spare_bad_entry),
    .query_set            (fmap_sel),
    .query_lines          (fmap_lines),
    .retired_lines        (retired_lines)
  );

  // Replacement
  logic [6:0] lru_read_set;
  logic [7:0] lru_allocatable;
  logic [7:0] lru_empty;
  logic [7:0] lru_damaged;
  logic       victim_valid;
  logic [2:0] victim_way;
  logic       lru_update_enable;
  logic [6:0] lru_update_set;
  logic [2:0] lru_update_way;

  replacement u_replacement (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .clear         (bist_clear),
    .read_set         (lru_read_set),
    .read_allocatable (read_allocatable),
    .allocatable      (lru_allocatable),
    .empty         (lru_empty),
    .damaged       (lru_damaged),
    .victim_valid  (victim_valid),
    .victim_way    (victim_way),
    .update_enable (lru_update_enable),
    .update_set    (lru_update_set),
    .update_way    (lru_update_way)
  );

  // Data slices
  logic [7:0]   data_ce;
  logic         data_we;
  logic [10:0]  data_addr;
  logic         data_deliver;
  logic         data_echo;
  logic         stage_load;
  logic         spare_stage_load;
  logic [255:0] stage_data;
  logic         stage_poison;
  logic [255:0] channel_data;
  logic [7:0]   channel_corrected;
  logic [7:0]   channel_uncorrectable;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    data_slice #(
      .SLICE (slice)
    ) u_data_slice (
      .clk                   (core_clk),
      .rst_n                 (core_rst_n),
      .port_ce               (data_ce[2*slice +: 2]),
      .port_we               (data_we),
      .port_addr             (data_addr),
      .port_deliver          (data_deliver),
      .port_echo             (data_echo),
      .stage_load            (stage_load),
      .stage_data            (stage_data[64*slice +: 64]),
      .stage_poison          (stage_poison),
      .channel_valid         (),
      .channel_data          (channel_data[64*slice +: 64]),
      .channel_corrected     (channel_corrected[2*slice +: 2]),
      .channel_uncorrectable (channel_uncorrectable[2*slice +: 2]),
      .bist_active           (bist_active),
      .bist_op_valid         (bist_op_valid),
      .bist_we               (bist_we),
      .bist_addr             (bist_addr),
      .bist_pattern          (bist_pattern),
      .bist_check            (bist_check),
      .bist_hold_mask        (bist_hold_mask),
      .bist_merge            (bist_merge),
      .result_valid          (data_result_valid[2*slice +: 2]),
      .fail_any              (data_fail_any[2*slice +: 2]),
      .fail_multi            (data_fail_multi[2*slice +: 2])
    );
  end

  // Spare store
  logic         spare_ce;
  logic         spare_we;
  logic [5:0]   spare_row;
  logic         spare_deliver;
  logic [255:0] spare_data;
  logic [1:0]   spare_corrected;
  logic [1:0]   spare_uncorrectable;

  spare_store u_spare_store (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .port_ce            (spare_ce),
    .port_we            (spare_we),
    .port_row           (spare_row),
    .port_deliver       (spare_deliver),
    .stage_load         (spare_stage_load),
    .stage_data         (stage_data),
    .read_valid         (),
    .read_data          (spare_data),
    .read_corrected     (spare_corrected),
    .read_uncorrectable (spare_uncorrectable),
    .bist_active        (bist_active),
    .bist_op_valid      (bist_op_valid),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_check         (bist_check),
    .bist_hold_mask     (bist_hold_mask),
    .bist_merge         (bist_merge),
    .result_valid       (spare_result_valid),
    .fail_any           (spare_fail_any)
  );

  // Misses and fills
  logic                    miss_alloc_enable;
  logic [6:0]              miss_alloc_set;
  logic [TAG_BITS-1:0]     miss_alloc_tag;
  logic [2:0]              miss_alloc_way;
  logic                    miss_alloc_allocate;
  logic                    miss_alloc_unique;
  logic [7:0]              miss_alloc_id;
  logic                    miss_alloc_ready;
  logic [MISS_ENTRIES-1:0] miss_valid;
  logic [6:0]              miss_set [MISS_ENTRIES];
  logic [2:0]              miss_way [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] miss_allocate;
  logic                    fill_request;
  logic [1:0]              fill_entry;
  logic [6:0]              fill_set;
  logic                    fill_grant;
  logic                    fill_release;
  logic [TAG_BITS-1:0]     fill_tag;
  logic [2:0]              fill_way;
  logic                    fill_allocate;
  logic                    fill_unique;
  logic [7:0]              fill_req_tag;
  logic [255:0]            fill_beat [2];
  logic [1:0]              fill_beat_error;
  logic                    miss_free_enable;
  logic [1:0]              miss_free_entry;
  logic                    writeback_pending;
  logic [LINE_BITS-1:0]    writeback_line;
  logic                    miss_idle;
  logic                    writeback_tail_owed;

  miss_unit u_miss_unit (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (port_rst_n),
    .power_rst_n       (power_rst_n),
    .bank_id           (bank_id_q),
    .fill_req_valid    (fill_req_valid),
    .fill_req_ready    (fill_req_ready),
    .fill_req_id       (fill_req_id),
    .fill_req_addr     (fill_req_addr),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_id           (fill_id),
    .fill_last         (fill_last),
    .fill_data         (fill_data),
    .fill_err          (fill_err),
    .alloc_enable      (miss_alloc_enable),
    .alloc_set         (miss_alloc_set),
    .alloc_tag         (miss_alloc_tag),
    .alloc_way         (miss_alloc_way),
    .alloc_allocate    (miss_alloc_allocate),
    .alloc_unique      (miss_alloc_unique),
    .alloc_id          (miss_alloc_id),
    .alloc_ready       (miss_alloc_ready),
    .entry_valid       (miss_valid),
    .entry_set         (miss_set),
    .entry_way         (miss_way),
    .entry_allocate    (miss_allocate),
    .slot_request      (fill_request),
    .slot_entry        (fill_entry),
    .slot_set          (fill_set),
    .slot_grant        (fill_grant),
    .slot_release      (fill_release),
    .fill_tag          (fill_tag),
    .fill_way          (fill_way),
    .fill_allocate     (fill_allocate),
    .fill_unique       (fill_unique),
    .fill_req_tag      (fill_req_tag),
    .fill_beat         (fill_beat),
    .fill_beat_error   (fill_beat_error),
    .free_enable       (miss_free_enable),
    .free_entry        (miss_free_entry),
    .writeback_pending (writeback_pending),
    .writeback_line    (writeback_line),
    .tail_owed         (writeback_tail_owed),
    .idle              (miss_idle)
  );

  // Line buffer and writeback channel
  logic                 claim_enable;
  logic                 claim_writeback;
  logic [LINE_BITS-1:0] claim_line;
  logic                 claim_ack;
  logic [7:0]           claim_ack_id;
  logic [6:0]           claim_ack_set;
  logic                 buffer_busy;
  logic                 capture_enable;
  logic                 capture_beat;
  logic [255:0]         capture_data;
  logic                 capture_error;
  logic                 hold_ready;
  logic                 hold_error;
  logic [255:0]         hold_beat [2];
  logic                 buffer_release;
  logic                 ack_request;
  logic                 ack_hold;
  logic [7:0]           ack_id;
  logic [6:0]           ack_set;
  logic                 ack_grant;
  logic                 ack_done;

  wb_unit u_wb_unit (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (port_rst_n),
    .power_rst_n       (power_rst_n),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_addr           (wb_addr),
    .wb_data           (wb_data),
    .wb_last           (wb_last),
    .wb_err            (wb_err),
    .claim_enable      (claim_enable),
    .claim_writeback   (claim_writeback),
    .claim_line        (claim_line),
    .claim_ack         (claim_ack),
    .claim_ack_id      (claim_ack_id),
    .claim_ack_set     (claim_ack_set),
    .busy              (buffer_busy),
    .capture_enable    (capture_enable),
    .capture_beat      (capture_beat),
    .capture_data      (capture_data),
    .capture_error     (capture_error),
    .writeback_pending (writeback_pending),
    .writeback_line    (writeback_line),
    .tail_owed         (writeback_tail_owed),
    .hold_ready        (hold_ready),
    .hold_error        (hold_error),
    .hold_beat         (hold_beat),
    .release_enable    (buffer_release),
    .ack_request       (ack_request),
    .ack_hold          (ack_hold),
    .ack_id            (ack_id),
    .ack_set           (ack_set),
    .ack_grant         (ack_grant),
    .ack_done          (ack_done)
  );

  // Scrubber
  logic         patrol_request;
  logic         patrol_forced;
  logic [6:0]   patrol_set;
  logic [2:0]   patrol_way;
  logic         patrol_spare;
  logic         patrol_grant;
  logic         count_enable;
  logic [6:0]   count_set;
  logic [2:0]   count_way;
  logic         count_spare;
  logic [4:0]   count_entry;
  logic         correct_capture;
  logic [6:0]   correct_capture_set;
  logic [2:0]   correct_capture_way;
  logic         correct_capture_spare;
  logic [4:0]   correct_capture_entry;
  logic         correct_capture_cancelled;
  logic [7:0]   correct_capture_mask;
  logic         write_seen;
  logic [6:0]   write_set;
  logic [2:0]   write_way;
  logic         spare_write_seen;
  logic [4:0]   spare_write_entry;
  logic         correct_request;
  logic         correct_forced;
  logic [6:0]   correct_set;
  logic [2:0]   correct_way;
  logic         correct_spare;
  logic [4:0]   correct_entry;
  logic [15:0]  correct_mask;
  logic [255:0] correct_beat [2];
  logic         correct_cancelled;
  logic         correct_grant;
  logic         correct_done;
  logic         migrate_read_request;
  logic         migrate_write_request;
  logic         migrate_forced;
  logic [6:0]   migrate_set;
  logic [2:0]   migrate_way;
  logic         migrate_grant;
  logic         migrate_result_valid;
  logic [1:0]   migrate_result;

  scrubber #(
    .SPARE_LINES (SPARE_LINES)
  ) u_scrubber (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .clear                 (bist_clear),
    .pause                 (bist_hold),
    .scrub_enable          (cfg_scrub_en),
    .scrub_interval        (cfg_scrub_interval),
    .error_threshold       (cfg_err_threshold),
    .patrol_request        (patrol_request),
    .patrol_forced         (patrol_forced),
    .patrol_set            (patrol_set),
    .patrol_way            (patrol_way),
    .patrol_spare          (patrol_spare),
    .patrol_entry          (patrol_entry),
    .patrol_grant          (patrol_grant),
    .count_enable          (count_enable),
    .count_set             (count_set),
    .count_way             (count_way),
    .count_spare           (count_spare),
    .count_entry           (count_entry),
    .capture_enable        (correct_capture),
    .capture_beat          (capture_beat),
    .capture_set           (correct_capture_set),
    .capture_way           (correct_capture_way),
    .capture_spare         (correct_capture_spare),
    .capture_entry         (correct_capture_entry),
    .capture_cancelled     (correct_capture_cancelled),
    .capture_mask          (correct_capture_mask),
    .capture_data          (capture_data),
    .write_seen            (write_seen),
    .write_set             (write_set),
    .write_way             (write_way),
    .spare_write_seen      (spare_write_seen),
    .spare_write_entry     (spare_write_entry),
    .correct_request       (correct_request),
    .correct_forced        (correct_forced),
    .correct_set           (correct_set),
    .correct_way           (correct_way),
    .correct_spare         (correct_spare),
    .correct_entry         (correct_entry),
    .correct_mask          (correct_mask),
    .correct_beat          (correct_beat),
    .correct_cancelled     (correct_cancelled),
    .correct_grant         (correct_grant),
    .correct_done          (correct_done),
    .spare_free_valid      (spare_free_valid),
    .spare_free_entry      (spare_free_entry),
    .buffer_busy           (buffer_busy),
    .buffer_ready          (hold_ready),
    .buffer_error          (hold_error),
    .buffer_release        (buffer_release),
    .migrate_read_request  (migrate_read_request),
    .migrate_write_request (migrate_write_request),
    .migrate_forced        (migrate_forced),
    .migrate_set           (migrate_set),
    .migrate_way           (migrate_way),
    .migrate_to_spare      (migrate_to_spare),
    .migrate_entry         (migrate_entry),
    .migrate_active        (migrate_active),
    .migrate_grant         (migrate_grant),
    .migrate_result_valid  (migrate_result_valid),
    .migrate_result        (migrate_result),
    .spare_bad_request     (spare_bad_request),
    .spare_bad_entry       (spare_bad_entry),
    .spare_bad_grant       (spare_bad_grant),
    .idle                  (scrubber_idle)
  );

  // Pipeline
  logic pipe_idle;

  access_pipe u_access_pipe (
    .clk                       (core_clk),
    .rst_n                     (core_rst_n),
    .bank_id                   (bank_id_q),
    .init_done                 (init_done),
    .bist_hold                 (bist_hold),
    .bist_active               (bist_active),
    .head_valid                (head_valid),
    .head_op                   (head_op),
    .head_id                   (head_id),
    .head_line                 (head_line),
    .head_misroute             (head_misroute),
    .head_index                (head_index),
    .head_pick                 (head_pick),
    .candidate_set             (candidate_set),
    .issue                     (issue),
    .retire                    (retire),
    .replay                    (replay),
    .beat_index                (beat_index),
    .request_beat              (request_beat),
    .credits                   (credits),
    .credit_take               (credit_take),
    .credit_give               (credit_give),
    .push_valid                (push_valid),
    .push_id                   (push_id),
    .push_err                  (push_err),
    .push_last                 (push_last),
    .push_data                 (push_data),
    .tag_read_enable           (tag_read_enable),
    .tag_read_set              (tag_read_set),
    .tag_entry                 (tag_entry),
    .tag_corrected             (tag_corrected),
    .tag_uncorrectable         (tag_uncorrectable),
    .tag_check                 (tag_check),
    .tag_write_enable          (tag_write_enable),
    .tag_write_macro           (tag_write_macro),
    .tag_write_set             (tag_write_set),
    .tag_write_entry           (tag_write_entry),
    .tag_write_raw             (tag_write_raw),
    .tag_write_check           (tag_write_check),
    .tag_write_busy            (tag_write_busy),
    .cam_search_enable         (cam_search_enable),
    .cam_search_set            (cam_search_set),
    .cam_search_tag            (cam_search_tag),
    .cam_hit                   (cam_hit),
    .cam_entry                 (cam_entry),
    .cam_state                 (cam_state),
    .probe_valid               (probe_valid),
    .probe_set                 (probe_set),
    .probe_tag                 (probe_tag),
    .probe_state               (probe_state),
    .cam_write_enable          (cam_write_enable),
    .cam_write_entry           (cam_write_entry),
    .cam_write_set             (cam_write_set),
    .cam_write_tag             (cam_write_tag),
    .cam_write_state           (cam_write_state),
    .cam_patrol_valid          (cam_patrol_valid),
    .cam_patrol_set            (cam_patrol_set),
    .cam_check_entry           (cam_check_entry),
    .cam_check_valid           (cam_check_valid),
    .cam_state_enable          (cam_state_enable),
    .cam_state_entry           (cam_state_entry),
    .cam_state_value           (cam_state_value),
    .cam_invalidate_enable     (cam_invalidate_enable),
    .cam_invalidate_entry      (cam_invalidate_entry),
    .map_read_set              (map_read_set),
    .set_live                  (set_live),
    .set_allocatable           (set_allocatable),
    .set_tag_loss              (set_tag_loss),
    .map_retire_enable         (map_retire_enable),
    .map_retire_set            (map_retire_set),
    .map_retire_ways           (map_retire_ways),
    .map_tag_loss_enable       (map_tag_loss_enable),
    .map_tag_loss_set          (map_tag_loss_set),
    .hold_valid                (hold_valid),
    .hold_set                  (hold_set),
    .evict_request             (evict_request),
    .evict_spare               (evict_spare),
    .evict_set                 (evict_set),
    .evict_way                 (evict_way),
    .evict_entry               (evict_entry),
    .evict_retire              (evict_retire),
    .evict_grant               (evict_grant),
    .evict_result_valid        (evict_result_valid),
    .evict_result_ok           (evict_result_ok),
    .lru_read_set              (lru_read_set),
    .lru_allocatable           (lru_allocatable),
    .lru_empty                 (lru_empty),
    .lru_damaged               (lru_damaged),
    .victim_valid              (victim_valid),
    .victim_way                (victim_way),
    .lru_update_enable         (lru_update_enable),
    .lru_update_set            (lru_update_set),
    .lru_update_way            (lru_update_way),
    .data_ce                   (data_ce),
    .data_we                   (data_we),
    .data_addr                 (data_addr),
    .data_deliver              (data_deliver),
    .data_echo                 (data_echo),
    .stage_load                (stage_load),
    .spare_stage_load          (spare_stage_load),
    .stage_data                (stage_data),
    .stage_poison              (stage_poison),
    .channel_data              (channel_data),
    .channel_corrected         (channel_corrected),
    .channel_uncorrectable     (channel_uncorrectable),
    .spare_ce                  (spare_ce),
    .spare_we                  (spare_we),
    .spare_row                 (spare_row),
    .spare_deliver             (spare_deliver),
    .spare_data                (spare_data),
    .spare_corrected           (spare_corrected),
    .spare_uncorrectable       (spare_uncorrectable),
    .miss_alloc_enable         (miss_alloc_enable),
    .miss_alloc_set            (miss_alloc_set),
    .miss_alloc_tag            (miss_alloc_tag),
    .miss_alloc_way            (miss_alloc_way),
    .miss_alloc_allocate       (miss_alloc_allocate),
    .miss_alloc_unique         (miss_alloc_unique),
    .miss_alloc_id             (miss_alloc_id),
    .miss_alloc_ready          (miss_alloc_ready),
    .miss_valid                (miss_valid),
    .miss_set                  (miss_set),
    .miss_way                  (miss_way),
    .miss_allocate             (miss_allocate),
    .fill_request              (fill_request),
    .fill_entry                (fill_entry),
    .fill_set                  (fill_set),
    .fill_grant                (fill_grant),
    .fill_release              (fill_release),
    .fill_tag                  (fill_tag),
    .fill_way                  (fill_way),
    .fill_allocate             (fill_allocate),
    .fill_unique               (fill_unique),
    .fill_req_tag              (fill_req_tag),
    .fill_beat                 (fill_beat),
    .fill_beat_error           (fill_beat_error),
    .miss_free_enable          (miss_free_enable),
    .miss_free_entry           (miss_free_entry),
    .claim_enable              (claim_enable),
    .claim_writeback           (claim_writeback),
    .claim_line                (claim_line),
    .claim_ack                 (claim_ack),
    .claim_ack_id              (claim_ack_id),
    .claim_ack_set             (claim_ack_set),
    .buffer_busy               (buffer_busy),
    .writeback_pending         (writeback_pending),
    .writeback_line            (writeback_line),
    .capture_enable            (capture_enable),
    .capture_beat              (capture_beat),
    .capture_data              (capture_data),
    .capture_error             (capture_error),
    .hold_beat                 (hold_beat),
    .ack_request               (ack_request),
    .ack_hold                  (ack_hold),
    .ack_id                    (ack_id),
    .ack_set                   (ack_set),
    .ack_grant                 (ack_grant),
    .ack_done                  (ack_done),
    .patrol_request            (patrol_request),
    .patrol_forced             (patrol_forced),
    .patrol_set                (patrol_set),
    .patrol_way                (patrol_way),
    .patrol_spare              (patrol_spare),
    .patrol_entry              (patrol_entry),
    .patrol_grant              (patrol_grant),
    .count_enable              (count_enable),
    .count_set                 (count_set),
    .count_way                 (count_way),
    .count_spare               (count_spare),
    .count_entry               (count_entry),
    .correct_capture           (correct_capture),
    .correct_capture_set       (correct_capture_set),
    .correct_capture_way       (correct_capture_way),
    .correct_capture_spare     (correct_capture_spare),
    .correct_capture_entry     (correct_capture_entry),
    .correct_capture_cancelled (correct_capture_cancelled),
    .correct_capture_mask      (correct_capture_mask),
    .write_seen                (write_seen),
    .write_set                 (write_set),
    .write_way                 (write_way),
    .spare_write_seen          (spare_write_seen),
    .spare_write_entry         (spare_write_entry),
    .correct_request           (correct_request),
    .correct_forced            (correct_forced),
    .correct_set               (correct_set),
    .correct_way               (correct_way),
    .correct_spare             (correct_spare),
    .correct_entry             (correct_entry),
    .correct_mask              (correct_mask),
    .correct_beat              (correct_beat),
    .correct_cancelled         (correct_cancelled),
    .correct_grant             (correct_grant),
    .correct_done              (correct_done),
    .migrate_read_request      (migrate_read_request),
    .migrate_write_request     (migrate_write_request),
    .migrate_forced            (migrate_forced),
    .migrate_set               (migrate_set),
    .migrate_way               (migrate_way),
    .migrate_to_spare          (migrate_to_spare),
    .migrate_entry             (migrate_entry),
    .migrate_active            (migrate_active),
    .migrate_grant             (migrate_grant),
    .migrate_result_valid      (migrate_result_valid),
    .migrate_result            (migrate_result),
    .irq_event                 (pipe_irq_event),
    .log_valid                 (log_valid),
    .log_kind                  (log_kind),
    .log_set                   (log_set),
    .log_way                   (log_way),
    .log_entry                 (log_entry),
    .count_ce                  (count_ce),
    .count_ue                  (count_ue),
    .idle                      (pipe_idle)
  );

  // Quiet for BIST: nothing in flight and nothing waiting to use the arrays
  assign core_idle = init_done && pipe_idle && miss_idle && !buffer_busy && scrubber_idle && !maint_busy;

endmodule

`default_nettype wire
