// Mesh and memory controller channels

  // Ready generators: percent of cycles high, in stretches of up to stretch cycles
  typedef struct {
    int percent;
    int stretch;
    int left;
  } ready_control_t;

  ready_control_t rsp_ready_control = '{percent: 100, stretch: 1, left: 0};
  ready_control_t fill_req_ready_control = '{percent: 100, stretch: 1, left: 0};
  ready_control_t wb_ready_control = '{percent: 100, stretch: 1, left: 0};

  function automatic logic next_ready(ref ready_control_t control, input logic ready);
    if (control.percent >= 100) return 1'b1;
    if (control.percent <= 0) return 1'b0;
    if (control.left > 0) begin
      control.left--;
      return ready;
    end
    control.left = random_range(0, control.stretch - 1);
    return chance(control.percent);
  endfunction

  function automatic void set_readiness(int rsp_percent, int fill_req_percent, int wb_percent,
                                        int stretch);
    rsp_ready_control = '{percent: rsp_percent, stretch: stretch, left: 0};
    fill_req_ready_control = '{percent: fill_req_percent, stretch: stretch, left: 0};
    wb_ready_control = '{percent: wb_percent, stretch: stretch, left: 0};
  endfunction

  // Reset state seen by the channel logic
  bit checks_armed = 0;
  bit rst_n_last_edge = 0;

  // Mesh request side
  request_record send_queue [$];
  request_record sending = null;
  int            sending_beat = 0;
  bit            first_beat_in_reset = 0;
  int            request_gap = 0;
  int            gap_left = 0;
  bit            id_busy [256] = '{default: 0};
  int            next_id = 0;
  request_record outstanding [int];
  int            set_order [128][$];
  longint        requests_sent = 0;

  // Mesh response side
  request_record responding = null;
  bit            cut_response_expected = 0;
  int            cut_response_id = 0;
  longint        responses_done = 0;
  longint        read_bytes = 0;

  // Memory controller
  fill_record fill_queue [$];
  fill_record delivering = null;
  int         delivering_beat = 0;
  bit         sync_outstanding = 0;
  bit         sync_required = 1;
  int         fill_latency_min = 10;
  int         fill_latency_max = 40;
  bit         fill_hold = 0;
  bit         fill_random_order = 1;
  int         fill_error_beats [line_addr_t];
  int         line_fills_max = 0;
  longint     fill_requests = 0;
  longint     sync_requests = 0;

  bit         wb_second_beat = 0;
  line_addr_t wb_line = '0;
  bit         wb_tail_expected = 0;
  line_addr_t wb_tail_line = '0;
  line_addr_t writeback_log [$];
  longint     writebacks = 0;

  // Queue a request; its ID is taken from the free ones
  task automatic send(request_record request);
    int tries;
    tries = 0;
    forever begin
      if (!id_busy[next_id]) break;
      next_id = (next_id + 1) % 256;
      tries++;
      if (tries >= 256) begin
        @(posedge clk);
        tries = 0;
      end
    end
    request.id = next_id;
    id_busy[next_id] = 1;
    next_id = (next_id + 1) % 256;
    request.issue_cycle = cycle;
    send_queue.push_back(request);
  endtask

  task automatic read_line(logic [43:0] address, int op = OP_READ_SHARED);
    request_record request;
    request = new(op, address, '0);
    send(request);
  endtask

  task automatic write_line(logic [43:0] address, line_data_t data);
    request_record request;
    request = new(OP_WRITE_LINE, address, data);
    send(request);
  endtask

  task automatic flush_line(logic [43:0] address);
    request_record request;
    request = new(OP_FLUSH, address, '0);
    send(request);
  endtask

  // Queue a read whose beats are judged by the given policies
  task automatic read_expecting(logic [43:0] address, int policy0, int policy1, bit zero_data,
                                output request_record request);
    request = new(OP_READ_SHARED, address, '0);
    request.fixed_policy = 1;
    request.policy[0] = policy0;
    request.policy[1] = policy1;
    request.zero_data = zero_data;
    send(request);
  endtask

  function automatic bit mesh_idle();
    return send_queue.size() == 0 && sending == null && outstanding.size() == 0 &&
           responding == null;
  endfunction

  task automatic wait_idle(int limit = 20000);
    longint start;
    start = cycle;
    while (!mesh_idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("requests still outstanding after %0d cycles (%0d queued, %0d open)",
                       limit, send_queue.size(), outstanding.size()));
        return;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Request accepted by the bank
  task automatic accept_request(request_record request);
    line_record record;
    request.transfer_cycle = cycle;
    requests_sent++;

    if (request.misrouted) begin
      request.zero_data = 1;
      request.fixed_policy = 1;
      request.policy[0] = MUST_FAIL;
      request.policy[1] = MUST_FAIL;
    end else begin
      record = find_line(request.line);
      set_order[request.set].push_back(request.id);
      case (request.op)
        OP_READ_SHARED, OP_READ_UNIQUE: begin
          if (!request.zero_data) request.data = record.current();
          if (!request.fixed_policy) begin
            request.policy[0] = record.policy[0];
            request.policy[1] = record.policy[1];
          end
        end
        OP_WRITE_LINE: record.write(request.data);
        default: request.data = record.current();
      endcase
      request.version = record.last();
    end
    outstanding[request.id] = request;
  endtask

  task automatic drive_request();
    request_record next;

    // Finish the transfer of this edge
    if (sending != null && req_valid && req_ready) begin
      if (sending.op == OP_WRITE_LINE && sending_beat == 0) begin
        sending_beat = 1;
        first_beat_in_reset = !rst_n;
        req_data <= beat_of(sending.data, 1);
      end else begin
        accept_request(sending);
        sending = null;
        req_valid <= 0;
        gap_left = request_gap;
      end
    end

    // Withdraw a write-line whose first beat was taken before the reset, and
    // send it whole after the reset. A first beat taken in reset keeps its
    // second beat offered, as the mesh stop rules allow.
    if (!rst_n && sending != null && sending_beat == 1 && !first_beat_in_reset) begin
      req_valid <= 0;
      send_queue.push_front(sending);
      sending = null;
      sending_beat = 0;
    end

    // Offer the next request
    if (sending == null && send_queue.size() != 0) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        next = send_queue.pop_front();
        sending = next;
        sending_beat = 0;
        req_valid <= 1;
        req_op <= 2'(next.op);
        req_id <= 8'(next.id);
        req_addr <= {next.address[43:6], 6'(random_range(0, 63))};
        req_data <= next.op == OP_WRITE_LINE ? beat_of(next.data, 0) : beat_t'(random_line());
      end
    end
  endtask

  // Response beats
  function automatic void check_beat(request_record request, int beat, beat_t data, bit error);
    string where;
    where = $sformatf("response %0d (line %h) beat %0d", request.id, request.line, beat);
    if (request.zero_data) begin
      if (!error) fail($sformatf("%s: rsp_err expected", where));
      if (data != '0) fail($sformatf("%s: data must be 0", where));
      return;
    end
    if (error) begin
      if (request.policy[beat] == GOOD) fail($sformatf("%s: rsp_err on good data", where));
    end else begin
      if (request.policy[beat] == MUST_FAIL)
        fail($sformatf("%s: damaged data returned without rsp_err", where));
      else if (data != beat_of(request.data, beat))
        fail($sformatf("%s: data %h, expected %h (low 64 bits)", where, data[63:0],
                       beat_of(request.data, beat) & 256'hFFFF_FFFF_FFFF_FFFF));
    end
  endfunction

  function automatic bit writeback_waiting(line_addr_t line);
    return (wb_valid && wb_addr == line) || (wb_second_beat && wb_line == line);
  endfunction

  function automatic void retire_request(request_record request);
    outstanding.delete(request.id);
    id_busy[request.id] = 0;
    request.done = 1;
    responses_done++;
    if (request.is_read()) read_bytes += 64;
  endfunction

  function automatic void remove_from_set_order(request_record request);
    if (set_order[request.set].size() == 0 || set_order[request.set][0] != request.id)
      fail($sformatf("response %0d for set %0d leaves ahead of an older request to that set",
                     request.id, request.set));
    foreach (set_order[request.set][i]) begin
      if (set_order[request.set][i] == request.id) begin
        set_order[request.set].delete(i);
        break;
      end
    end
  endfunction

  function automatic void monitor_response();
    request_record request;
    line_record record;
    if (!(rsp_valid && rsp_ready)) return;

    // Second beat of a response cut by a core reset
    if (cut_response_expected) begin
      cut_response_expected = 0;
      if (rsp_id != 8'(cut_response_id) || !rsp_last || !rsp_err)
        fail($sformatf("first response after the reset is id %0d last %0d err %0d, expected the cut beat of %0d with rsp_err",
                       rsp_id, rsp_last, rsp_err, cut_response_id));
      else
        note($sformatf("cut response %0d finished with rsp_err", cut_response_id));
      return;
    end

    // Second beat of a read
    if (responding != null) begin
      if (rsp_id != 8'(responding.id))
        fail($sformatf("beat 1 has ID %0d, beat 0 had %0d", rsp_id, responding.id));
      if (!rsp_last) fail($sformatf("beat 1 of response %0d without rsp_last", responding.id));
      check_beat(responding, 1, rsp_data, rsp_err);
      retire_request(responding);
      responding = null;
      return;
    end

    // First beat
    if (!outstanding.exists(int'(rsp_id))) begin
      fail($sformatf("response with ID %0d, which has no outstanding request", rsp_id));
      return;
    end
    request = outstanding[int'(rsp_id)];
    request.first_beat_cycle = cycle;
    if (!request.misrouted) remove_from_set_order(request);
    if (request.is_read()) begin
      if (rsp_last) fail($sformatf("beat 0 of read response %0d has rsp_last", request.id));
      check_beat(request, 0, rsp_data, rsp_err);
      responding = request;
      return;
    end
    if (!rsp_last) fail($sformatf("single-beat response %0d without rsp_last", request.id));
    if (rsp_data != '0) fail($sformatf("single-beat response %0d with data", request.id));
    if (rsp_err != request.misrouted)
      fail($sformatf("response %0d has rsp_err %0d", request.id, rsp_err));
    if (request.op == OP_FLUSH && !request.misrouted) begin
      record = find_line(request.line);
      for (int beat = 0; beat < 2; beat++)
        if (!record.memory_poison[beat] && record.memory_version[beat] < request.version)
          fail($sformatf("flush %0d of line %h answered while memory holds a stale beat %0d",
                         request.id, request.line, beat));
      if (writeback_waiting(request.line) || (wb_tail_expected && wb_tail_line == request.line))
        fail($sformatf("flush %0d of line %h answered while its writeback waits", request.id,
                       request.line));
    end
    retire_request(request);
  endfunction

  // Fill requests
  function automatic void monitor_fill_request();
    fill_record fill;
    line_record record;
    int line_fills;
    if (!(fill_req_valid && fill_req_ready)) return;

    if (sync_outstanding)
      fail($sformatf("fill request (id %0d) while the synchronization request is unanswered",
                     fill_req_id));
    if (wb_tail_expected)
      fail($sformatf("fill request (id %0d) before the owed writeback beat of line %h",
                     fill_req_id, wb_tail_line));
    if (fill_req_id > 3'd4) begin
      fail($sformatf("fill_req_id %0d is never sent", fill_req_id));
      return;
    end
    fill = new(int'(fill_req_id), fill_req_addr);
    fill.due = cycle + random_range(fill_latency_min, fill_latency_max);
    fill.held = fill_hold;

    if (fill_req_id == 3'd4) begin
      if (fill_req_addr != '0) fail("synchronization request with a nonzero address");
      sync_outstanding = 1;
      sync_required = 0;
      sync_requests++;
      fill_queue.push_back(fill);
      return;
    end

    if (sync_required)
      fail($sformatf("fill request for line %h before the synchronization request", fill_req_addr));
    line_fills = 0;
    foreach (fill_queue[i]) begin
      if (fill_queue[i].id == int'(fill_req_id))
        fail($sformatf("fill ID %0d sent again while its fill is outstanding", fill_req_id));
      if (fill_queue[i].id != 4) line_fills++;
    end
    if (writeback_waiting(fill_req_addr))
      fail($sformatf("fill request for line %h while its writeback is waiting", fill_req_addr));
    if (fill_req_addr[14:7] != bank_id)
      fail($sformatf("fill request for line %h of another bank", fill_req_addr));

    // Take memory as it stands when the request is accepted
    record = find_line(fill_req_addr);
    fill.data = record.memory_content();
    fill.poison = {record.memory_poison[1], record.memory_poison[0]};
    if (fill_error_beats.exists(fill_req_addr)) begin
      fill.poison |= 2'(fill_error_beats[fill_req_addr]);
      for (int beat = 0; beat < 2; beat++)
        if (fill_error_beats[fill_req_addr][beat] && record.policy[beat] == GOOD)
          record.policy[beat] = MAY_FAIL;
      fill_error_beats.delete(fill_req_addr);
    end
    fill_queue.push_back(fill);
    fill_requests++;
    if (line_fills + 1 > line_fills_max) line_fills_max = line_fills + 1;
    if (line_fills + 1 > 4) fail("more than four line fills outstanding");
  endfunction

  // Fill answers: any ready fill in any order, the synchronization answer only
  // once every fill requested before it has been returned
  task automatic drive_fill();
    int eligible [$];
    int pick;

    if (delivering != null && fill_valid && fill_ready) begin
      if (delivering.id == 4) begin
        sync_outstanding = 0;
        delivering = null;
      end else if (delivering_beat == 0) begin
        delivering_beat = 1;
      end else begin
        delivering = null;
      end
      if (delivering == null) begin
        fill_queue.delete(0);
        fill_valid <= 0;
      end
    end

    if (delivering == null) begin
      foreach (fill_queue[i]) begin
        if (fill_queue[i].held || fill_queue[i].due > cycle) continue;
        if (fill_queue[i].id == 4 && i != 0) continue;
        eligible.push_back(i);
      end
      if (eligible.size() == 0) return;
      pick = fill_random_order ? eligible[random_range(0, eligible.size() - 1)] : eligible[0];

      // Keep the fill being delivered at the head of the queue
      delivering = fill_queue[pick];
      fill_queue.delete(pick);
      fill_queue.push_front(delivering);
      delivering_beat = 0;
    end

    fill_valid <= 1;
    fill_id <= 3'(delivering.id);
    if (delivering.id == 4) begin
      fill_last <= 1;
      fill_data <= beat_t'(random_line());
      fill_err <= 0;
    end else begin
      fill_last <= delivering_beat == 1;
      fill_data <= beat_of(delivering.data, delivering_beat);
      fill_err <= delivering.poison[delivering_beat];
    end
  endtask

  function automatic void release_fills();
    foreach (fill_queue[i]) fill_queue[i].held = 0;
  endfunction

  // Writebacks, written to memory as each beat is accepted
  function automatic void monitor_writeback();
    line_record record;
    if (!(wb_valid && wb_ready)) return;

    if (wb_tail_expected) begin
      wb_tail_expected = 0;
      if (wb_addr != wb_tail_line || !wb_last || !wb_err) begin
        fail($sformatf("first writeback after the reset is line %h last %0d err %0d, expected the cut beat of %h with wb_err",
                       wb_addr, wb_last, wb_err, wb_tail_line));
        return;
      end
      record = find_line(wb_tail_line);
      memory_write_beat(wb_tail_line, 1, wb_data, 1, 1);
      if (record.memory_version[1] == record.last()) record.policy[1] = MUST_FAIL;
      note($sformatf("cut writeback of line %h finished with wb_err", wb_tail_line));
      return;
    end

    if (!wb_second_beat) begin
      if (wb_last) fail($sformatf("writeback of line %h starts with wb_last", wb_addr));
      if (wb_addr[14:7] != bank_id) fail($sformatf("writeback of line %h of another bank", wb_addr));
      wb_line = wb_addr;
      wb_second_beat = 1;
      memory_write_beat(wb_addr, 0, wb_data, wb_err, 0);
    end else begin
      if (wb_addr != wb_line)
        fail($sformatf("writeback beat 1 for line %h, beat 0 was for %h", wb_addr, wb_line));
      if (!wb_last) fail($sformatf("writeback beat 1 of line %h without wb_last", wb_addr));
      wb_second_beat = 0;
      memory_write_beat(wb_line, 1, wb_data, wb_err, 0);
      writeback_log.push_back(wb_line);
      writebacks++;
    end
  endfunction

  // Valid held with a stable payload until its transfer
  logic         rsp_hold = 0;
  logic [265:0] rsp_held = '0;
  logic         fill_req_hold = 0;
  logic [40:0]  fill_req_held = '0;
  logic         wb_hold = 0;
  logic [295:0] wb_held = '0;

  function automatic void check_stable();
    logic [265:0] rsp_now;
    logic [40:0]  fill_req_now;
    logic [295:0] wb_now;
    rsp_now = {rsp_id, rsp_err, rsp_last, rsp_data};
    fill_req_now = {fill_req_id, fill_req_addr};
    wb_now = {wb_addr, wb_last, wb_err, wb_data};
    if (checks_armed && rst_n && rst_n_last_edge) begin
      if (rsp_hold && !(rsp_valid && rsp_now == rsp_held))
        fail("rsp_valid fell or its payload changed before the transfer");
      if (fill_req_hold && !(fill_req_valid && fill_req_now == fill_req_held))
        fail("fill_req_valid fell or its payload changed before the transfer");
      if (wb_hold && !(wb_valid && wb_now == wb_held))
        fail("wb_valid fell or its payload changed before the transfer");
    end
    rsp_hold = rsp_valid && !rsp_ready;
    rsp_held = rsp_now;
    fill_req_hold = fill_req_valid && !fill_req_ready;
    fill_req_held = fill_req_now;
    wb_hold = wb_valid && !wb_ready;
    wb_held = wb_now;
  endfunction

  // No ready and no valid at any edge with rst_n low, the first one included
  function automatic void check_in_reset();
    string edge_name;
    if (!checks_armed || rst_n) return;
    edge_name = rst_n_last_edge ? "the first edge" : "an edge";
    if (req_ready) fail($sformatf("req_ready high at %s in core reset", edge_name));
    if (fill_ready) fail($sformatf("fill_ready high at %s in core reset", edge_name));
    if (rsp_valid) fail($sformatf("rsp_valid high at %s in core reset", edge_name));
    if (fill_req_valid) fail($sformatf("fill_req_valid high at %s in core reset", edge_name));
    if (wb_valid) fail($sformatf("wb_valid high at %s in core reset", edge_name));
  endfunction

  // Core reset acting at this edge: the cache is lost, cut transfers owe a beat
  function automatic void core_reset_edge();
    foreach (outstanding[id]) begin
      outstanding[id].done = 1;
      outstanding[id].lost = 1;
      id_busy[id] = 0;
    end
    outstanding.delete();
    foreach (set_order[set]) set_order[set].delete();
    if (responding != null) begin
      cut_response_expected = 1;
      cut_response_id = responding.id;
      responding = null;
    end
    if (wb_second_beat) begin
      wb_tail_expected = 1;
      wb_tail_line = wb_line;
      wb_second_beat = 0;
    end
    if (!sync_outstanding) sync_required = 1;
    forget_cache();

    // The dirty beat 1 of a cut writeback is lost, whatever memory still holds
    if (wb_tail_expected) find_line(wb_tail_line).policy[1] = MUST_FAIL;
  endfunction

  // Power-up clears the tails and the synchronization flag, and the memory
  // controller with them
  task automatic power_up_edge();
    cut_response_expected = 0;
    wb_tail_expected = 0;
    sync_outstanding = 0;
    sync_required = 1;
    fill_queue.delete();
    delivering = null;
    fill_valid <= 0;
  endtask

  // Every clk edge: count, observe the transfers of this edge, then drive.
  // Outputs are judged only once the power-up reset has held for four edges,
  // because the design starts from a random state.
  int power_up_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    check_stable();
    check_in_reset();
    if (checks_armed) begin
      monitor_response();
      monitor_fill_request();
      monitor_writeback();
    end
    drive_request();
    drive_fill();
    if (!rst_n && rst_n_last_edge) core_reset_edge();
    if (!rst_n && !presetn) power_up_edge();
    rsp_ready <= next_ready(rsp_ready_control, rsp_ready);
    fill_req_ready <= next_ready(fill_req_ready_control, fill_req_ready);
    wb_ready <= next_ready(wb_ready_control, wb_ready);
    rst_n_last_edge = rst_n;
    if (!rst_n && !checks_armed && !test_mode) power_up_edges++;
    if (power_up_edges >= 4) checks_armed = 1;
  end
