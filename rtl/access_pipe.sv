// Access pipeline control

`default_nettype none

module access_pipe
  import llc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [7:0]                 bank_id,
  input  logic                       init_done,
  input  logic                       bist_hold,
  input  logic                       bist_active,

  // Request port
  input  logic                       head_valid,
  input  logic [1:0]                 head_op,
  input  logic [7:0]                 head_id,
  input  logic [LINE_BITS-1:0]       head_line,
  input  logic                       head_misroute,
  input  logic [REQ_INDEX_BITS-1:0]  head_index,
  input  logic [REQ_QUEUE_BEATS:0]   head_pick,
  input  logic [6:0]                 candidate_set   [REQ_QUEUE_BEATS+1],
  output logic                       issue,
  output logic                       retire,
  output logic                       replay,
  output logic [REQ_INDEX_BITS-1:0]  beat_index,
  input  logic [255:0]               request_beat,

  // Response port
  input  logic [3:0]                 credits,
  output logic [1:0]                 credit_take,
  output logic [1:0]                 credit_give,
  output logic                       push_valid,
  output logic [7:0]                 push_id,
  output logic                       push_err,
  output logic                       push_last,
  output logic [255:0]               push_data,

  // Tag arrays
  output logic                       tag_read_enable,
  output logic [6:0]                 tag_read_set,
  input  tag_entry_t [7:0]           tag_entry,
  input  logic [7:0]                 tag_corrected,
  input  logic [7:0]                 tag_uncorrectable,
  input  logic [7:0][5:0]            tag_check,
  output logic                       tag_write_enable,
  output logic [1:0]                 tag_write_macro,
  output logic [6:0]                 tag_write_set,
  output tag_entry_t [1:0]           tag_write_entry,
  output logic [1:0]                 tag_write_raw,
  output logic [1:0][5:0]            tag_write_check,
  input  logic                       tag_write_busy,

  // Spare CAM
  output logic                       cam_search_enable,
  output logic [6:0]                 cam_search_set,
  output logic [TAG_BITS-1:0]        cam_search_tag,
  input  logic                       cam_hit,
  input  logic [4:0]                 cam_entry,
  input  logic [1:0]                 cam_state,
  input  logic                       probe_valid,
  input  logic [6:0]                 probe_set,
  input  logic [TAG_BITS-1:0]        probe_tag,
  input  logic [1:0]                 probe_state,
  output logic                       cam_write_enable,
  output logic [4:0]                 cam_write_entry,
  output logic [6:0]                 cam_write_set,
  output logic [TAG_BITS-1:0]        cam_write_tag,
  output logic [1:0]                 cam_write_state,
  input  logic                       cam_patrol_valid,
  input  logic [6:0]                 cam_patrol_set,
  output logic [4:0]                 cam_check_entry,
  input  logic                       cam_check_valid,
  output logic                       cam_state_enable,
  output logic [4:0]                 cam_state_entry,
  output logic [1:0]                 cam_state_value,
  output logic                       cam_invalidate_enable,
  output logic [4:0]                 cam_invalidate_entry,

  // Fault map
  output logic [6:0]                 map_read_set,
  input  logic [7:0]                 set_live,
  input  logic [7:0]                 set_allocatable,
  input  logic                       set_tag_loss,
  output logic                       map_retire_enable,
  output logic [6:0]                 map_retire_set,
  output logic [7:0]                 map_retire_ways,
  output logic                       map_tag_loss_enable,
  output logic [6:0]                 map_tag_loss_set,
  input  logic                       hold_valid,
  input  logic [6:0]                 hold_set,
  input  logic                       evict_request,
  input  logic                       evict_spare,
  input  logic [6:0]                 evict_set,
  input  logic [2:0]                 evict_way,
  input  logic [4:0]                 evict_entry,
  input  logic                       evict_retire,
  output logic                       evict_grant,
  output logic                       evict_result_valid,
  output logic                       evict_result_ok,

  // Replacement
  output logic [6:0]                 lru_read_set,
  output logic [7:0]                 lru_allocatable,
  output logic [7:0]                 lru_empty,
  output logic [7:0]                 lru_damaged,
  input  logic                       victim_valid,
  input  logic [2:0]                 victim_way,
  output logic                       lru_update_enable,
  output logic [6:0]                 lru_update_set,
  output logic [2:0]                 lru_update_way,

  // Data slices and spare store
  output logic [7:0]                 data_ce,
  output logic                       data_we,
  output logic [10:0]                data_addr,
  output logic                       data_deliver,
  output logic                       data_echo,
  output logic                       stage_load,
  output logic                       spare_stage_load,
  output logic [255:0]               stage_data,
  output logic                       stage_poison,
  input  logic [255:0]               channel_data,
  input  logic [7:0]                 channel_corrected,
  input  logic [7:0]                 channel_uncorrectable,
  output logic                       spare_ce,
  output logic                       spare_we,
  output logic [5:0]                 spare_row,
  output logic                       spare_deliver,
  input  logic [255:0]               spare_data,
  input  logic [1:0]                 spare_corrected,
  input  logic [1:0]                 spare_uncorrectable,

  // Miss entries and fills
  output logic                       miss_alloc_enable,
  output logic [6:0]                 miss_alloc_set,
  output logic [TAG_BITS-1:0]        miss_alloc_tag,
  output logic [2:0]                 miss_alloc_way,
  output logic                       miss_alloc_allocate,
  output logic                       miss_alloc_unique,
  output logic [7:0]                 miss_alloc_id,
  input  logic                       miss_alloc_ready,
  input  logic [MISS_ENTRIES-1:0]    miss_valid,
  input  logic [6:0]                 miss_set        [MISS_ENTRIES],
  input  logic [2:0]                 miss_way        [MISS_ENTRIES],
  input  logic [MISS_ENTRIES-1:0]    miss_allocate,
  input  logic                       fill_request,
  input  logic [1:0]                 fill_entry,
  input  logic [6:0]                 fill_set,
  output logic                       fill_grant,
  output logic                       fill_release,
  input  logic [TAG_BITS-1:0]        fill_tag,
  input  logic [2:0]                 fill_way,
  input  logic                       fill_allocate,
  input  logic                       fill_unique,
  input  logic [7:0]                 fill_req_tag,
  input  logic [255:0]               fill_beat       [2],
  input  logic [1:0]                 fill_beat_error,
  output logic                       miss_free_enable,
  output logic [1:0]                 miss_free_entry,

  // Line buffer
  output logic                       claim_enable,
  output logic                       claim_writeback,
  output logic [LINE_BITS-1:0]       claim_line,
  output logic                       claim_ack,
  output logic [7:0]                 claim_ack_id,
  output logic [6:0]                 claim_ack_set,
  input  logic                       buffer_busy,
  input  logic                       writeback_pending,
  input  logic [LINE_BITS-1:0]       writeback_line,
  output logic                       capture_enable,
  output logic                       capture_beat,
  output logic [255:0]               capture_data,
  output logic                       capture_error,
  input  logic [255:0]               hold_beat       [2],
  input  logic                       ack_request,
  input  logic                       ack_hold,
  input  logic [7:0]                 ack_id,
  input  logic [6:0]                 ack_set,
  output logic                       ack_grant,
  output logic                       ack_done,

  // Scrubber
  input  logic                       patrol_request,
  input  logic                       patrol_forced,
  input  logic [6:0]                 patrol_set,
  input  logic [2:0]                 patrol_way,
  input  logic                       patrol_spare,
  input  logic [4:0]                 patrol_entry,
  output logic                       patrol_grant,
  output logic                       count_enable,
  output logic [6:0]                 count_set,
  output logic [2:0]                 count_way,
  output logic                       count_spare,
  output logic [4:0]                 count_entry,
  output logic                       correct_capture,
  output logic [6:0]                 correct_capture_set,
  output logic [2:0]                 correct_capture_way,
  output logic                       correct_capture_spare,
  output logic [4:0]                 correct_capture_entry,
  output logic                       correct_capture_cancelled,
  output logic [7:0]                 correct_capture_mask,
  output logic                       write_seen,
  output logic [6:0]                 write_set,
  output logic [2:0]                 write_way,
  output logic                       spare_write_seen,
  output logic [4:0]                 spare_write_entry,
  input  logic                       correct_request,
  input  logic                       correct_forced,
  input  logic [6:0]                 correct_set,
  input  logic [2:0]                 correct_way,
  input  logic                       correct_spare,
  input  logic [4:0]                 correct_entry,
  input  logic [15:0]                correct_mask,
  input  logic [255:0]               correct_beat    [2],
  input  logic                       correct_cancelled,
  output logic                       correct_grant,
  output logic                       correct_done,
  input  logic                       migrate_read_request,
  input  logic                       migrate_write_request,
  input  logic                       migrate_forced,
  input  logic [6:0]                 migrate_set,
  input  logic [2:0]                 migrate_way,
  input  logic                       migrate_to_spare,
  input  logic [4:0]                 migrate_entry,
  input  logic                       migrate_active,
  output logic                       migrate_grant,
  output logic                       migrate_result_valid,
  output logic [1:0]                 migrate_result,

  // Events
  output logic [6:0]                 irq_event,
  output logic                       log_valid,
  output logic [3:0]                 log_kind,
  output logic [6:0]                 log_set,
  output logic [2:0]                 log_way,
  output logic [4:0]                 log_entry,
  output logic                       count_ce,
  output logic                       count_ue,

  output logic                       idle
);

  localparam logic [1:0] RESULT_RETRY = 2'd0;
  localparam logic [1:0] RESULT_DROP = 2'd1;
  localparam logic [1:0] RESULT_KEEP = 2'd2;
  localparam logic [1:0] RESULT_COPY = 2'd3;

  slot_t   slot1;
  slot_t   slot2;
  slot_t   slot3;
  result_t result3;
  result_t result4;
  result_t result5;
  result_t result6;

  // Slot spacing. A slot reads the tags in its first cycle and writes them
  // in its fourth, so the next slot may start two cycles later, or any
  // cycle after that in which no tag write is under way.
  logic [2:0] since_start;
  logic       slot_open;

  assign slot_open = init_done && !bist_active && since_start >= 3'd2 && !tag_write_busy;

  // Requests held at the port
  logic wait_buffer;
  logic wait_miss;
  logic head_set_busy;
  logic [6:0] head_set;
  logic [1:0] head_credits;

  assign head_set = head_line[6:0];
  assign head_credits = (head_op == OP_READ_SHARED || head_op == OP_READ_UNIQUE) ? 2'd2 : 2'd1;

  // Check the set of every possible head and pick the result afterwards,
  // which keeps the head select out of the compares in front of the tag
  // address
  logic [REQ_QUEUE_BEATS:0] candidate_busy;

  always_comb begin
    for (int candidate = 0; candidate <= REQ_QUEUE_BEATS; candidate++) begin
      candidate_busy[candidate] = (migrate_active && migrate_set == candidate_set[candidate])
                                  || (hold_valid && hold_set == candidate_set[candidate])
                                  || (ack_hold && ack_set == candidate_set[candidate]);
      for (int index = 0; index < MISS_ENTRIES; index++) begin
        if (miss_valid[index] && miss_set[index] == candidate_set[candidate]) begin
          candidate_busy[candidate] = 1'b1;
        end
      end
    end
  end

  assign head_set_busy = |(candidate_busy & head_pick);

  // Arbitration
  logic take_fill;
  logic take_ack;
  logic take_correct_forced;
  logic take_migrate_forced;
  logic take_patrol_forced;
  logic take_evict;
  logic take_request;
  logic take_correct;
  logic take_migrate;
  logic take_patrol;
  logic request_eligible;
  logic fill_eligible;

  assign request_eligible = head_valid && !head_set_busy && !bist_hold
                            && !(wait_buffer && buffer_busy) && !(wait_miss && !miss_alloc_ready)
                            && credits >= 4'(head_credits);
  assign fill_eligible = fill_request && credits >= 4'd2 && !(migrate_active && migrate_set == fill_set);

  always_comb begin
    take_fill = 1'b0;
    take_ack = 1'b0;
    take_correct_forced = 1'b0;
    take_migrate_forced = 1'b0;
    take_patrol_forced = 1'b0;
    take_evict = 1'b0;
    take_request = 1'b0;
    take_correct = 1'b0;
    take_migrate = 1'b0;
    take_patrol = 1'b0;
    if (slot_open) begin
      if (fill_eligible) begin
        take_fill = 1'b1;
      end else if (ack_request && credits >= 4'd1) begin
        take_ack = 1'b1;
      end else if (correct_request && correct_forced) begin
        take_correct_forced = 1'b1;
      end else if ((migrate_read_request || migrate_write_request) && migrate_forced) begin
        take_migrate_forced = 1'b1;
      end else if (patrol_request && patrol_forced && !bist_hold) begin
        take_patrol_forced = 1'b1;
      end else if (evict_request && !buffer_busy) begin
        take_evict = 1'b1;
      end else if (request_eligible) begin
        take_request = 1'b1;
      end else if (correct_request) begin
        take_correct = 1'b1;
      end else if (migrate_read_request || migrate_write_request) begin
        take_migrate = 1'b1;
      end else if (patrol_request && !bist_hold) begin
        take_patrol = 1'b1;
      end
    end
  end

  assign fill_grant = take_fill;
  assign ack_grant = take_ack;
  assign correct_grant = take_correct_forced || take_correct;
  assign migrate_grant = take_migrate_forced || take_migrate;
  assign patrol_grant = take_patrol_forced || take_patrol;
  assign evict_grant = take_evict;
  assign issue = take_request;

  slot_t slot0;

  always_comb begin
    slot0 = '0;
    slot0.valid = take_fill || take_ack || correct_grant || migrate_grant || patrol_grant
                  || take_evict || take_request;
    if (take_fill) begin
      slot0.kind = SLOT_FILL;
      slot0.set = fill_set;
      slot0.tag = fill_tag;
      slot0.way = fill_way;
      slot0.miss = fill_entry;
      slot0.id = fill_req_tag;
      slot0.credits = 2'd2;
    end else if (take_ack) begin
      slot0.kind = SLOT_ACK;
      slot0.set = ack_set;
      slot0.id = ack_id;
      slot0.credits = 2'd1;
    end else if (correct_grant) begin
      slot0.kind = SLOT_CORRECT;
      slot0.set = correct_set;
      slot0.way = correct_way;
      slot0.entry = correct_entry;
      slot0.to_spare = correct_spare;
    end else if (migrate_grant) begin
      if (migrate_write_request) begin
        slot0.kind = SLOT_MIGRATE_WRITE;
      end else begin
        slot0.kind = SLOT_MIGRATE_READ;
      end
      slot0.set = migrate_set;
      slot0.way = migrate_way;
      slot0.entry = migrate_entry;
      slot0.to_spare = migrate_to_spare;
    end else if (patrol_grant && patrol_spare) begin
      slot0.kind = SLOT_PATROL_SPARE;
      slot0.set = cam_patrol_set;
      slot0.entry = patrol_entry;
      slot0.to_spare = cam_patrol_valid;
    end else if (patrol_grant) begin
      slot0.kind = SLOT_PATROL;
      slot0.set = patrol_set;
      slot0.way = patrol_way;
    end else if (take_evict) begin
      if (evict_spare) begin
        slot0.kind = SLOT_EVICT_SPARE;
      end else begin
        slot0.kind = SLOT_EVICT;
      end
      slot0.to_spare = evict_retire;
      slot0.set = evict_set;
      slot0.way = evict_way;
      slot0.entry = evict_entry;
    end else begin
      slot0.kind = SLOT_REQUEST;
      slot0.op = head_op;
      slot0.id = head_id;
      slot0.set = head_set;
      slot0.tag = head_line[37:15];
      slot0.port_index = head_index;
      slot0.misroute = head_misroute;
      slot0.credits = head_credits;
    end
  end

  assign tag_read_enable = slot0.valid && slot0.kind != SLOT_ACK;
  assign tag_read_set = slot0.set;
  assign cam_search_enable = take_request;
  assign cam_search_set = head_set;
  assign cam_search_tag = head_line[37:15];
  assign credit_take = slot0.valid ? slot0.credits : 2'd0;

  // Stage registers. A request issued in the cycle in which an older one
  // replays is dropped in its second cycle and issued again.
  logic  replay_q;
  logic  kill1;
  slot_t compare_slot;

  assign kill1 = replay_q && slot1.valid && slot1.kind == SLOT_REQUEST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_start <= 3'd7;
      slot1 <= '0;
      slot2 <= '0;
      slot3 <= '0;
    end else begin
      if (slot0.valid) begin
        since_start <= 3'd1;
      end else if (since_start != 3'd7) begin
        since_start <= since_start + 3'd1;
      end
      slot1 <= slot0;
      slot2 <= slot1;
      if (kill1) begin
        slot2.valid <= 1'b0;
      end
      slot3 <= compare_slot;
    end
  end

  // Track which slots read the tags. The entries at compare are left over
  // from an earlier slot when the slot there read none.
  logic tag_read1;
  logic tag_read2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_read1 <= 1'b0;
      tag_read2 <= 1'b0;
    end else begin
      tag_read1 <= tag_read_enable;
      tag_read2 <= tag_read1;
    end
  end

  assign map_read_set = slot1.set;
  assign lru_read_set = slot1.set;

  // Compare stage
  logic [7:0] live;
  logic [7:0] way_valid;
  logic [7:0] way_hit;
  logic [7:0] damaged;
  logic [7:0] empty;
  logic [7:0] allocatable;
  logic       hit;
  logic [2:0] hit_way;
  logic [2:0] damaged_way;
  logic       spare_hit;
  logic       set_busy;
  logic       reserved;

  for (genvar way = 0; way < 8; way++) begin : g_way
    assign live[way] = set_live[way];
    assign way_valid[way] = live[way] && !tag_uncorrectable[way] && tag_entry[way].state != MESI_I;
    assign way_hit[way] = way_valid[way] && tag_entry[way].tag == slot2.tag;
    assign damaged[way] = live[way] && tag_uncorrectable[way];
    assign empty[way] = !tag_uncorrectable[way] && tag_entry[way].state == MESI_I;
    assign allocatable[way] = set_allocatable[way];
  end

  assign lru_allocatable = allocatable;
  assign lru_empty = empty;
  assign lru_damaged = damaged;

  always_comb begin
    hit_way = '0;
    for (int way = 7; way >= 0; way--) begin
      if (way_hit[way]) begin
        hit_way = 3'(way);
      end
    end
  end

  assign hit = |way_hit;

  always_comb begin
    damaged_way = '0;
    for (int way = 7; way >= 0; way--) begin
      if (damaged[way]) begin
        damaged_way = 3'(way);
      end
    end
  end
  assign spare_hit = cam_hit;

  always_comb begin
    set_busy = (migrate_active && migrate_set == slot2.set)
               || (hold_valid && hold_set == slot2.set)
               || (ack_hold && ack_set == slot2.set);
    reserved = 1'b0;
    for (int index = 0; index < MISS_ENTRIES; index++) begin
      if (miss_valid[index] && miss_set[index] == slot2.set) begin
        set_busy = 1'b1;
        if (miss_allocate[index] && miss_way[index] == slot2.way) begin
          reserved = 1'b1;
        end
      end
    end
  end

  // Actions decided at compare
  logic                 tag_write;
  logic [2:0]           tag_way;
  tag_entry_t           tag_value;
  logic [15:0]          plan_ce;
  logic                 plan_we;
  logic [2:0]           plan_way;
  logic                 plan_deliver;
  logic                 plan_echo;
  logic                 plan_spare;
  logic                 plan_spare_we;
  logic [4:0]           plan_spare_entry;
  logic [1:0]           plan_spare_rows;
  result_t              result;
  logic                 do_replay;
  logic                 do_wait_buffer;
  logic                 do_wait_miss;
  logic [1:0]           give_back;
  logic                 line_write;
  logic [2:0]           tag_ce_way;
  logic                 tag_ce_seen;
  logic                 victim_retired;

  logic [LINE_BITS-1:0] request_line;
  logic [LINE_BITS-1:0] victim_line;
  logic [LINE_BITS-1:0] probe_line;
  tag_entry_t           victim_entry;
  tag_entry_t           slot_entry;

  assign request_line = {slot2.tag, bank_id, slot2.set};

  // Match the buffered line by tag and set alone. Every line held here has
  // bank_id in its select bits, and leaving the strap out keeps its
  // register, which is placed by the west pins, off the compare.
  logic flush_buffered;

  assign flush_buffered = writeback_line[37:15] == slot2.tag && writeback_line[6:0] == slot2.set;

  assign victim_entry = tag_entry[victim_way];
  assign victim_line = {victim_entry.tag, bank_id, slot2.set};
  assign probe_line = {probe_tag, bank_id, probe_set};
  assign slot_entry = tag_entry[slot2.way];

  always_comb begin
    tag_write = 1'b0;
    tag_way = '0;
    tag_value = '0;
    plan_ce = '0;
    plan_we = 1'b0;
    plan_way = '0;
    plan_deliver = 1'b0;
    plan_echo = 1'b0;
    plan_spare = 1'b0;
    plan_spare_we = 1'b0;
    plan_spare_entry = '0;
    plan_spare_rows = 2'b11;
    result = '0;
    do_replay = 1'b0;
    do_wait_buffer = 1'b0;
    do_wait_miss = 1'b0;
    give_back = 2'd0;
    tag_ce_seen = 1'b0;
    tag_ce_way = '0;
    victim_retired = 1'b0;

    miss_alloc_enable = 1'b0;
    miss_alloc_allocate = 1'b0;
    miss_alloc_way = '0;
    lru_update_enable = 1'b0;
    lru_update_way = '0;
    map_retire_enable = 1'b0;
    map_retire_ways = '0;
    map_tag_loss_enable = 1'b0;
    cam_write_enable = 1'b0;
    cam_state_enable = 1'b0;
    cam_state_value = '0;
    cam_invalidate_enable = 1'b0;
    cam_invalidate_entry = '0;
    claim_enable = 1'b0;
    claim_writeback = 1'b0;
    claim_line = request_line;
    claim_ack = 1'b0;
    evict_result_valid = 1'b0;
    evict_result_ok = 1'b0;
    migrate_result_valid = 1'b0;
    migrate_result = RESULT_RETRY;
    miss_free_enable = 1'b0;
    correct_done = 1'b0;
    ack_done = 1'b0;

    result.valid = slot2.valid;
    result.id = slot2.id;
    result.set = slot2.set;
    result.way = slot2.way;
    result.entry = slot2.entry;

    if (slot2.valid) begin
      case (slot2.kind)
        SLOT_REQUEST: begin
          if (slot2.misroute) begin
            result.respond = 1'b1;
            result.two_beats = slot2.op == OP_READ_SHARED || slot2.op == OP_READ_UNIQUE;
            result.force_error = 1'b1;
            result.irq[IRQ_MISROUTE] = 1'b1;
          end else if (set_busy) begin
            do_replay = 1'b1;
          end else begin
            case (slot2.op)
              OP_READ_SHARED, OP_READ_UNIQUE: begin
                if (hit) begin
                  result.respond = 1'b1;
                  result.two_beats = 1'b1;
                  result.scan_errors = 1'b1;
                  result.correct = 1'b1;
                  result.way = hit_way;
                  plan_ce = 16'hffff;
                  plan_way = hit_way;
                  plan_deliver = 1'b1;
                  lru_update_enable = 1'b1;
                  lru_update_way = hit_way;
                  tag_ce_seen = tag_corrected[hit_way];
                  tag_ce_way = hit_way;
                  if (slot2.op == OP_READ_UNIQUE && tag_entry[hit_way].state == MESI_S) begin
                    tag_write = 1'b1;
                    tag_way = hit_way;
                    tag_value = tag_entry[hit_way];
                    tag_value.state = MESI_E;
                  end
                end else if (spare_hit) begin
                  result.respond = 1'b1;
                  result.two_beats = 1'b1;
                  result.scan_errors = 1'b1;
                  result.from_spare = 1'b1;
                  result.entry = cam_entry;
                  plan_spare = 1'b1;
                  plan_spare_entry = cam_entry;
                  plan_deliver = 1'b1;
                  if (slot2.op == OP_READ_UNIQUE && cam_state == MESI_S) begin
                    cam_state_enable = 1'b1;
                    cam_state_value = MESI_E;
                  end
                end else if (set_tag_loss || |damaged) begin
                  // The lost entry may have held this line, so answer with
                  // an error rather than fetch a stale copy
                  result.respond = 1'b1;
                  result.two_beats = 1'b1;
                  result.force_error = 1'b1;
                end else if (!miss_alloc_ready) begin
                  do_replay = 1'b1;
                  do_wait_miss = 1'b1;
                end else if (!victim_valid) begin
                  miss_alloc_enable = 1'b1;
                  give_back = 2'd2;
                end else if (way_valid[victim_way] && victim_entry.state == MESI_M) begin
                  if (buffer_busy) begin
                    do_replay = 1'b1;
                    do_wait_buffer = 1'b1;
                  end else begin
                    miss_alloc_enable = 1'b1;
                    miss_alloc_allocate = 1'b1;
                    miss_alloc_way = victim_way;
                    give_back = 2'd2;
                    claim_enable = 1'b1;
                    claim_writeback = 1'b1;
                    claim_line = victim_line;
                    plan_ce = 16'hffff;
                    plan_way = victim_way;
                    plan_deliver = 1'b1;
                    result.to_buffer = 1'b1;
                    result.scan_errors = 1'b1;
                    result.way = victim_way;
                    tag_write = 1'b1;
                    tag_way = victim_way;
                  end
                end else begin
                  miss_alloc_enable = 1'b1;
                  miss_alloc_allocate = 1'b1;
                  miss_alloc_way = victim_way;
                  give_back = 2'd2;
                  tag_write = way_valid[victim_way];
                  tag_way = victim_way;
                end
              end

              OP_WRITE_LINE: begin
                if (hit) begin
                  result.respond = 1'b1;
                  result.zero_data = 1'b1;
                  plan_ce = 16'hffff;
                  plan_we = 1'b1;
                  plan_way = hit_way;
                  lru_update_enable = 1'b1;
                  lru_update_way = hit_way;
                  tag_ce_seen = tag_corrected[hit_way];
                  tag_ce_way = hit_way;
                  tag_write = tag_entry[hit_way].state != MESI_M;
                  tag_way = hit_way;
                  tag_value = tag_entry[hit_way];
                  tag_value.state = MESI_M;
                end else if (spare_hit) begin
                  result.respond = 1'b1;
                  result.zero_data = 1'b1;
                  plan_spare = 1'b1;
                  plan_spare_we = 1'b1;
                  plan_spare_entry = cam_entry;
                  cam_state_enable = 1'b1;
                  cam_state_value = MESI_M;
                end else if (!victim_valid) begin
                  // No way to allocate, so the line goes straight to memory
                  if (buffer_busy) begin
                    do_replay = 1'b1;
                    do_wait_buffer = 1'b1;
                  end else begin
                    give_back = 2'd1;
                    claim_enable = 1'b1;
                    claim_writeback = 1'b1;
                    claim_ack = 1'b1;
                    plan_deliver = 1'b1;
                    plan_echo = 1'b1;
                    result.to_buffer = 1'b1;
                  end
                end else if (damaged[victim_way]) begin
                  // Retire a victim whose tag entry is lost, without a
                  // writeback, and run the write-line again
                  do_replay = 1'b1;
                  map_retire_enable = 1'b1;
                  map_retire_ways[victim_way] = 1'b1;
                  victim_retired = 1'b1;
                end else if (way_valid[victim_way] && victim_entry.state == MESI_M) begin
                  // Move the dirty victim out, then run the write-line again
                  // into the way it leaves empty
                  do_replay = 1'b1;
                  if (buffer_busy) begin
                    do_wait_buffer = 1'b1;
                  end else begin
                    claim_enable = 1'b1;
                    claim_writeback = 1'b1;
                    claim_line = victim_line;
                    plan_ce = 16'hffff;
                    plan_way = victim_way;
                    plan_deliver = 1'b1;
                    result.to_buffer = 1'b1;
                    result.scan_errors = 1'b1;
                    result.way = victim_way;
                    tag_write = 1'b1;
                    tag_way = victim_way;
                  end
                end else begin
                  result.respond = 1'b1;
                  result.zero_data = 1'b1;
                  plan_ce = 16'hffff;
                  plan_we = 1'b1;
                  plan_way = victim_way;
                  lru_update_enable = 1'b1;
                  lru_update_way = victim_way;
                  tag_write = 1'b1;
                  tag_way = victim_way;
                  tag_value.tag = slot2.tag;
                  tag_value.state = MESI_M;
                end
              end

              OP_FLUSH: begin
                // Memory must hold the line when the response leaves, so
                // wait for a writeback of it still in the line buffer
                if (writeback_pending && flush_buffered) begin
                  do_replay = 1'b1;
                  do_wait_buffer = 1'b1;
                end else if (hit) begin
                  tag_write = 1'b1;
                  tag_way = hit_way;
                  tag_ce_seen = tag_corrected[hit_way];
                  tag_ce_way = hit_way;
                  if (tag_entry[hit_way].state == MESI_M) begin
                    if (buffer_busy) begin
                      do_replay = 1'b1;
                      do_wait_buffer = 1'b1;
                      tag_write = 1'b0;
                    end else begin
                      give_back = 2'd1;
                      claim_enable = 1'b1;
                      claim_writeback = 1'b1;
                      claim_ack = 1'b1;
                      plan_ce = 16'hffff;
                      plan_way = hit_way;
                      plan_deliver = 1'b1;
                      result.to_buffer = 1'b1;
                      result.scan_errors = 1'b1;
                      result.way = hit_way;
                    end
                  end else begin
                    result.respond = 1'b1;
                    result.zero_data = 1'b1;
                  end
                end else if (spare_hit) begin
                  if (cam_state == MESI_M) begin
                    if (buffer_busy) begin
                      do_replay = 1'b1;
                      do_wait_buffer = 1'b1;
                    end else begin
                      give_back = 2'd1;
                      claim_enable = 1'b1;
                      claim_writeback = 1'b1;
                      claim_ack = 1'b1;
                      plan_spare = 1'b1;
                      plan_spare_entry = cam_entry;
                      plan_deliver = 1'b1;
                      result.to_buffer = 1'b1;
                      result.from_spare = 1'b1;
                      result.scan_errors = 1'b1;
                      result.entry = cam_entry;
                      cam_invalidate_enable = 1'b1;
                      cam_invalidate_entry = cam_entry;
                    end
                  end else begin
                    result.respond = 1'b1;
                    result.zero_data = 1'b1;
                    cam_invalidate_enable = 1'b1;
                    cam_invalidate_entry = cam_entry;
                  end
                end else begin
                  result.respond = 1'b1;
                  result.zero_data = 1'b1;
                end
              end
            endcase
          end

          if (do_replay) begin
            give_back = slot2.credits;
          end
        end

        SLOT_FILL: begin
          result.respond = 1'b1;
          result.two_beats = 1'b1;
          result.fill_error = |fill_beat_error;
          plan_deliver = 1'b1;
          plan_echo = 1'b1;
          plan_way = slot2.way;
          miss_free_enable = 1'b1;
          if (fill_allocate && allocatable[slot2.way]) begin
            plan_ce = 16'hffff;
            plan_we = 1'b1;
            lru_update_enable = 1'b1;
            lru_update_way = slot2.way;
            tag_write = 1'b1;
            tag_way = slot2.way;
            tag_value.tag = slot2.tag;
            tag_value.state = fill_unique ? MESI_E : MESI_S;
          end
        end

        SLOT_ACK: begin
          result.respond = 1'b1;
          result.zero_data = 1'b1;
          ack_done = 1'b1;
        end

        SLOT_CORRECT: begin
          correct_done = 1'b1;
          if (!correct_cancelled && slot2.to_spare) begin
            plan_spare = 1'b1;
            plan_spare_we = 1'b1;
            plan_spare_entry = slot2.entry;
            plan_spare_rows = {|correct_mask[15:8], |correct_mask[7:0]};
          end else if (!correct_cancelled) begin
            plan_ce = correct_mask;
            plan_we = 1'b1;
            plan_way = slot2.way;
          end
        end

        SLOT_PATROL: begin
          tag_ce_seen = tag_corrected[slot2.way] && way_valid[slot2.way];
          tag_ce_way = slot2.way;
          if (way_valid[slot2.way]) begin
            result.scan_errors = 1'b1;
            result.correct = 1'b1;
            plan_ce = 16'hffff;
            plan_way = slot2.way;
            plan_deliver = 1'b1;
          end
          // Rewrite a tag row that read back with a corrected error
          if (!tag_uncorrectable[slot2.way]
              && (tag_corrected[slot2.way] || tag_corrected[slot2.way ^ 3'd1])) begin
            tag_write = 1'b1;
            tag_way = slot2.way;
            tag_value = slot_entry;
          end
        end

        // Visit only an entry that held one line from arbitration to here
        SLOT_PATROL_SPARE: begin
          if (slot2.to_spare && cam_check_valid) begin
            result.scan_errors = 1'b1;
            result.correct = 1'b1;
            result.from_spare = 1'b1;
            plan_spare = 1'b1;
            plan_spare_entry = slot2.entry;
            plan_deliver = 1'b1;
          end
        end

        SLOT_MIGRATE_READ: begin
          migrate_result_valid = 1'b1;
          if (!way_valid[slot2.way]) begin
            migrate_result = RESULT_DROP;
          end else if (reserved) begin
            migrate_result = RESULT_KEEP;
          end else if (buffer_busy) begin
            migrate_result = RESULT_RETRY;
          end else if (slot2.to_spare) begin
            migrate_result = RESULT_COPY;
            claim_enable = 1'b1;
            claim_line = {slot_entry.tag, bank_id, slot2.set};
            plan_ce = 16'hffff;
            plan_way = slot2.way;
            plan_deliver = 1'b1;
            result.to_buffer = 1'b1;
            result.scan_errors = 1'b1;
          end else begin
            // No spare entry is free: write the line back and retire it
            migrate_result = RESULT_DROP;
            result.irq[IRQ_SPARE_EMPTY] = 1'b1;
            map_retire_enable = 1'b1;
            map_retire_ways[slot2.way] = 1'b1;
            tag_write = 1'b1;
            tag_way = slot2.way;
            if (slot_entry.state == MESI_M) begin
              claim_enable = 1'b1;
              claim_writeback = 1'b1;
              claim_line = {slot_entry.tag, bank_id, slot2.set};
              plan_ce = 16'hffff;
              plan_way = slot2.way;
              plan_deliver = 1'b1;
              result.to_buffer = 1'b1;
              result.scan_errors = 1'b1;
            end
          end
        end

        SLOT_MIGRATE_WRITE: begin
          migrate_result_valid = 1'b1;
          migrate_result = RESULT_DROP;
          if (way_valid[slot2.way]) begin
            plan_spare = 1'b1;
            plan_spare_we = 1'b1;
            plan_spare_entry = slot2.entry;
            cam_write_enable = 1'b1;
            map_retire_enable = 1'b1;
            map_retire_ways[slot2.way] = 1'b1;
            tag_write = 1'b1;
            tag_way = slot2.way;
            result.irq[IRQ_MIGRATED] = 1'b1;
          end
        end

        SLOT_EVICT: begin
          evict_result_valid = 1'b1;
          evict_result_ok = 1'b1;
          map_retire_enable = slot2.to_spare;
          map_retire_ways[slot2.way] = slot2.to_spare;
          if (way_valid[slot2.way]) begin
            tag_write = 1'b1;
            tag_way = slot2.way;
            if (slot_entry.state == MESI_M) begin
              if (buffer_busy) begin
                evict_result_ok = 1'b0;
                tag_write = 1'b0;
                map_retire_enable = 1'b0;
                map_retire_ways[slot2.way] = 1'b0;
              end else begin
                claim_enable = 1'b1;
                claim_writeback = 1'b1;
                claim_line = {slot_entry.tag, bank_id, slot2.set};
                plan_ce = 16'hffff;
                plan_way = slot2.way;
                plan_deliver = 1'b1;
                result.to_buffer = 1'b1;
                result.scan_errors = 1'b1;
              end
            end
          end
        end

        SLOT_EVICT_SPARE: begin
          evict_result_valid = 1'b1;
          evict_result_ok = 1'b1;
          if (probe_valid) begin
            cam_invalidate_enable = 1'b1;
            cam_invalidate_entry = slot2.entry;
            if (probe_state == MESI_M) begin
              if (buffer_busy) begin
                evict_result_ok = 1'b0;
                cam_invalidate_enable = 1'b0;
              end else begin
                claim_enable = 1'b1;
                claim_writeback = 1'b1;
                claim_line = probe_line;
                plan_spare = 1'b1;
                plan_spare_entry = slot2.entry;
                plan_deliver = 1'b1;
                result.to_buffer = 1'b1;
                result.from_spare = 1'b1;
                result.scan_errors = 1'b1;
              end
            end
          end
        end

        default: begin
        end
      endcase

      // Flag the set when a lost tag entry is first seen by a tag read
      if (|damaged && !set_tag_loss && tag_read2) begin
        map_tag_loss_enable = 1'b1;
        result.irq[IRQ_TAGLOSS] = 1'b1;
        result.irq[IRQ_UE] = 1'b1;
        result.tag_log = LOG_UE_TAG;
        result.way = damaged_way;
      end

      if (victim_retired) begin
        result.irq[IRQ_UE] = 1'b1;
        result.tag_log = LOG_VICTIM_RETIRED;
        result.way = victim_way;
      end

      if (tag_ce_seen) begin
        result.tag_log = result.tag_log == 4'd0 ? LOG_CE_TAG : result.tag_log;
        result.irq[IRQ_CE] = 1'b1;
        result.tag_corrected = 1'b1;
        result.way = tag_ce_way;
      end
    end
  end

  // Compare-stage outputs
  assign miss_alloc_set = slot2.set;
  assign miss_alloc_tag = slot2.tag;
  assign miss_alloc_unique = slot2.op == OP_READ_UNIQUE;
  assign miss_alloc_id = slot2.id;
  assign miss_free_entry = slot2.miss;
  assign lru_update_set = slot2.set;
  assign map_retire_set = slot2.set;
  assign map_tag_loss_set = slot2.set;
  assign cam_state_entry = cam_entry;
  assign cam_write_entry = slot2.entry;
  assign cam_write_set = slot2.set;
  assign cam_write_tag = slot_entry.tag;
  assign cam_write_state = slot_entry.state;
  assign cam_check_entry = slot2.entry;
  assign claim_ack_id = slot2.id;
  assign claim_ack_set = slot2.set;

  assign replay = do_replay;
  assign line_write = tag_write || (plan_we && slot2.kind != SLOT_CORRECT);
  assign write_seen = slot2.valid && line_write;
  assign write_set = slot2.set;
  assign write_way = tag_write ? tag_way : plan_way;

  // Writes to a spare entry, which cancel a correction of it
  assign spare_write_seen = slot2.valid && ((plan_spare_we && slot2.kind != SLOT_CORRECT)
                                            || cam_write_enable || cam_invalidate_enable);
  assign spare_write_entry = cam_invalidate_enable ? cam_invalidate_entry : plan_spare_entry;

  // Tag row write; the partner way comes from this lookup's view, raw when
  // it could not be corrected
  logic [2:0] partner_way;

  assign partner_way = tag_way ^ 3'd1;
  assign tag_write_enable = slot2.valid && tag_write;
  assign tag_write_macro = tag_way[2:1];
  assign tag_write_set = slot2.set;

  always_comb begin
    if (tag_way[0]) begin
      tag_write_entry = {tag_value, tag_entry[partner_way]};
      tag_write_raw = {1'b0, tag_uncorrectable[partner_way]};
      tag_write_check = {6'd0, tag_check[partner_way]};
    end else begin
      tag_write_entry = {tag_entry[partner_way], tag_value};
      tag_write_raw = {tag_uncorrectable[partner_way], 1'b0};
      tag_write_check = {tag_check[partner_way], 6'd0};
    end
  end

  always_comb begin
    compare_slot = slot2;
    compare_slot.valid = slot2.valid && !do_replay;
  end

  // Replay bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_q <= 1'b0;
      wait_buffer <= 1'b0;
      wait_miss <= 1'b0;
    end else begin
      replay_q <= slot2.valid && do_replay;
      if (slot2.valid && do_replay) begin
        wait_buffer <= do_wait_buffer;
        wait_miss <= do_wait_miss;
      end else if (take_request) begin
        wait_buffer <= 1'b0;
        wait_miss <= 1'b0;
      end
    end
  end

  assign retire = slot3.valid && slot3.kind == SLOT_REQUEST;
  assign credit_give = kill1 ? slot1.credits : (slot2.valid ? give_back : 2'd0);
  assign fill_release = slot3.valid && slot3.kind == SLOT_FILL;

  // Data port, beat 0 in the cycle after compare and beat 1 in the next
  logic        beat1_pending;
  logic [7:0]  beat1_ce;
  logic        beat1_we;
  logic [9:0]  beat1_line;
  logic        beat1_deliver;
  logic        beat1_echo;
  logic        spare1_pending;
  logic        spare1_ce;
  logic        spare1_we;
  logic [4:0]  spare1_entry;
  logic        spare1_deliver;
  logic        plan_valid;

  assign plan_valid = slot2.valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ce <= '0;
      data_we <= 1'b0;
      data_deliver <= 1'b0;
      data_echo <= 1'b0;
      beat1_pending <= 1'b0;
      spare_ce <= 1'b0;
      spare_we <= 1'b0;
      spare_deliver <= 1'b0;
      spare1_pending <= 1'b0;
    end else begin
      if (plan_valid) begin
        data_ce <= plan_ce[7:0];
        data_we <= plan_we;
        data_addr <= {slot2.set, plan_way, 1'b0};
        data_deliver <= plan_deliver && !plan_spare;
        data_echo <= plan_echo;
        beat1_pending <= 1'b1;
        beat1_ce <= plan_ce[15:8];
        beat1_we <= plan_we;
        beat1_line <= {slot2.set, plan_way};
        beat1_deliver <= plan_deliver && !plan_spare;
        beat1_echo <= plan_echo;
      end else if (beat1_pending) begin
        data_ce <= beat1_ce;
        data_we <= beat1_we;
        data_addr <= {beat1_line, 1'b1};
        data_deliver <= beat1_deliver;
        data_echo <= beat1_echo;
        beat1_pending <= 1'b0;
      end else begin
        data_ce <= '0;
        data_we <= 1'b0;
        data_deliver <= 1'b0;
        data_echo <= 1'b0;
      end

      if (plan_valid && plan_spare) begin
        spare_ce <= plan_spare_rows[0];
        spare_we <= plan_spare_we;
        spare_row <= {plan_spare_entry, 1'b0};
        spare_deliver <= plan_deliver;
        spare1_pending <= 1'b1;
        spare1_ce <= plan_spare_rows[1];
        spare1_we <= plan_spare_we;
        spare1_entry <= plan_spare_entry;
        spare1_deliver <= plan_deliver;
      end else if (spare1_pending) begin
        spare_ce <= spare1_ce;
        spare_we <= spare1_we;
        spare_row <= {spare1_entry, 1'b1};
        spare_deliver <= spare1_deliver;
        spare1_pending <= 1'b0;
      end else begin
        spare_ce <= 1'b0;
        spare_we <= 1'b0;
        spare_deliver <= 1'b0;
      end
    end
  end

  // Write beats. The stage registers in the slices load beat 0 at compare
  // and beat 1 a cycle later.
  logic       stage_beat;
  slot_t      stage_slot;
  logic       stage_data_kind;
  logic       stage_spare_kind;

  assign stage_beat = !(slot2.valid && (slot2.kind == SLOT_REQUEST || slot2.kind == SLOT_FILL
                                        || slot2.kind == SLOT_CORRECT || slot2.kind == SLOT_MIGRATE_WRITE));
  assign stage_slot = stage_beat ? slot3 : slot2;
  assign stage_data_kind = stage_slot.valid
                           && ((stage_slot.kind == SLOT_REQUEST && stage_slot.op == OP_WRITE_LINE)
                               || stage_slot.kind == SLOT_FILL
                               || (stage_slot.kind == SLOT_CORRECT && !stage_slot.to_spare));
  assign stage_spare_kind = stage_slot.valid
                            && ((stage_slot.kind == SLOT_REQUEST && stage_slot.op == OP_WRITE_LINE)
                                || stage_slot.kind == SLOT_MIGRATE_WRITE
                                || (stage_slot.kind == SLOT_CORRECT && stage_slot.to_spare));
  assign stage_load = stage_data_kind;
  assign spare_stage_load = stage_spare_kind;

  // Select each write beat a cycle ahead and register it, so that the
  // encoders in the slices start from a flop. The sources hold their beats
  // until the slot has left compare.
  logic         early_beat;
  slot_t        early_slot;
  logic [255:0] early_data;
  logic         early_poison;

  assign early_beat = !(slot1.valid && (slot1.kind == SLOT_REQUEST || slot1.kind == SLOT_FILL
                                        || slot1.kind == SLOT_CORRECT || slot1.kind == SLOT_MIGRATE_WRITE));
  assign early_slot = early_beat ? slot2 : slot1;
  assign beat_index = early_slot.port_index + REQ_INDEX_BITS'(early_beat);

  always_comb begin
    early_poison = 1'b0;
    case (early_slot.kind)
      SLOT_FILL: begin
        early_data = fill_beat[early_beat];
        early_poison = fill_beat_error[early_beat];
      end
      SLOT_CORRECT: begin
        early_data = correct_beat[early_beat];
      end
      SLOT_MIGRATE_WRITE: begin
        early_data = hold_beat[early_beat];
      end
      default: begin
        early_data = request_beat;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    stage_data <= early_data;
    stage_poison <= early_poison;
  end

  // Data stages. A later write to a result's way, or to its spare entry,
  // marks it written.
  logic written3;
  logic written4;

  assign written3 = result3.from_spare ? spare_write_seen && spare_write_entry == result3.entry
                                       : write_seen && write_set == result3.set && write_way == result3.way;
  assign written4 = result4.from_spare ? spare_write_seen && spare_write_entry == result4.entry
                                       : write_seen && write_set == result4.set && write_way == result4.way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result3 <= '0;
      result4 <= '0;
      result5 <= '0;
      result6 <= '0;
    end else begin
      result3 <= slot2.valid ? result : '0;
      result4 <= result3;
      result5 <= result4;
      result6 <= result5;
      if (written3) begin
        result4.written_later <= 1'b1;
      end
      if (written4) begin
        result5.written_later <= 1'b1;
      end
    end
  end

  // Merge the beat from the channel or the spare store
  logic         merge_beat;
  result_t      merge_result;
  logic [255:0] merged_data;
  logic [7:0]   merged_corrected;
  logic [7:0]   merged_uncorrectable;
  logic         merged_error;

  assign merge_beat = !result5.valid;
  assign merge_result = result5.valid ? result5 : result6;

  always_comb begin
    if (merge_result.from_spare) begin
      merged_data = spare_data;
      merged_corrected = {{4{spare_corrected[1]}}, {4{spare_corrected[0]}}};
      merged_uncorrectable = {{4{spare_uncorrectable[1]}}, {4{spare_uncorrectable[0]}}};
    end else begin
      merged_data = channel_data;
      merged_corrected = channel_corrected;
      merged_uncorrectable = channel_uncorrectable;
    end
  end

  assign merged_error = |merged_uncorrectable;

  assign push_valid = merge_result.valid && merge_result.respond && (!merge_beat || merge_result.two_beats);
  assign push_id = merge_result.id;
  assign push_last = merge_beat || !merge_result.two_beats;
  assign push_err = merge_result.force_error || (!merge_result.zero_data && merged_error);
  assign push_data = (merge_result.force_error || merge_result.zero_data) ? '0 : merged_data;

  assign capture_enable = merge_result.valid && merge_result.to_buffer;
  assign capture_beat = merge_beat;
  assign capture_data = merged_data;
  assign capture_error = merged_error;

  assign correct_capture = merge_result.valid && merge_result.correct;
  assign correct_capture_set = merge_result.set;
  assign correct_capture_way = merge_result.way;
  assign correct_capture_spare = merge_result.from_spare;
  assign correct_capture_entry = merge_result.entry;

  // A spare row is rewritten whole, so one with an uncorrectable half is
  // left alone rather than given fresh check bits
  assign correct_capture_mask = (merge_result.from_spare && merged_error) ? 8'd0
                                : merged_corrected & ~merged_uncorrectable;
  assign correct_capture_cancelled = merge_result.written_later
                                     || (merge_result.from_spare
                                         ? spare_write_seen && spare_write_entry == merge_result.entry
                                         : write_seen && write_set == merge_result.set
                                           && write_way == merge_result.way);

  // Error events, one set for each slot once both beats are seen
  logic beat0_corrected;
  logic beat0_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat0_corrected <= 1'b0;
      beat0_uncorrectable <= 1'b0;
    end else if (result5.valid) begin
      beat0_corrected <= |merged_corrected;
      beat0_uncorrectable <= merged_error;
    end
  end

  logic data_corrected;
  logic data_uncorrectable;

  assign data_corrected = result6.scan_errors && (beat0_corrected || |merged_corrected);
  assign data_uncorrectable = result6.scan_errors && (beat0_uncorrectable || merged_error);

  // The events are registered once more before they leave the pipe. The
  // corrected flags of beat 1 come from the channel correction in the same
  // cycle, and the error table's count and the APB counters and log behind
  // them would otherwise follow the SRAM read and the correction in one
  // cycle. Every event leaves one cycle after its slot's last stage.
  logic       event_valid;
  logic       count_enable_next;
  logic [6:0] irq_event_next;
  logic [3:0] log_kind_next;
  logic       count_ce_next;
  logic       count_ue_next;

  assign count_enable_next = result6.valid && result6.correct && (data_corrected || result6.tag_corrected);

  always_comb begin
    irq_event_next = '0;
    log_kind_next = '0;
    count_ce_next = 1'b0;
    count_ue_next = 1'b0;
    if (result6.valid) begin
      irq_event_next = result6.irq;
      if (data_corrected) begin
        irq_event_next[IRQ_CE] = 1'b1;
      end
      if (data_uncorrectable || result6.fill_error) begin
        irq_event_next[IRQ_UE] = 1'b1;
      end
      count_ce_next = data_corrected || result6.tag_corrected;
      count_ue_next = data_uncorrectable || result6.fill_error || result6.tag_log == LOG_UE_TAG
                      || result6.tag_log == LOG_VICTIM_RETIRED;

      if (result6.tag_log == LOG_VICTIM_RETIRED || result6.tag_log == LOG_UE_TAG) begin
        log_kind_next = result6.tag_log;
      end else if (result6.fill_error) begin
        log_kind_next = LOG_FILL_ERR;
      end else if (data_uncorrectable) begin
        log_kind_next = result6.from_spare ? LOG_UE_SPARE : LOG_UE_DATA;
      end else if (result6.tag_log == LOG_CE_TAG) begin
        log_kind_next = LOG_CE_TAG;
      end else if (data_corrected) begin
        log_kind_next = result6.from_spare ? LOG_CE_SPARE : LOG_CE_DATA;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      count_enable <= 1'b0;
      irq_event <= '0;
      log_kind <= '0;
      count_ce <= 1'b0;
      count_ue <= 1'b0;
    end else begin
      event_valid <= result6.valid;
      count_enable <= count_enable_next;
      irq_event <= irq_event_next;
      log_kind <= log_kind_next;
      count_ce <= count_ce_next;
      count_ue <= count_ue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (result6.valid) begin
      count_set <= result6.set;
      count_way <= result6.way;
      count_spare <= result6.from_spare;
      count_entry <= result6.entry;
    end
  end

  assign log_valid = log_kind != 4'd0;
  assign log_set = count_set;
  assign log_way = count_way;
  assign log_entry = count_entry;

  assign idle = !slot1.valid && !slot2.valid && !slot3.valid && !result3.valid && !result4.valid
                && !result5.valid && !result6.valid && !event_valid && !beat1_pending && !spare1_pending;

endmodule

`default_nettype wire
