// Reset tests

  // Sample the bench's channel state just after a clk edge
  task automatic after_edge();
    @(posedge clk);
    #0.05;
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic background_traffic(int count, int first_set);
    random_traffic(count, first_set, 6, 10, 35, 5, 1);
  endtask

  // Core reset while traffic runs, with requests waiting at the port as it ends
  task automatic core_reset_in_traffic(real length_ns);
    background_traffic(120, random_range(0, 127));
    wait_cycles(random_range(20, 200));
    if (send_queue.size() == 0) read_line(line_address(1000, 3));
    core_reset(length_ns);
    if (!req_valid && send_queue.size() == 0) fail("no request waiting as the core reset ended");
    wait_init_done();
    wait_idle(20000);
  endtask

  // The write may end with pslverr once the core reset has reached the APB side
  task automatic apb_phase_case(bit core, int phase);
    logic [31:0] value;
    logic [31:0] status;
    bit slverr;
    int cycles;
    fork
      apb_access(1, REG_ERR_THRESHOLD, 32'(phase % 15 + 1), value, slverr, cycles);
      begin
        repeat (phase) @(posedge pclk);
        if (core) core_reset();
        else apb_reset();
      end
    join
    if (core) begin
      wait_init_done();
      apb_expect(REG_ERR_THRESHOLD, 32'h3, 32'hF);
    end else begin
      apb_first_access(REG_ID, ID_VALUE, '1);
      apb_read(REG_ERR_THRESHOLD, value);
      if (value[3:0] != 4'(phase % 15 + 1) && value[3:0] != 4'h3 && value[3:0] != 4'(phase % 15))
        fail($sformatf("ERR_THRESHOLD %h after presetn at APB phase %0d", value, phase));
    end
    apb_write(REG_ERR_THRESHOLD, 32'h3);
    apb_read(REG_STATUS, status);
    if (status[1] || status[2]) fail($sformatf("STATUS %h after a reset at APB phase %0d", status, phase));
  endtask

  task automatic tap_phase_case(bit core, int delay);
    logic [3:0]  captured;
    logic [31:0] value;
    logic [31:0] status;
    tap_ir(IR_MBIST_START, captured);
    tap_dr(1, 32'h1, value);
    wait_until_cycle(tap_update_cycle + delay);
    if (core) core_reset();
    else tap_reset_pin();
    wait_init_done();
    apb_read(REG_STATUS, status);
    if (status[2]) begin
      note($sformatf("BIST started before the reset %0d cycles after Update-DR; a core reset stops it", delay));
      if (core) fail("BIST running after a core reset");
      core_reset();
      wait_init_done();
      apb_read(REG_STATUS, status);
      if (status[2]) fail("BIST still running after a core reset");
    end
    wait_cycles(100);
    apb_read(REG_STATUS, status);
    if (status[2]) fail($sformatf("BIST started after a reset %0d cycles after Update-DR", delay));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [43:0] address;
    line_addr_t  cut_line;
    request_record request;
    int          core_delays [6] = '{0, 8, 11, 14, 24, 60};
    int          tap_delays [6] = '{4, 11, 13, 16, 30, 55};
    longint      start;

    watchdog_cycles = 120000;
    start_bank();
    fill_latency_min = 5;
    fill_latency_max = 80;
    set_readiness(90, 90, 90, 3);

    note("rst_n alone in mid-traffic, at its minimum length");
    core_reset_in_traffic(40.0);
    core_reset_in_traffic(40.0);
    read_back(0, 128, 0);

    note("presetn alone in mid-traffic, with an access in progress");
    fork
      background_traffic(200, 30);
      begin
        fork
          apb_read(REG_ID, value);
          begin
            repeat (3) @(posedge pclk);
            apb_reset();
          end
        join
        apb_first_access(REG_ID, ID_VALUE, '1);
      end
    join
    wait_idle();

    note("trst_n alone in mid-traffic, with a scan in progress");
    tap_reset();
    fork
      background_traffic(100, 50);
      begin
        fork
          tap_dr(32, 32'h0, value);
          begin
            repeat (10) @(posedge tck);
            tap_reset_pin();
          end
        join
        tap_reset();
        tap_dr(32, 32'h0, value);
        if (value != IDCODE_VALUE) fail($sformatf("IDCODE %h after trst_n", value));
      end
    join
    wait_idle();

    note("every reset together, from a busy state");
    background_traffic(150, 70);
    wait_cycles(120);
    fork
      apb_read(REG_STATUS, value);
      begin
        #3.3;
        rst_n = 0;
        presetn = 0;
        trst_n = 0;
        #40.0;
        trst_n = 1;
        presetn = 1;
        rst_n = 1;
      end
    join
    wait_init_done();
    tap_reset();
    tap_dr(32, 32'h0, value);
    if (value != IDCODE_VALUE) fail($sformatf("IDCODE %h after the power-up", value));
    wait_idle();
    read_back(70, 6, 10);

    note("resets at each APB handshake phase");
    for (int phase = 0; phase < 10; phase++) apb_phase_case(0, phase);
    for (int phase = 0; phase < 10; phase++) apb_phase_case(1, phase);

    note("resets at each phase of the BIST start handshake");
    foreach (core_delays[i]) tap_phase_case(1, core_delays[i]);
    foreach (tap_delays[i]) tap_phase_case(0, tap_delays[i]);
    tap_read(IR_IDCODE, value);
    if (value != IDCODE_VALUE) fail($sformatf("IDCODE %h after resets at TAP phases", value));

    note("rst_n between two clk edges, with a request offered at the second");
    tap_reset();
    set_readiness(100, 100, 100, 1);
    for (int trial = 0; trial < 2; trial++) begin
      address = line_address(1160, 39);
      if (trial == 0) request = new(OP_READ_SHARED, address, '0);
      else request = new(OP_WRITE_LINE, address, random_line());
      wait_idle();

      // Offer the request just after an edge, with both readies high
      send(request);
      start = cycle;
      do after_edge(); while (sending != request && cycle - start < 2000);
      if (!(req_valid && req_ready && fill_ready))
        fail("request not offered with req_ready and fill_ready high");
      core_reset();
      wait_init_done();
      wait_idle();
      if (!request.done || request.lost)
        fail($sformatf("request %0d (op %0d), offered at the first edge of a core reset, was not answered",
                       request.id, request.op));
    end
    read_line(address);
    wait_idle();

    note("rst_n between two clk edges, with a fill request offered at the second");
    start = cycle;
    while ((sync_outstanding || fill_queue.size() != 0) && cycle - start < 2000) after_edge();

    // Hold back the synchronization request that follows a reset, then
    // raise fill_req_ready for the edge after the next reset asserts
    fill_req_ready_control.percent = 0;
    fill_req_ready = 0;
    core_reset();
    start = cycle;
    do after_edge(); while (!fill_req_valid && cycle - start < 2000);
    fill_req_ready = 1;
    if (!fill_req_valid) fail("no synchronization request offered after a core reset");
    core_reset();
    fill_req_ready_control.percent = 100;
    wait_init_done();
    read_line(address);
    wait_idle();

    note("rst_n between the two beats of a write-line");
    for (int trial = 0; trial < 3; trial++) begin
      address = line_address(1100 + trial, 33);
      write_line(address, random_line());
      start = cycle;
      do after_edge(); while (!(sending != null && sending_beat == 1) && cycle - start < 2000);
      core_reset();
      wait_init_done();
      wait_idle();
      read_line(address);
      wait_idle();
    end

    note("rst_n between the two beats of a response");
    for (int trial = 0; trial < 4; trial++) begin
      address = line_address(1110 + trial, 34);
      write_line(address, random_line());
      wait_idle();
      read_line(address);
      start = cycle;
      do after_edge(); while (responding == null && cycle - start < 2000);
      if (trial % 2 == 0) begin
        rsp_ready_control.percent = 0;
        rsp_ready = 0;
      end
      core_reset();
      rsp_ready_control.percent = 100;
      wait_init_done();
      wait_idle();
      if (cut_response_expected) fail("the cut response did not finish after the reset");
    end

    note("rst_n between the two beats of a fill");
    fill_random_order = 0;
    for (int trial = 0; trial < 2; trial++) begin
      address = line_address(1120 + trial, 35);
      read_line(address);
      start = cycle;
      do after_edge(); while (!(delivering != null && delivering_beat == 1) && cycle - start < 2000);
      core_reset();
      wait_init_done();
      read_line(address);
      wait_idle();
    end
    fill_random_order = 1;

    note("rst_n between the two beats of a writeback");
    for (int trial = 0; trial < 2; trial++) begin
      fill_set_dirty(36 + trial, 1130, 8);
      wait_idle();
      wb_ready_control.percent = 0;
      wb_ready = 0;
      read_line(line_address(1140, 36 + trial));
      start = cycle;
      while (!wb_valid && cycle - start < 2000) after_edge();
      wb_ready = 1;
      do after_edge(); while (!wb_second_beat && cycle - start < 2000);

      // Keep wb_ready high for the second beat at the reset edge in the first trial
      wb_ready = trial == 0;
      cut_line = wb_line;
      core_reset();

      // Read the line while its finishing beat still waits on wb_ready
      if (trial == 1) begin
        wait_init_done();
        read_line({cut_line, 6'b0});
        wait_cycles(500);
      end
      wb_ready_control.percent = 100;
      wait_init_done();
      wait_idle();
      if (wb_tail_expected) fail("the cut writeback did not finish after the reset");
      note($sformatf("line %h now reads back with beat 1 marked", cut_line));
      read_line({cut_line, 6'b0});
      write_line({cut_line, 6'b0}, random_line());
      read_line({cut_line, 6'b0});
      wait_idle();
    end

    note("two core resets with a fill outstanding from before the first");
    fill_hold = 1;
    read_line(line_address(1150, 37));
    wait_cycles(60);
    core_reset();
    wait_init_done();
    core_reset();
    wait_init_done();
    wait_cycles(100);
    if (!sync_outstanding) fail("no synchronization request outstanding after the resets");
    fill_hold = 0;
    release_fills();
    read_line(line_address(1151, 37));
    read_line(line_address(1152, 38));
    wait_idle();

    note("a third reset after the synchronization answer, with a new fill outstanding");
    fill_hold = 1;
    read_line(line_address(1153, 37));
    wait_cycles(60);
    core_reset();
    wait_init_done();
    wait_cycles(100);
    fill_hold = 0;
    release_fills();
    read_line(line_address(1154, 37));
    read_line(line_address(1153, 37));
    wait_idle();
    note($sformatf("%0d synchronization requests", sync_requests));

    scan_capture_count();
    note("power-up after the capture count");
    start_bank();
    background_traffic(100, 96);
    wait_idle();
    read_back(96, 6, 10);
  endtask

  // Wait for an instant at which clk, pclk and tck are all low
  task automatic wait_clocks_low();
    forever begin
      @(negedge clk);
      if (!pclk && !tck) break;
    end
  endtask

  // Give one capture. Raise scan_en after a falling tck edge and drop it
  // before the next one, so that the shift gate never opens. At gate level a
  // shift pulse would move the chains instead of clocking the logic.
  task automatic capture_once();
    @(negedge tck);
    #1.0;
    scan_en = 1;
    #16.0;
    scan_en = 0;
    repeat (13) @(posedge tck);
    #1.0;
  endtask

  // Give captures until apb_irq (apb 1) or req_ready (apb 0) is high
  task automatic captures_until_high(bit apb, int limit, output int count);
    count = 0;
    while (!(apb ? apb_irq : req_ready) && count < limit) begin
      capture_once();
      count++;
    end
  endtask

  // Count capture pulses against edges measured in functional mode. A
  // synchronizer release takes two edges there and none in scan test. With
  // two pulses a capture, a count of edges after a reset is reached after
  // (edges - 2) / 2 captures, rounded up.
  task automatic scan_capture_count();
    int core_edges;
    int apb_edges;
    int expected;
    int captures;
    logic [43:0] address;

    watchdog_cycles = cycle + 60000;
    set_readiness(100, 100, 100, 1);
    wait_idle();

    note("functional reference: core edges from rst_n release to req_ready");
    @(posedge clk);
    core_reset();
    core_edges = 0;
    while (!req_ready && core_edges < 400) begin
      @(posedge clk);
      #0.05;
      core_edges++;
    end
    note($sformatf("req_ready %0d clk edges after rst_n release", core_edges));
    if (!req_ready) fail("req_ready did not rise after a core reset");
    wait_init_done();

    note("functional reference: pclk edges from presetn release to apb_irq");
    apb_write(REG_IRQ_ENABLE, 32'h20);
    address = line_address(5, 12);
    address[20:13] = ~bank_id;
    read_line(address);
    wait_idle();
    wait_irq_pin(1);
    @(posedge pclk);
    apb_reset();
    apb_edges = 0;
    while (!apb_irq && apb_edges < 40) begin
      @(posedge pclk);
      #0.05;
      apb_edges++;
    end
    note($sformatf("apb_irq %0d pclk edges after presetn release", apb_edges));
    if (!apb_irq) fail("apb_irq did not return after presetn");

    note("scan capture: each fall of scan_en gives two pulses, and the clocks stop between");
    checks_armed = 0;
    power_up_edges = 0;
    wait_clocks_low();
    test_mode = 1;
    repeat (8) @(posedge tck);

    // Clear apb_irq by presetn at one capture, then count captures until it returns
    presetn = 0;
    repeat (20) @(posedge tck);
    if (apb_irq !== 1) fail("apb_irq changed while the APB clock was stopped in scan capture");
    capture_once();
    if (apb_irq !== 0) fail("presetn did not clear apb_irq at the capture pulses");
    presetn = 1;
    repeat (20) @(posedge tck);
    if (apb_irq !== 0) fail("apb_irq rose while the APB clock was stopped in scan capture");
    captures_until_high(1, 10, captures);
    expected = (apb_edges - 2 + 1) / 2;
    note($sformatf("apb_irq back after %0d captures, %0d expected", captures, expected));
    if (captures != expected)
      fail($sformatf("apb_irq back after %0d captures, two pulses a capture give %0d", captures,
                     expected));

    // Pulse rst_n with the core clock stopped. req_ready falls with it and
    // returns with it, because no edge has cleared the register behind it.
    rst_n = 0;
    repeat (20) @(posedge tck);
    if (req_ready !== 0) fail("req_ready high with rst_n low in scan capture");
    rst_n = 1;
    repeat (20) @(posedge tck);
    if (req_ready !== 1) fail("req_ready changed while the core clock was stopped in scan capture");

    // Reset the core at one capture, then count captures until the tag arrays are clear
    rst_n = 0;
    repeat (20) @(posedge tck);
    capture_once();
    rst_n = 1;
    repeat (20) @(posedge tck);
    if (req_ready !== 0) fail("rst_n did not clear req_ready at the capture pulses");
    captures_until_high(0, 200, captures);
    expected = (core_edges - 2 + 1) / 2;
    note($sformatf("req_ready after %0d captures, %0d expected", captures, expected));
    if (captures != expected)
      fail($sformatf("req_ready after %0d captures, two pulses a capture give %0d", captures,
                     expected));

    wait_clocks_low();
    test_mode = 0;
  endtask
