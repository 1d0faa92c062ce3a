// Miss, fill, writeback and hazard tests

  task automatic wait_writeback_offered(int limit, output line_addr_t line);
    longint start;
    start = cycle;
    line = '0;
    while (!wb_valid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no writeback offered within %0d cycles", limit));
        return;
      end
    end
    line = wb_addr;
  endtask

  function automatic int line_fills_outstanding();
    int count;
    count = 0;
    foreach (fill_queue[i]) if (fill_queue[i].id != 4) count++;
    return count;
  endfunction

  task automatic test_miss();
    line_addr_t victim;
    line_addr_t victims [8];
    longint fills_before;
    longint writebacks_before;

    watchdog_cycles = 60000;
    start_bank();

    note("dirty victim held by wb_ready low, then a read of the victim");
    fill_set_dirty(30, 100, 8);
    wait_idle();
    set_readiness(100, 100, 0, 1);
    read_line(line_address(108, 30));
    wait_writeback_offered(400, victim);
    note($sformatf("victim %h waits on wb_ready", victim));
    read_line({victim, 6'b0});
    read_line(line_address(109, 30), OP_READ_UNIQUE);
    wait_cycles(400);
    set_readiness(100, 100, 100, 1);
    wait_idle();
    for (int i = 0; i < 10; i++) read_line(line_address(100 + i, 30));
    wait_idle();

    note("write-line to the victim of an outstanding miss, each way in turn");
    for (int trial = 0; trial < 8; trial++) begin
      fill_set_dirty(40 + trial, 100, 8);
      wait_idle();
      writebacks_before = writebacks;
      read_line(line_address(108, 40 + trial));
      write_line(line_address(100 + trial, 40 + trial), random_line());
      read_line(line_address(100 + trial, 40 + trial));
      wait_idle();
      victims[trial] = writebacks > writebacks_before ? writeback_log[writebacks_before] : '0;
      for (int i = 0; i < 9; i++) read_line(line_address(100 + i, 40 + trial));
      wait_idle();
    end
    for (int trial = 0; trial < 8; trial++)
      if (victims[trial] == line_of(line_address(100 + trial, 40 + trial)))
        note($sformatf("trial %0d wrote to the victim of the miss", trial));

    note("flush every dirty line of a set");
    for (int i = 0; i < 10; i++) flush_line(line_address(100 + i, 30));
    wait_idle();
    for (int i = 0; i < 10; i++) read_line(line_address(100 + i, 30));
    wait_idle();

    note("set with every way retired");
    fill_set_dirty(50, 100, 3);
    wait_idle();
    for (int way = 0; way < 8; way++) fmap_command(FMAP_RETIRE_LINE, 50, way, 0);
    sram_fault_pkg::clear_activity();
    fills_before = fill_requests;
    writebacks_before = writebacks;
    read_line(line_address(700, 50));
    read_line(line_address(101, 50), OP_READ_UNIQUE);
    wait_idle();
    if (fill_requests - fills_before != 2) fail("reads in a set with no way were not filled");
    write_line(line_address(701, 50), random_line());
    wait_idle();
    if (writebacks - writebacks_before != 1 ||
        writeback_log[writebacks - 1] != line_of(line_address(701, 50)))
      fail("write-line in a set with no way was not sent to the writeback channel");
    read_line(line_address(701, 50));
    read_line(line_address(700, 50));
    wait_idle();
    for (int way = 0; way < 8; way++) check_not_allocated(50, way, "set with every way retired");
    for (int way = 0; way < 8; way++) fmap_command(FMAP_RESTORE_LINE, 50, way, 0);
    read_line(line_address(701, 50));
    wait_idle();

    note("four misses outstanding, a fifth waits");
    fill_hold = 1;
    for (int i = 0; i < 6; i++) read_line(line_address(800 + i, 100 + i));
    wait_cycles(300);
    if (line_fills_outstanding() != 4)
      fail($sformatf("%0d line fills outstanding with six misses waiting", line_fills_outstanding()));
    fill_hold = 0;
    fill_random_order = 1;
    release_fills();
    wait_idle();
    if (line_fills_max != 4) fail($sformatf("at most %0d line fills were outstanding", line_fills_max));

    note("misses across many sets with fills in any order");
    fill_latency_min = 5;
    fill_latency_max = 120;
    random_traffic(600, 0, 128, 3, 30, 5, 0);
    wait_idle();
    expect_no_errors();
  endtask

  // Touch every way of a set but one, in an order that leaves tree
  // pseudo-LRU pointing at it: sibling, sibling pair, then the other half
  task automatic point_lru_at(int set, int target, int way_tags [8]);
    int order [7];
    int count;
    order[0] = target ^ 1;
    order[1] = (target ^ 2) & ~1;
    order[2] = ((target ^ 2) & ~1) + 1;
    count = 3;
    for (int way = 0; way < 8; way++) begin
      if ((way >> 2) != (target >> 2)) begin
        order[count] = way;
        count++;
      end
    end
    foreach (order[i]) read_line(line_address(way_tags[order[i]], set));
  endtask

  task automatic test_hazards();
    int way;
    int way_tags [8];
    int targets [2] = '{0, 6};
    int set;
    longint writebacks_before;

    watchdog_cycles = 60000;
    start_bank();

    note("partner ways of one tag row written back to back");
    for (int i = 0; i < 8; i++) begin
      fetch_line(line_address(900 + i, 80), way);
      way_tags[way] = 900 + i;
    end
    for (int pair = 0; pair < 4; pair++) begin
      write_line(line_address(way_tags[2 * pair], 80), random_line());
      write_line(line_address(way_tags[2 * pair + 1], 80), random_line());
    end
    wait_idle();
    for (int pair = 0; pair < 4; pair++) begin
      write_line(line_address(way_tags[2 * pair + 1], 80), random_line());
      read_line(line_address(way_tags[2 * pair], 80), OP_READ_UNIQUE);
      write_line(line_address(way_tags[2 * pair], 80), random_line());
    end
    for (int i = 0; i < 8; i++) flush_line(line_address(900 + i, 80));
    wait_idle();
    for (int i = 0; i < 8; i++) read_line(line_address(900 + i, 80));
    wait_idle();

    note("pseudo-LRU updates of back-to-back hits to one set");
    apb_write(REG_CTRL, 32'h0);
    foreach (targets[t]) begin
      set = 86 + t;
      for (int i = 0; i < 8; i++) begin
        place_line(line_address(950 + i, set), random_line(), way);
        way_tags[way] = 950 + i;
      end
      point_lru_at(set, targets[t], way_tags);
      wait_idle();
      writebacks_before = writebacks;
      read_line(line_address(960, set));
      wait_idle();
      if (writebacks == writebacks_before)
        fail($sformatf("miss in full dirty set %0d wrote nothing back", set));
      else if (writeback_log[writebacks_before] != line_of(line_address(way_tags[targets[t]], set)))
        fail($sformatf("miss in set %0d evicted %h, pseudo-LRU points at way %0d (%h)", set,
                       writeback_log[writebacks_before], targets[t],
                       line_of(line_address(way_tags[targets[t]], set))));
    end
    apb_write(REG_CTRL, 32'h1);

    model_counterexamples();
    clear_irq();
    apb_write(REG_LOG_COUNT, 32'h0);

    note("same-set and same-line mixes back to back");
    request_gap = 0;
    random_traffic(500, 120, 1, 3, 45, 10, 0, 50);
    random_traffic(500, 110, 2, 9, 40, 10, 0, 50);
    wait_idle();
    set_readiness(70, 80, 70, 4);
    random_traffic(400, 120, 1, 10, 45, 10, 0, 50);
    wait_idle();
    set_readiness(100, 100, 100, 1);
    read_back(120, 1, 10);
    read_back(110, 2, 9);
    expect_no_errors();
  endtask

  // Leave only the ways in keep allocatable in a set
  task automatic retire_ways_except(int set, logic [7:0] keep, int op);
    for (int way = 0; way < 8; way++)
      if (!keep[way]) fmap_command(op, set, way, 0);
  endtask

  task automatic model_counterexamples();
    int way;
    int way_tags [8];
    logic [31:0] value;
    logic [43:0] first;
    line_addr_t victim;

    note("partner tag write from a miss victim right after a write-line hit");
    for (int i = 0; i < 2; i++) begin
      place_line(line_address(1200 + i, 91), random_line(), way);
      way_tags[i] = way;
    end
    if (way_tags[0] / 2 != way_tags[1] / 2) note("the two lines are not partner ways");
    retire_ways_except(91, 8'(1 << way_tags[0]) | 8'(1 << way_tags[1]), FMAP_RETIRE_LINE);
    write_line(line_address(1201, 91), random_line());
    read_line(line_address(1202, 91));
    wait_idle();
    flush_line(line_address(1201, 91));
    read_line(line_address(1201, 91));
    read_line(line_address(1200, 91));
    wait_idle();
    retire_ways_except(91, 8'(1 << way_tags[0]) | 8'(1 << way_tags[1]), FMAP_RESTORE_LINE);

    note("a correction for a way that a miss refills is cancelled");
    first = line_address(1210, 92);
    place_line(first, random_line(), way);
    retire_ways_except(92, 8'(1 << way), FMAP_RETIRE_LINE);
    flip_data(92, way, 0, 2, 39'h1 << 5);
    read_line(first);
    write_line(line_address(1211, 92), random_line());
    for (int i = 0; i < 30; i++) read_line(line_address(950 + i % 8, 86));
    read_line(line_address(1211, 92));
    wait_idle();
    wait_cycles(300);
    read_line(line_address(1211, 92));
    read_line(first);
    wait_idle();
    retire_ways_except(92, 8'(1 << way), FMAP_RESTORE_LINE);

    note("dirty victims while wb_ready is held low");
    for (int set = 93; set < 97; set++) fill_set_dirty(set, 1220, 8);
    wait_idle();
    wb_ready_control.percent = 0;
    for (int set = 93; set < 97; set++) read_line(line_address(1230, set));
    write_line(line_address(1231, 93), random_line());
    read_line(line_address(1232, 94));
    wait_cycles(600);
    wb_ready_control.percent = 100;
    wait_idle();
    for (int set = 93; set < 97; set++)
      for (int i = 0; i < 8; i++) read_line(line_address(1220 + i, set));
    wait_idle();

    note("fault-map retire of a way reserved by a miss");
    for (int i = 0; i < 8; i++) begin
      place_line(line_address(1240 + i, 97), random_line(), way);
      way_tags[way] = 1240 + i;
    end
    point_lru_at(97, 3, way_tags);
    wait_idle();
    fill_hold = 1;
    read_line(line_address(1250, 97));
    wait_cycles(100);
    apb_write(REG_FMAP_CMD, {14'b0, 5'd0, 3'd3, 7'd97, 3'(FMAP_RETIRE_LINE)});
    wait_cycles(400);
    fill_hold = 0;
    release_fills();
    wait_status(1, 0, 20000);
    wait_idle();
    sram_fault_pkg::clear_activity();
    for (int i = 0; i < 10; i++) write_line(line_address(1260 + i, 97), random_line());
    read_line(line_address(1250, 97));
    wait_idle();
    check_not_allocated(97, 3, "retired while reserved");
    fmap_lines(97, value);
    if (!value[3]) fail($sformatf("FMAP_LINES %h after retiring way 3 of set 97", value));
    fmap_command(FMAP_RESTORE_LINE, 97, 3, 0);

    note("flush of a line whose eviction writeback waits on wb_ready");
    fill_set_dirty(98, 1270, 8);
    wait_idle();
    wb_ready_control.percent = 0;
    read_line(line_address(1280, 98));
    wait_writeback_offered(400, victim);
    flush_line({victim, 6'b0});
    wait_cycles(300);
    wb_ready_control.percent = 100;
    wait_idle();
    read_line({victim, 6'b0});
    wait_idle();
  endtask
