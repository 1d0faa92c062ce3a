// Workload, latency, APB and random traffic tests

  // Random mixed requests over a pool of sets and tags
  task automatic random_traffic(int count, int first_set, int sets, int tags, int write_percent,
                                int flush_percent, int misroute_percent, int unique_percent = 30);
    logic [43:0] address;
    int roll;
    for (int i = 0; i < count; i++) begin
      address = line_address(1000 + random_range(0, tags - 1),
                             (first_set + random_range(0, sets - 1)) % 128);
      if (chance(misroute_percent)) address[20:13] = bank_id ^ 8'(random_range(1, 255));
      roll = random_range(0, 99);
      if (roll < write_percent) write_line(address, random_line());
      else if (roll < write_percent + flush_percent) flush_line(address);
      else read_line(address, chance(unique_percent) ? OP_READ_UNIQUE : OP_READ_SHARED);
      if (chance(5)) wait_cycles(random_range(1, 30));
    end
  endtask

  // Read back every line the bench knows, to compare the cache with the scoreboard
  task automatic read_back(int first_set, int sets, int tags);
    for (int set = first_set; set < first_set + sets; set++)
      for (int tag = 0; tag < tags; tag++)
        read_line(line_address(1000 + tag, set % 128));
    wait_idle();
  endtask

  task automatic read_known_lines();
    line_addr_t known [$];
    foreach (lines[line]) known.push_back(line);
    foreach (known[i]) read_line({known[i], 6'b0});
    wait_idle(40000);
  endtask

  task automatic test_workload();
    longint window_start_cycle;
    longint window_start_bytes;
    longint window_cycles;
    longint window_bytes;
    real    bytes_per_cycle;
    real    bandwidth;
    int     reads;
    int     writes;
    longint writes_start;
    longint window_writes;

    watchdog_cycles = 40000;
    start_bank();

    // Fill two lines in every set, so that every read hits
    for (int set = 0; set < 128; set++)
      for (int tag = 0; tag < 2; tag++)
        write_line(line_address(500 + tag, set), random_line());
    wait_idle();
    note("256 lines written, streaming read hits with the scrubber on");

    reads = 6400;
    fork
      begin
        for (int i = 0; i < reads; i++)
          read_line(line_address(500 + (i / 128) % 2, i % 128),
                    i % 3 == 0 ? OP_READ_UNIQUE : OP_READ_SHARED);
      end
      begin
        // Measure from the 400th response, well past start-up
        // The same window gives the activity for power
        wait (responses_done >= 256 + 400);
        window_start_cycle = cycle;
        window_start_bytes = read_bytes;
        $display("FIGURE read_window_start_ns %.0f", $realtime);
        wait (responses_done >= 256 + reads - 100);
        window_cycles = cycle - window_start_cycle;
        window_bytes = read_bytes - window_start_bytes;
        $display("FIGURE read_window_end_ns %.0f", $realtime);
      end
    join
    wait_idle();

    bytes_per_cycle = real'(window_bytes) / real'(window_cycles);
    bandwidth = bytes_per_cycle / period_ns;
    note($sformatf("%0d bytes in %0d cycles, %.3f bytes a cycle", window_bytes, window_cycles,
                   bytes_per_cycle));
    $display("FIGURE read_bandwidth_gbps %.2f", bandwidth);

    // One forced patrol slot in 1,025 leaves 31.97 bytes a cycle
    if (bytes_per_cycle < 31.9)
      fail($sformatf("sustained read hits deliver %.3f bytes a cycle, below one line every two cycles",
                     bytes_per_cycle));

    // Stream write-line hits to the same lines, both beats back to back
    note("streaming write-line hits with the scrubber on");
    writes = 3000;
    writes_start = responses_done;
    fork
      begin
        for (int i = 0; i < writes; i++)
          write_line(line_address(500 + (i / 128) % 2, i % 128), random_line());
      end
      begin
        wait (responses_done >= writes_start + 400);
        window_start_cycle = cycle;
        window_writes = responses_done;
        wait (responses_done >= writes_start + writes - 100);
        window_cycles = cycle - window_start_cycle;
        window_writes = responses_done - window_writes;
      end
    join
    wait_idle();

    bytes_per_cycle = real'(64 * window_writes) / real'(window_cycles);
    bandwidth = bytes_per_cycle / period_ns;
    note($sformatf("%0d write-lines in %0d cycles, %.4f cycles each", window_writes, window_cycles,
                   real'(window_cycles) / real'(window_writes)));
    $display("FIGURE write_bandwidth_gbps %.2f", bandwidth);
    if (bytes_per_cycle < 31.9)
      fail($sformatf("sustained write-line hits move %.3f bytes a cycle, below one line every two cycles",
                     bytes_per_cycle));

    // Read the written lines back against the scoreboard
    for (int i = 0; i < 256; i++) read_line(line_address(500 + i / 128, i % 128));
    wait_idle();
    expect_no_errors();
  endtask

  task automatic test_latency();
    request_record request;
    request_record miss;
    logic [43:0] miss_address;
    longint fills_before;
    int worst [2];
    int latency;
    int phase;

    watchdog_cycles = 20000;
    start_bank();

    // Stop the patrol, so that nothing else is in flight
    apb_write(REG_CTRL, 32'h0);
    for (int i = 0; i < 4; i++) write_line(line_address(40 + i, 7 + i), random_line());
    wait_idle();

    worst[0] = 0;
    worst[1] = 0;
    for (int trial = 0; trial < 16; trial++) begin
      wait_cycles(2 + trial % 7);
      request = new(OP_READ_SHARED, line_address(40 + trial % 4, 7 + trial % 4), '0);
      send(request);
      wait_idle();
      latency = int'(request.first_beat_cycle - request.transfer_cycle);
      phase = int'(request.transfer_cycle % 2);
      note($sformatf("read hit arriving in cycle %0d: first beat in cycle %0d", request.transfer_cycle,
                     latency));
      if (latency > worst[phase]) worst[phase] = latency;
      if (latency != 7)
        fail($sformatf("read hit latency %0d cycles, the interface states 7", latency));
    end
    note($sformatf("worst latency %0d at even arrival, %0d at odd arrival", worst[0], worst[1]));
    if (worst[0] == 0 || worst[1] == 0) fail("both arrival phases were not measured");
    $display("FIGURE hit_latency_cycles %0d", worst[0] > worst[1] ? worst[0] : worst[1]);
    if (worst[0] > 8 || worst[1] > 8) fail("hit latency above 8 cycles");

    // Bound a miss under a stream of hits to other sets (design review R4).
    // The buffered fill must take the next slot, so the miss is answered
    // within the fill latency and a few slots, not after the stream ends.
    note("a miss under a stream of read hits");
    fill_latency_min = 20;
    fill_latency_max = 20;
    for (int i = 0; i < 40; i++) read_line(line_address(40 + i % 4, 7 + i % 4));
    miss_address = line_address(60, 20);
    miss = new(OP_READ_SHARED, miss_address, '0);
    fills_before = fill_requests;
    send(miss);
    for (int i = 0; i < 160; i++) read_line(line_address(40 + i % 4, 7 + i % 4));
    wait_idle();
    latency = int'(miss.first_beat_cycle - miss.transfer_cycle);
    note($sformatf("miss under hits: first beat %0d cycles after the request, %0d hits behind it",
                   latency, 160));
    if (fill_requests != fills_before + 1)
      fail($sformatf("%0d fill requests for one miss", fill_requests - fills_before));
    if (latency > 60)
      fail($sformatf("a miss under a hit stream waited %0d cycles for its fill", latency));
    expect_no_errors();
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 60000;
    start_bank();
    apb_write(REG_SCRUB_INTERVAL, 32'd8);

    // Slow fills, every ready toggling in long and short stretches
    fill_latency_min = 30;
    fill_latency_max = 250;
    set_readiness(60, 50, 40, 12);
    request_gap = 0;
    note("random traffic with back-pressure on every channel");
    random_traffic(700, 20, 10, 14, 35, 8, 2);
    wait_idle(40000);

    note("short stretches");
    set_readiness(75, 70, 60, 3);
    fill_latency_min = 1;
    fill_latency_max = 20;
    random_traffic(500, 40, 6, 12, 40, 10, 2);
    wait_idle(40000);

    set_readiness(100, 100, 100, 1);
    read_back(20, 10, 14);
    read_back(40, 6, 12);
    expect_no_errors();
  endtask

  task automatic test_random();
    logic [31:0] status;
    watchdog_cycles = 90000;
    start_bank();
    apb_write(REG_SCRUB_INTERVAL, 32'(random_range(1, 16)));
    fill_latency_min = random_range(1, 20);
    fill_latency_max = fill_latency_min + random_range(0, 150);
    set_readiness(random_range(50, 100), random_range(40, 100), random_range(40, 100),
                  random_range(1, 10));
    note($sformatf("fill latency %0d to %0d cycles", fill_latency_min, fill_latency_max));

    for (int round = 0; round < 4; round++) begin
      request_gap = random_range(0, 2);
      random_traffic(400, random_range(0, 127), random_range(2, 12), random_range(4, 14),
                     random_range(10, 50), random_range(0, 15), 2);
      note($sformatf("round %0d queued", round));
    end
    wait_idle(40000);
    set_readiness(100, 100, 100, 1);
    apb_read(REG_STATUS, status);
    if (!status[0]) fail("INIT_DONE low during traffic");

    // Compare the whole pool with the scoreboard
    read_known_lines();
    expect_no_errors();
  endtask
