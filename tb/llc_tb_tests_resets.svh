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

    note("rst_n between the two beats of a write-line");
    tap_reset();
    set_readiness(100, 100, 100, 1);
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
      wb_ready = 0;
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

    scan_clock_check();
    note("power-up after scan test");
    start_bank();
    background_traffic(200, 90);
    wait_idle();
    read_back(90, 6, 10);
  endtask

  task automatic tck_high_edge(int count);
    repeat (count) @(posedge tck);
    #2.0;
  endtask

  // Check the scan clocks from outside. In shift the core runs on tck and
  // clears its tag arrays. In capture it gets two clk pulses after each fall
  // of scan_en, too few to finish.
  task automatic scan_clock_check();
    int shift_cycles;

    note("scan clocks: shift runs the core on tck, capture stops it after two pulses");
    wait_idle();
    checks_armed = 0;
    power_up_edges = 0;
    tck_high_edge(1);
    test_mode = 1;
    scan_en = 1;
    tck_high_edge(8);
    rst_n = 0;
    tck_high_edge(4);
    scan_en = 0;
    tck_high_edge(1);
    rst_n = 1;

    // Hold capture longer than the initialization takes on tck, and try an
    // APB access once the two capture pulses have passed; it must not end
    // while its clocks are stopped
    tck_high_edge(20);
    @(negedge pclk);
    apb_psel = 1;
    apb_paddr = REG_ID;
    apb_pwrite = 0;
    @(negedge pclk);
    apb_penable = 1;
    repeat (400) begin
      @(posedge pclk);
      if (apb_pready) begin
        fail("an APB access ended while scan capture had stopped the clocks");
        break;
      end
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    tck_high_edge(1);
    if (req_ready) fail("the core left its reset initialization in scan capture");

    scan_en = 1;
    shift_cycles = 0;
    while (!req_ready && shift_cycles < 600) begin
      tck_high_edge(1);
      shift_cycles++;
    end
    note($sformatf("ready after %0d tck cycles of shift", shift_cycles));
    if (!req_ready) fail("the core did not finish its reset initialization on the shift clock");
    else if (shift_cycles < 100) fail("the core finished its initialization in too few shift cycles");

    scan_en = 0;
    tck_high_edge(12);
    scan_en = 1;
    tck_high_edge(2);
    test_mode = 0;
    scan_en = 0;
  endtask
