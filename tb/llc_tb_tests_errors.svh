// Error injection and migration tests

  task automatic wait_irq_bit(int bit_index, int limit_cycles);
    logic [31:0] value;
    longint start;
    start = cycle;
    forever begin
      apb_read(REG_IRQ_STATUS, value);
      if (value[bit_index]) return;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("IRQ_STATUS bit %0d not set within %0d cycles", bit_index, limit_cycles));
        return;
      end
    end
  endtask

  task automatic expect_log(int kind, int set, int way);
    logic [31:0] value;
    apb_read(REG_LOG_INFO, value);
    if (value[3:0] != 4'(kind) || value[10:4] != 7'(set) || (way >= 0 && value[13:11] != 3'(way)))
      fail($sformatf("LOG_INFO %h, expected kind %0d set %0d way %0d", value, kind, set, way));
  endtask

  task automatic expect_tag_loss(int set, bit value);
    logic [31:0] lines_value;
    fmap_lines(set, lines_value);
    if (lines_value[16] != value)
      fail($sformatf("tag-loss flag of set %0d is %0d, expected %0d (FMAP_LINES %h)", set,
                     lines_value[16], value, lines_value));
  endtask

  function automatic int single_spare_entry(logic [31:0] valid);
    for (int entry = 0; entry < 32; entry++) if (valid[entry]) return entry;
    return -1;
  endfunction

  // Corrected errors on one line, one a read, until the line moves to a spare
  task automatic migrate_by_reads(logic [43:0] address, int way, output int entry);
    logic [31:0] valid_before;
    logic [31:0] valid_after;
    int set;
    set = int'(address[12:6]);
    apb_read(REG_SPARE_VALID, valid_before);
    clear_irq();
    for (int round = 0; round < 6; round++) begin
      flip_data(set, way, round % 2, round % 8, 39'h1 << (round * 5));
      read_line(address);
      wait_idle();
    end
    wait_irq_bit(IRQ_MIGRATED, 6000);
    apb_read(REG_SPARE_VALID, valid_after);
    entry = single_spare_entry(valid_after & ~valid_before);
    if (entry < 0) fail($sformatf("line %h migrated to no new spare entry", address));
    note($sformatf("line %h moved to spare entry %0d", address, entry));
  endtask

  task automatic test_errors();
    logic [31:0] value;
    logic [43:0] address;
    logic [43:0] other;
    request_record request;
    longint fills_before;
    int way;
    int way_other;
    int way_tags [8];
    int entry;
    int spare_lines;
    bit seen;
    longint writebacks_before;

    watchdog_cycles = 80000;
    start_bank();
    apb_write(REG_SCRUB_INTERVAL, 32'd1);

    note("single-bit tag error");
    address = line_address(11, 2);
    place_line(address, random_line(), way);
    clear_irq();
    flip_tag(2, way, 32'h1 << 5);
    read_line(address);
    wait_idle();
    check_irq(7'h01, 7'h03);
    expect_log(3, 2, way);

    note("single-bit tag errors in every bit of every way");

    // Flip one column in every way, then flush and place new lines, so that
    // no word gathers two errors while its correction waits to be written back
    for (int column = 0; column < 32; column++) begin
      for (int i = 0; i < 8; i++) begin
        place_line(line_address(300 + 8 * column + i, 22 + column % 4), random_line(), way);
        way_tags[way] = 300 + 8 * column + i;
      end
      for (int way_index = 0; way_index < 8; way_index++) begin
        flip_tag(22 + column % 4, way_index, 32'h1 << column);
        read_line(line_address(way_tags[way_index], 22 + column % 4));
      end
      for (int i = 0; i < 8; i++) flush_line(line_address(300 + 8 * column + i, 22 + column % 4));
      wait_idle();
    end

    note("single-bit data error");
    address = line_address(12, 3);
    place_line(address, random_line(), way);
    clear_irq();
    flip_data(3, way, 1, 6, 39'h1 << 20);
    read_line(address);
    wait_idle();
    check_irq(7'h01, 7'h03);
    expect_log(1, 3, way);

    note("double-bit data error in a read");
    address = line_address(13, 4);
    place_line(address, random_line(), way);
    apb_write(REG_LOG_COUNT, 32'h0);
    clear_irq();
    flip_data(4, way, 0, 1, 39'h204);
    find_line(line_of(address)).policy[0] = MUST_FAIL;
    read_line(address);
    read_line(address, OP_READ_UNIQUE);
    wait_idle();
    check_irq(7'h02, 7'h02);
    expect_log(2, 4, way);
    apb_read(REG_LOG_COUNT, value);
    if (value[31:16] == 0) fail($sformatf("LOG_COUNT %h after uncorrectable reads", value));
    write_line(address, random_line());
    read_line(address);
    wait_idle();

    note("single and double errors in dirty victims");
    address = line_address(14, 5);
    place_line(address, random_line(), way);
    flip_data(5, way, 1, 3, 39'h3);
    find_line(line_of(address)).policy[1] = MUST_FAIL;
    other = line_address(15, 105);
    place_line(other, random_line(), way_other);
    flip_data(105, way_other, 0, 7, 39'h1 << 30);
    fill_set_dirty(5, 20, 16);
    fill_set_dirty(105, 20, 16);
    wait_idle();
    seen = 0;
    foreach (writeback_log[i]) if (writeback_log[i] == line_of(address)) seen = 1;
    if (!seen) fail("the damaged victim was never written back");
    if (!find_line(line_of(address)).memory_poison[1])
      fail("victim with an uncorrectable word left without wb_err");
    if (find_line(line_of(other)).memory_version[0] != find_line(line_of(other)).last())
      fail("victim with a corrected word was not written back whole");
    read_line(address);
    read_line(other);
    wait_idle();

    note("fill_err");
    address = line_address(16, 6);
    fill_error_beats[line_of(address)] = 1;
    clear_irq();
    read_expecting(address, MUST_FAIL, GOOD, 0, request);
    wait_idle();
    check_irq(7'h02, 7'h02);
    expect_log(7, 6, -1);
    read_expecting(address, MUST_FAIL, GOOD, 0, request);
    wait_cycles(3000);
    read_expecting(address, MUST_FAIL, GOOD, 0, request);
    write_line(address, random_line());
    read_line(address);
    wait_idle();

    note("uncorrectable tag of a dirty line: tag loss");
    address = line_address(17, 7);
    other = line_address(18, 7);
    place_line(address, random_line(), way);
    place_line(other, random_line(), way_other);
    clear_irq();
    flip_tag(7, way, 32'h1008);
    read_line(other);
    wait_idle();
    check_irq(7'h10, 7'h10);
    expect_log(4, 7, way);
    expect_tag_loss(7, 1);

    // The damaged line's data is lost, and misses in the set answer rsp_err
    fills_before = fill_requests;
    read_expecting(address, MUST_FAIL, MUST_FAIL, 1, request);
    read_expecting(line_address(19, 7), MUST_FAIL, MUST_FAIL, 1, request);
    read_line(other);
    wait_idle();
    if (fill_requests != fills_before) fail("a read miss in a set with tag loss was filled");
    find_line(line_of(address)).revert_to_memory();

    // Allocate until the damaged way is retired as a victim, then clear the flag
    for (int i = 0; i < 16; i++) write_line(line_address(30 + i, 7), random_line());
    wait_idle();
    foreach (writeback_log[i])
      if (writeback_log[i] == line_of(address)) fail("a victim with a damaged tag was written back");
    fmap_lines(7, value);
    if (!value[way]) fail($sformatf("damaged way %0d not retired (FMAP_LINES %h)", way, value));
    expect_log(8, 7, way);
    apb_write(REG_LOSS_CLEAR, 32'd7);
    expect_tag_loss(7, 0);
    read_line(address);
    read_line(line_address(19, 7));
    wait_idle();
    expect_tag_loss(7, 0);

    note("a damaged tag in each way is retired as a victim without a writeback");
    for (int target = 0; target < 8; target++) begin
      for (int i = 0; i < 8; i++) begin
        place_line(line_address(130 + i, 100 + target), random_line(), way);
        way_tags[way] = 130 + i;
      end
      address = line_address(way_tags[target], 100 + target);
      flip_tag(100 + target, target, 32'h0000_0102 << target);
      read_line(line_address(way_tags[target ^ 4], 100 + target));
      wait_idle();
      find_line(line_of(address)).revert_to_memory();
      writebacks_before = writebacks;
      for (int i = 0; i < 16; i++) write_line(line_address(140 + i, 100 + target), random_line());
      wait_idle();
      for (longint i = writebacks_before; i < writebacks; i++)
        if (writeback_log[i] == line_of(address)) fail("a victim with a damaged tag was written back");
      fmap_lines(100 + target, value);
      if (value[7:0] != 8'(1 << target))
        fail($sformatf("damaged way %0d of set %0d: FMAP_LINES %h", target, 100 + target, value));
      apb_write(REG_LOSS_CLEAR, 32'(100 + target));
    end

    note("partner way of an uncorrectable tag keeps its raw bits");

    // Stop the patrol, which would find the damaged entry between the clear
    // and the check
    apb_write(REG_CTRL, 32'h0);
    for (int i = 0; i < 8; i++) begin
      place_line(line_address(40 + i, 9), random_line(), way);
      way_tags[way] = 40 + i;
    end
    flip_tag(9, 1, 32'h0041_0000);
    read_line(line_address(way_tags[0], 9));
    wait_idle();
    note("partner tag damaged");
    expect_tag_loss(9, 1);
    write_line(line_address(way_tags[0], 9), random_line());
    wait_idle();
    apb_write(REG_LOSS_CLEAR, 32'h8000_0000);
    expect_tag_loss(9, 0);
    read_line(line_address(way_tags[0], 9));
    wait_idle();
    expect_tag_loss(9, 1);
    find_line(line_of(line_address(way_tags[1], 9))).revert_to_memory();
    apb_write(REG_LOSS_CLEAR, 32'd9);
    apb_write(REG_CTRL, 32'h1);

    deferred_response_after_tag_loss();

    note("errors in a spare line");
    address = line_address(50, 10);
    place_line(address, random_line(), way);
    migrate_by_reads(address, way, entry);
    read_line(address);
    wait_idle();

    // Stop the patrol, whose visits to the poisoned line of set 5 would log
    // between the read and the check
    apb_write(REG_CTRL, 32'h0);
    clear_irq();
    flip_spare(entry, 0, 256'h1 << 77);
    read_line(address);
    wait_idle();
    check_irq(7'h01, 7'h03);
    expect_log(5, 10, -1);
    clear_irq();
    flip_spare(entry, 1, (256'h1 << 3) | (256'h1 << 50));
    find_line(line_of(address)).policy[1] = MUST_FAIL;
    read_line(address);
    wait_idle();
    check_irq(7'h02, 7'h02);
    expect_log(6, 10, -1);
    write_line(address, random_line());
    read_line(address);
    wait_idle();
    apb_write(REG_CTRL, 32'h1);

    watchdog_cycles = cycle + 70000;
    fill_errors_on_both_beats();
    fill_every_spare_entry(spare_lines);
    spare_bad_during_migration(spare_lines);
  endtask

  // A deferred-response slot reads no tags, so it must not act on the
  // entries that the lookup before it left in the compare stage. The flush's
  // writeback is held and then released a little later each time, until its
  // response takes the slot right after a lookup of a set with a damaged tag.
  task automatic deferred_response_after_tag_loss();
    logic [31:0]   value;
    logic [31:0]   count_alone;
    logic [43:0]   probe;
    logic [43:0]   damaged;
    logic [43:0]   dirty;
    request_record lookup;
    request_record deferred;
    longint        start;
    longint        fills_before;
    longint        distance;
    int            way;
    int            damaged_way;
    int            adjacent;
    string         adjacent_gaps;
    int            flush_set = 33;
    int            lookup_set = 34;

    note("deferred response in the slot after a lookup that finds a damaged tag");

    // Stop the patrol, which would find the damaged entry itself and take
    // slots between the lookup and the response
    apb_write(REG_CTRL, 32'h0);
    probe = line_address(60, lookup_set);
    damaged = line_address(61, lookup_set);
    place_line(probe, random_line(), way);
    place_line(damaged, random_line(), damaged_way);
    flip_tag(lookup_set, damaged_way, 32'h0280_0000);

    // Measure what one lookup of the set logs on its own
    apb_write(REG_LOG_COUNT, 32'h0);
    clear_irq();
    read_line(probe);
    wait_idle();
    find_line(line_of(damaged)).revert_to_memory();
    expect_tag_loss(lookup_set, 1);
    check_irq(7'h12, 7'h12);
    expect_log(4, lookup_set, damaged_way);
    apb_read(REG_LOG_COUNT, count_alone);
    if (count_alone[31:16] == 0) fail($sformatf("LOG_COUNT %h after a lookup that found a damaged tag", count_alone));

    dirty = line_address(62, flush_set);
    adjacent = 0;
    adjacent_gaps = "";
    for (int gap = 0; gap < 8; gap++) begin
      write_line(dirty, random_line());
      wait_idle();
      apb_write(REG_LOSS_CLEAR, 32'(flush_set));
      apb_write(REG_LOSS_CLEAR, 32'(lookup_set));
      apb_write(REG_LOG_COUNT, 32'h0);
      clear_irq();

      // Hold the flush's writeback, so that its response waits for a slot
      wb_ready_control.percent = 0;
      wait_cycles(2);
      deferred = new(OP_FLUSH, dirty, '0);
      send(deferred);
      start = cycle;
      while (!wb_valid && cycle - start < 200) @(posedge clk);
      if (!wb_valid) fail("the flush of a dirty line offered no writeback");

      // Queue the lookup, then let the writeback go after gap cycles
      lookup = new(OP_READ_SHARED, probe, '0);
      send(lookup);
      wait_cycles(gap);
      wb_ready_control.percent = 100;
      wait_idle();

      // Both responses leave seven cycles after their slots start, and slots
      // start at least two cycles apart, so a distance below four means that
      // no slot came between them
      distance = deferred.first_beat_cycle - lookup.first_beat_cycle;
      note($sformatf("writeback released %0d cycles after the lookup was queued: flush answered %0d cycles after the read",
                     gap, distance));
      if (distance > 0 && distance < 4) begin
        adjacent++;
        adjacent_gaps = {adjacent_gaps, $sformatf(" %0d", gap)};
      end

      // Only the lookup logs the damaged entry, against its own set
      expect_tag_loss(flush_set, 0);
      expect_tag_loss(lookup_set, 1);
      check_irq(7'h12, 7'h12);
      expect_log(4, lookup_set, damaged_way);
      apb_read(REG_LOG_COUNT, value);
      if (value != count_alone)
        fail($sformatf("LOG_COUNT %h after the lookup and the deferred response, %h after the lookup alone",
                       value, count_alone));

      // A miss in the flushed set is filled, not answered with rsp_err
      fills_before = fill_requests;
      read_line(line_address(70 + gap, flush_set));
      wait_idle();
      if (fill_requests == fills_before) fail($sformatf("a read miss in set %0d was not filled", flush_set));
    end
    note($sformatf("deferred response in the slot right after the lookup for release gaps%s", adjacent_gaps));
    if (adjacent == 0) fail("the deferred response never took the slot right after the lookup");

    // Retire the damaged way as a victim and clear the flag
    for (int i = 0; i < 16; i++) write_line(line_address(80 + i, lookup_set), random_line());
    wait_idle();
    fmap_lines(lookup_set, value);
    if (!value[damaged_way]) fail($sformatf("damaged way %0d not retired (FMAP_LINES %h)", damaged_way, value));
    apb_write(REG_LOSS_CLEAR, 32'(lookup_set));
    apb_write(REG_CTRL, 32'h1);
  endtask

  // A fill beat with fill_err answers rsp_err, whichever data macro holds
  // the damaged word, both on the fill and on later reads
  task automatic fill_errors_on_both_beats();
    logic [43:0] address;
    request_record request;

    note("fill_err on both beats of twelve lines");
    clear_irq();
    for (int i = 0; i < 12; i++) begin
      address = line_address(2000 + i, 110 + i);
      fill_error_beats[line_of(address)] = 3;
      read_expecting(address, MUST_FAIL, MUST_FAIL, 0, request);
    end
    wait_idle();
    check_irq(7'h02, 7'h02);
    for (int i = 0; i < 12; i++)
      read_expecting(line_address(2000 + i, 110 + i), MUST_FAIL, MUST_FAIL, 0, request);
    wait_idle();
    for (int i = 0; i < 12; i++) begin
      write_line(line_address(2000 + i, 110 + i), random_line());
      read_line(line_address(2000 + i, 110 + i));
    end
    wait_idle();
  endtask

  // Move a dirty line into every spare entry, one corrected error each, and
  // check that each entry keeps its own line through reads and writes
  task automatic fill_every_spare_entry(output int spare_lines);
    logic [31:0] valid_before;
    logic [31:0] valid;
    logic [31:0] all_entries;
    logic [43:0] address;
    longint start;
    int way;
    int entry;

    note("a dirty line in every spare entry");

    // Start from an empty spare CAM and error table
    core_reset();
    wait_init_done();
    find_spare_lines(spare_lines);
    all_entries = (32'h1 << spare_lines) - 1;
    apb_write(REG_ERR_THRESHOLD, 32'd0);
    for (int e = 0; e < spare_lines; e++) begin
      address = line_address(2200 + e, 80 + e);
      place_line(address, random_line(), way);
      apb_read(REG_SPARE_VALID, valid_before);
      flip_data(80 + e, way, e % 2, e % 8, 39'h1 << (e + 4));
      read_line(address);
      wait_idle();
      start = cycle;
      do apb_read(REG_SPARE_VALID, valid); while (valid == valid_before && cycle - start < 3000);
      entry = single_spare_entry(valid & ~valid_before);
      if (entry < 0) fail($sformatf("line %h did not move to a spare entry", address));
    end
    if (valid != all_entries) fail($sformatf("SPARE_VALID %h with every entry used", valid));

    // Read, write and read again every spare line
    for (int e = 0; e < spare_lines; e++) read_line(line_address(2200 + e, 80 + e));
    wait_idle();
    for (int e = 0; e < spare_lines; e++) begin
      write_line(line_address(2200 + e, 80 + e), random_line());
      read_line(line_address(2200 + e, 80 + e), OP_READ_UNIQUE);
    end
    wait_idle();
    for (int e = 0; e < spare_lines; e++) read_line(line_address(2200 + e, 80 + e));
    wait_idle();
    apb_read(REG_SPARE_VALID, valid);
    if (valid != all_entries) fail($sformatf("SPARE_VALID %h after reads and writes of the spare lines", valid));
  endtask

  // Spare bad on the entry that a migration is filling waits for the
  // migration and then evicts the line. The entry must never end valid and
  // bad. A stream of hits makes the migration wait for its slots, so that the
  // command lands while it runs.
  task automatic spare_bad_during_migration(int spare_lines);
    logic [31:0] valid;
    logic [31:0] bad;
    logic [31:0] status;
    logic [43:0] address;
    logic [43:0] hot [4];
    int          delays [4] = '{0, 40, 80, 120};
    int          way;
    int          free_entry;

    note("spare bad on the entry that a migration is filling");
    for (int i = 0; i < 4; i++) begin
      hot[i] = line_address(2250 + i, 60 + i);
      write_line(hot[i], random_line());
    end
    flush_line(line_address(2200, 80));
    wait_idle();
    apb_read(REG_SPARE_VALID, valid);
    free_entry = single_spare_entry(~valid & ((32'h1 << spare_lines) - 1));
    if (free_entry < 0) fail($sformatf("no spare entry freed by a flush (SPARE_VALID %h)", valid));
    foreach (delays[trial]) begin
      address = line_address(2260 + trial, 96 + trial);
      place_line(address, random_line(), way);
      clear_irq();
      flip_data(96 + trial, way, 0, trial, 39'h1 << (trial + 9));
      fork
        begin
          read_line(address);
          for (int i = 0; i < 300; i++) read_line(hot[i % 4]);
        end
        begin
          wait_cycles(delays[trial]);
          fmap_command(FMAP_SPARE_BAD, 0, 0, free_entry);
        end
      join
      wait_idle();
      wait_cycles(300);
      apb_read(REG_SPARE_VALID, valid);
      apb_read(REG_FMAP_SPARE, bad);
      apb_read(REG_IRQ_STATUS, status);
      note($sformatf("trial %0d: SPARE_VALID %h, FMAP_SPARE %h, IRQ_STATUS %h", trial, valid, bad,
                     status));
      if ((valid & bad) != 0) fail($sformatf("spare entries %h are valid and bad", valid & bad));
      if (!bad[free_entry]) fail($sformatf("spare bad did not mark entry %0d", free_entry));
      if (!status[IRQ_MIGRATED] && !status[IRQ_SPARE_EMPTY])
        fail("the corrected line neither migrated nor found the spare entries empty");
      fmap_command(FMAP_SPARE_GOOD, 0, 0, free_entry);
      read_line(address);
      wait_idle();
    end
    for (int e = 0; e < spare_lines; e++) read_line(line_address(2200 + e, 80 + e));
    wait_idle();
  endtask

  task automatic test_migrate();
    logic [31:0] value;
    logic [31:0] spare_before;
    logic [43:0] address;
    logic [43:0] missing;
    int way;
    int entry;
    int target;
    int way_tags [8];
    line_addr_t hot [4];

    watchdog_cycles = 80000;
    start_bank();
    apb_write(REG_SCRUB_INTERVAL, 32'd1);

    note("repeated corrected errors under traffic until the line migrates");
    for (int i = 0; i < 4; i++) begin
      hot[i] = line_of(line_address(70 + i, 64 + i));
      write_line({hot[i], 6'b0}, random_line());
    end
    address = line_address(60, 12);
    place_line(address, random_line(), way);
    fork
      begin
        for (int i = 0; i < 300; i++) begin
          if (i % 3 == 0) write_line({hot[i % 4], 6'b0}, random_line());
          else read_line({hot[i % 4], 6'b0});
          if (i % 40 == 0) read_line(line_address(61, 12));
        end
      end
      migrate_by_reads(address, way, entry);
    join
    wait_idle();
    apb_expect(REG_STATUS, 32'h0100, 32'h3F00);
    fmap_lines(12, value);
    if (value[7:0] != 8'(1 << way)) fail($sformatf("migrated way %0d not retired (FMAP_LINES %h)", way, value));

    note("reads and writes of the spare copy");
    sram_fault_pkg::clear_activity();
    clear_irq();
    for (int i = 0; i < 3; i++) read_line(address, i == 1 ? OP_READ_UNIQUE : OP_READ_SHARED);
    wait_idle();
    check_irq(7'h00, 7'h03);
    if (sram_fault_pkg::read_count[sram_fault_pkg::SPARE_DATA_MACRO] == 0)
      fail("reads of a migrated line did not read the spare macros");
    write_line(address, random_line());
    read_line(address);
    wait_idle();
    if (!sram_fault_pkg::written[sram_fault_pkg::SPARE_DATA_MACRO][2 * entry] ||
        !sram_fault_pkg::written[sram_fault_pkg::SPARE_DATA_MACRO][2 * entry + 1])
      fail("write-line to a migrated line did not write its spare entry");
    check_not_allocated(12, way, "migrated way");

    note("flush of the spare line frees its entry");
    flush_line(address);
    wait_idle();
    apb_read(REG_SPARE_VALID, value);
    if (value[entry]) fail($sformatf("spare entry %0d still valid after the flush", entry));
    read_line(address);
    wait_idle();

    note("a correction waiting for its slot is cancelled by a write to its line");
    for (int round = 0; round < 4; round++) begin
      address = line_address(80 + round, 13 + round);
      place_line(address, random_line(), way);
      flip_data(13 + round, way, round % 2, 2 + round, 39'h1 << (7 + round));
      read_line(address);
      if (round >= 2) read_line({hot[round], 6'b0});
      write_line(address, random_line());
      for (int i = 0; i < 40; i++) read_line({hot[i % 4], 6'b0});
      read_line(address);
      wait_idle();
      wait_cycles(200);
      read_line(address);
      wait_idle();
    end

    note("no migration of a way reserved as a miss victim");
    apb_write(REG_ERR_THRESHOLD, 32'd15);
    for (int i = 0; i < 8; i++) begin
      place_line(line_address(90 + i, 20), random_line(), way);
      way_tags[way] = 90 + i;
    end
    target = 2;
    clear_irq();

    // A stuck tag bit in the target way counts against its line at every lookup
    sram_fault_pkg::stick(sram_fault_pkg::TAG_MACRO + target / 2, 20, 32 * (target % 2) + 22, 1);
    for (int i = 0; i < 6; i++) read_line(line_address(way_tags[(target + 4) % 8], 20));
    point_lru_at(20, target, way_tags);
    wait_idle();
    apb_read(REG_SPARE_VALID, spare_before);
    fill_hold = 1;
    missing = line_address(99, 20);
    read_line(missing);
    wait_cycles(100);
    apb_write(REG_ERR_THRESHOLD, 32'd3);
    wait_cycles(3000);
    apb_read(REG_SPARE_VALID, value);
    if (value != spare_before) fail("a line migrated while its way was reserved as a miss victim");
    fill_hold = 0;
    release_fills();
    wait_idle();
    if (writeback_log[writeback_log.size() - 1] != line_of(line_address(way_tags[target], 20)))
      note("the miss did not evict the pointed way");

    note("a stuck tag bit in a retired way is no longer counted");
    wait_irq_bit(IRQ_MIGRATED, 8000);
    wait_idle();
    apb_read(REG_SPARE_VALID, spare_before);
    for (int i = 0; i < 120; i++) read_line(i % 2 == 0 ? missing : line_address(way_tags[(target + 4) % 8], 20));
    wait_idle();
    wait_cycles(3000);
    apb_read(REG_SPARE_VALID, value);
    if (value != spare_before)
      fail($sformatf("spare entries %h taken after the way with the stuck tag bit was retired (were %h)",
                     value, spare_before));
    sram_fault_pkg::unstick_all();
    read_known_lines();

    migrate_under_load(hot);
    separate_error_counts();
    migration_keeps_other_counts();
    spare_commands_on_live_lines();
    read_known_lines();
    patrol_of_spare_entries();
  endtask

  // Corrected errors on eight lines at once stay apart in the error table
  task automatic separate_error_counts();
    logic [31:0] valid_before;
    logic [31:0] value;
    int ways [8];

    note("the error table counts eight lines apart");
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_ERR_THRESHOLD, 32'd3);
    for (int k = 0; k < 8; k++) place_line(line_address(89, 44 + k), random_line(), ways[k]);
    apb_read(REG_SPARE_VALID, valid_before);
    clear_irq();
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 8; k++) begin
        flip_data(44 + k, ways[k], (round + k) % 2, (round + 2 * k) % 8, 39'h1 << (3 * round + k));
        read_line(line_address(89, 44 + k));
        wait_idle();
      end
    end
    wait_cycles(300);
    apb_read(REG_SPARE_VALID, value);
    if (value != valid_before) fail("a line migrated with three corrected errors against a threshold of 3");
    flip_data(46, ways[2], 1, 5, 39'h1 << 31);
    read_line(line_address(89, 46));
    wait_idle();
    wait_irq_bit(IRQ_MIGRATED, 3000);
    for (int k = 0; k < 8; k++) begin
      fmap_lines(44 + k, value);
      if (value[7:0] != (k == 2 ? 8'(1 << ways[k]) : 8'h00))
        fail($sformatf("FMAP_LINES of set %0d is %h after only set 46 passed the threshold", 44 + k,
                       value));
    end
    for (int k = 0; k < 8; k++) read_line(line_address(89, 44 + k));
    wait_idle();
    apb_write(REG_CTRL, 32'h1);
  endtask

  // A migration ends its own line's count only: another line of the same
  // set, whose way differs in one bit, keeps its count and migrates at its
  // next corrected error. The pair is set up once for each of the 16 table
  // entries, with the line that keeps its count in that entry: the table is
  // emptied first, and then one more line gains a count before each pair,
  // so that the pair's lines take the next two free entries (a line with no
  // entry takes the lowest free one).
  task automatic migration_keeps_other_counts();
    logic [31:0] value;
    logic [43:0] fillers [16];
    logic [43:0] lines [8];
    int way;
    int set;
    int first;
    int second;
    int filled;

    note("a migration leaves the error count of another line of its set, at every table entry");
    watchdog_cycles = cycle + 200000;
    // Two whole patrol passes without errors free every table entry (a
    // pass of 1,040 visits at an interval of one slot took about 4,200
    // cycles here; the first pass also corrects what earlier runs left)
    apb_write(REG_SCRUB_INTERVAL, 32'd1);
    apb_write(REG_CTRL, 32'h1);
    wait_cycles(30000);
    apb_write(REG_CTRL, 32'h0);
    wait_idle();
    apb_write(REG_ERR_THRESHOLD, 32'd3);
    for (int i = 0; i < 16; i++) begin
      place_line(line_address(130 + i % 8, 120 + i / 8), random_line(), way);
      fillers[i] = line_address(130 + i % 8, 120 + i / 8);
    end
    filled = 0;
    for (int entry = 0; entry < 16; entry++) begin
      // Entries below this one hold one count each, of a filler line. The
      // last entry can only be reached with the migrating line in the entry
      // below it, so it gets one filler less.
      while (filled < (entry < 15 ? entry : 14)) begin
        set = int'(fillers[filled][12:6]);
        place_line(fillers[filled], random_line(), way);
        flip_data(set, way, filled % 2, filled % 8, 39'h1 << (filled + 2));
        read_line(fillers[filled]);
        wait_idle();
        filled++;
      end
      set = 100 + entry;
      for (int i = 0; i < 3; i++) begin
        place_line(line_address(110 + i, set), random_line(), way);
        lines[way] = line_address(110 + i, set);
      end
      fmap_lines(set, value);
      if (value[7:0] != 8'h00 || lines[0][12:6] != set || lines[2][12:6] != set) begin
        fail($sformatf("set %0d did not take its lines in ways 0 to 2 (FMAP_LINES %h)", set, value));
        return;
      end
      // The line in way 2 takes this entry and keeps three counts; the line
      // in way 0 takes the entry above it (below it for the last entry) and
      // migrates at its fourth count
      first = 0;
      second = 2;
      if (entry == 15) begin
        for (int round = 0; round < 3; round++) begin
          flip_data(set, first, round % 2, round + 3, 39'h1 << (4 * round + 2));
          read_line(lines[first]);
          wait_idle();
        end
      end
      for (int round = 0; round < 3; round++) begin
        flip_data(set, second, round % 2, round, 39'h1 << (4 * round + 1));
        read_line(lines[second]);
        wait_idle();
      end
      clear_irq();
      for (int round = entry == 15 ? 3 : 0; round < 4; round++) begin
        flip_data(set, first, round % 2, round + 3, 39'h1 << (4 * round + 2));
        read_line(lines[first]);
        wait_idle();
      end
      wait_irq_bit(IRQ_MIGRATED, 6000);
      wait_idle();
      fmap_lines(set, value);
      if (value[7:0] != 8'(1 << first))
        fail($sformatf("FMAP_LINES of set %0d is %h after way %0d passed the threshold", set, value, first));
      // One more count on the other line is its fourth
      clear_irq();
      flip_data(set, second, 1, 6, 39'h1 << 23);
      read_line(lines[second]);
      wait_idle();
      wait_irq_bit(IRQ_MIGRATED, 6000);
      wait_idle();
      fmap_lines(set, value);
      if (value[7:0] != 8'((1 << first) | (1 << second)))
        fail($sformatf("FMAP_LINES of set %0d is %h: way %0d lost its count in table entry %0d when way %0d migrated",
                       set, value, second, entry, first));
      // Free both spare entries again
      flush_line(lines[first]);
      flush_line(lines[second]);
      wait_idle();
    end
    apb_write(REG_CTRL, 32'h1);
  endtask

  // Corrections and migrations must get slots within a stream of hits
  task automatic migrate_under_load(line_addr_t hot [4]);
    logic [43:0] address;
    int way;
    longint start;
    bit stream_done;

    note("a correction gets a slot within a stream of hits");
    address = line_address(85, 40);
    place_line(address, random_line(), way);
    sram_fault_pkg::clear_activity();
    flip_data(40, way, 0, 1, 39'h1 << 9);
    stream_done = 0;
    fork
      begin
        read_line(address);
        for (int i = 0; i < 1600; i++) read_line({hot[i % 4], 6'b0});
        wait_idle();
        stream_done = 1;
      end
      begin
        wait_cycles(800);
        if (!sram_fault_pkg::written[sram_fault_pkg::DATA_MACRO + 1][data_row(40, way, 0)])
          fail("the corrected word was not written back within 800 cycles of hits");
        if (stream_done) fail("the stream of hits ended before the check");
      end
    join

    note("a line migrates within a stream of hits");
    address = line_address(86, 41);
    place_line(address, random_line(), way);
    clear_irq();
    fork
      begin
        for (int round = 0; round < 5; round++) begin
          flip_data(41, way, 1, round, 39'h1 << (round + 2));
          read_line(address);
          for (int i = 0; i < 200; i++) read_line({hot[i % 4], 6'b0});
        end
        for (int i = 0; i < 1600; i++) read_line({hot[i % 4], 6'b0});
      end
      begin
        start = cycle;
        wait_irq_bit(IRQ_MIGRATED, 6000);
        if (!mesh_idle()) note($sformatf("migrated %0d cycles into the stream", cycle - start));
        else fail("the stream of hits ended before the migration");
      end
    join
    wait_idle();
    read_line(address);
    wait_idle();
  endtask

  // Spare bad on a live dirty spare line, then no free spare entry at all
  task automatic spare_commands_on_live_lines();
    logic [43:0] address;
    logic [31:0] value;
    logic [31:0] valid;
    longint writebacks_before;
    int way;
    int entry;
    int spare_lines;

    note("spare bad on a live dirty spare line");
    address = line_address(87, 42);
    place_line(address, random_line(), way);
    migrate_by_reads(address, way, entry);
    write_line(address, random_line());
    wait_idle();
    writebacks_before = writebacks;
    fmap_command(FMAP_SPARE_BAD, 0, 0, entry);
    if (writebacks - writebacks_before != 1)
      fail($sformatf("spare bad on entry %0d wrote back %0d lines", entry, writebacks - writebacks_before));
    apb_read(REG_SPARE_VALID, valid);
    if (valid[entry]) fail($sformatf("spare entry %0d still valid after spare bad", entry));
    apb_read(REG_FMAP_SPARE, value);
    if (!value[entry]) fail($sformatf("FMAP_SPARE %h after spare bad on entry %0d", value, entry));
    read_line(address);
    wait_idle();

    note("migration with no free spare entry");
    find_spare_lines(spare_lines);
    apb_read(REG_SPARE_VALID, valid);
    apb_read(REG_FMAP_SPARE, value);
    for (int e = 0; e < spare_lines; e++)
      if (!valid[e] && !value[e]) fmap_command(FMAP_SPARE_BAD, 0, 0, e);
    address = line_address(88, 43);
    place_line(address, random_line(), way);
    clear_irq();
    writebacks_before = writebacks;
    for (int round = 0; round < 6; round++) begin
      flip_data(43, way, 0, round, 39'h1 << (round + 11));
      read_line(address);
      wait_idle();
    end
    wait_irq_bit(IRQ_SPARE_EMPTY, 6000);
    wait_idle();
    fmap_lines(43, value);
    if (!value[way]) fail($sformatf("line not retired when no spare entry was free (FMAP_LINES %h)", value));
    if (writebacks == writebacks_before) fail("the dirty line was not written back when no spare was free");
    read_line(address);
    wait_idle();
  endtask

  // Spare macro accesses, seen by the bench at the models
  task automatic wait_spare_written(int row, int limit);
    longint start;
    start = cycle;
    while (!sram_fault_pkg::written[sram_fault_pkg::SPARE_DATA_MACRO][row]) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("spare row %0d not rewritten within %0d cycles", row, limit));
        return;
      end
    end
    note($sformatf("spare row %0d rewritten after %0d cycles", row, cycle - start));
  endtask

  task automatic wait_spare_read(int limit, output longint at);
    int reads_before;
    longint start;
    reads_before = sram_fault_pkg::read_count[sram_fault_pkg::SPARE_DATA_MACRO];
    start = cycle;
    while (sram_fault_pkg::read_count[sram_fault_pkg::SPARE_DATA_MACRO] == reads_before) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no read of the spare macros within %0d cycles", limit));
        break;
      end
    end
    at = cycle;

    // Let the second row of the visit pass
    wait_cycles(4);
  endtask

  task automatic wait_spare_bad(int entry, int limit);
    logic [31:0] value;
    longint start;
    start = cycle;
    forever begin
      apb_read(REG_FMAP_SPARE, value);
      if (value[entry]) break;
      if (cycle - start > limit) begin
        fail($sformatf("spare entry %0d not marked bad within %0d cycles", entry, limit));
        return;
      end
    end
    note($sformatf("spare entry %0d marked bad after %0d cycles", entry, cycle - start));
  endtask

  task automatic wait_writebacks(longint count, int limit);
    longint start;
    start = cycle;
    while (writebacks < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d writebacks after %0d cycles, expected %0d", writebacks, limit, count));
        return;
      end
    end
  endtask

  task automatic expect_spare_log(int kind, int set, int entry);
    logic [31:0] value;
    apb_read(REG_LOG_INFO, value);
    if (value[3:0] != 4'(kind) || value[10:4] != 7'(set) || value[18:14] != 5'(entry))
      fail($sformatf("LOG_INFO %h, expected kind %0d set %0d spare entry %0d", value, kind, set, entry));
  endtask

  // Past the threshold the patrol marks the entry bad, writes the dirty line
  // back and leaves the line to be filled again into another way
  task automatic expect_spare_retired(logic [43:0] address, int way, int entry, longint writebacks_before);
    logic [31:0] value;
    line_addr_t  line;
    int          set;
    int          refill_way;
    line = line_of(address);
    set = int'(address[12:6]);
    wait_spare_bad(entry, 12000);
    wait_writebacks(writebacks_before + 1, 2000);
    if (writebacks != writebacks_before + 1 || writeback_log[writeback_log.size() - 1] != line)
      fail($sformatf("retiring spare entry %0d wrote back %0d lines, expected line %h", entry,
                     writebacks - writebacks_before, line));
    if (!find_line(line).memory_current())
      fail($sformatf("memory lacks the last write of line %h after its spare entry was retired", line));
    apb_read(REG_SPARE_VALID, value);
    if (value[entry]) fail($sformatf("spare entry %0d valid and bad (SPARE_VALID %h)", entry, value));
    fmap_lines(set, value);
    if (value[7:0] != 8'(1 << way))
      fail($sformatf("FMAP_LINES %h of set %0d, expected only the migrated way %0d", value, set, way));
    sram_fault_pkg::clear_activity();
    read_line(address);
    wait_idle();
    refill_way = written_way(set);
    if (refill_way < 0 || refill_way == way)
      fail($sformatf("line %h filled into way %0d after its spare entry was retired", line, refill_way));
  endtask

  // A line that migrated and is then left unread. Only the patrol sees its
  // spare entry, so it must rewrite and count the errors there and retire
  // the entry past the threshold.
  task automatic patrol_of_spare_entries();
    logic [31:0] value;
    logic [43:0] address;
    longint      writebacks_before;
    int          way;
    int          entry;

    note("patrol of the spare entries");
    watchdog_cycles = cycle + 90000;

    // Start from an empty spare CAM and error table
    core_reset();
    wait_init_done();
    apb_write(REG_SCRUB_INTERVAL, 32'd1);
    address = line_address(120, 45);
    place_line(address, random_line(), way);
    migrate_by_reads(address, way, entry);
    write_line(address, random_line());
    wait_idle();
    apb_write(REG_LOG_COUNT, 32'h0);
    clear_irq();

    note("a flip in the unread spare entry is corrected, written back and counted");
    sram_fault_pkg::clear_activity();
    flip_spare(entry, 0, 256'h1 << 40);
    wait_spare_written(2 * entry, 12000);
    if (sram_fault_pkg::written[sram_fault_pkg::SPARE_DATA_MACRO][2 * entry + 1])
      fail("the patrol rewrote a spare row without an error");
    expect_spare_log(5, 45, entry);
    check_irq(7'h01, 7'h07);
    apb_expect(REG_LOG_COUNT, 32'h1);

    note("a second flip in the same half reads as corrected data");
    sram_fault_pkg::clear_activity();
    flip_spare(entry, 0, 256'h1 << 90);
    read_line(address);
    wait_idle();
    expect_spare_log(5, 45, entry);

    // Let the patrol count the second flip, which the read left, and a third
    wait_spare_written(2 * entry, 12000);
    sram_fault_pkg::clear_activity();
    flip_spare(entry, 1, 256'h1 << 200);
    wait_spare_written(2 * entry + 1, 12000);
    apb_read(REG_FMAP_SPARE, value);
    if (value[entry]) fail("spare entry marked bad at a count of 3 against a threshold of 3");
    apb_read(REG_SPARE_VALID, value);
    if (!value[entry]) fail($sformatf("spare entry %0d left before its threshold", entry));

    note("the fourth count marks the entry bad after its dirty line is written back");
    writebacks_before = writebacks;
    flip_spare(entry, 1, 256'h1 << 150);
    expect_spare_retired(address, way, entry, writebacks_before);
    check_irq(7'h01, 7'h0F);

    note("reads of a spare line correct its error but do not count it");
    apb_write(REG_CTRL, 32'h0);
    address = line_address(121, 46);
    place_line(address, random_line(), way);
    migrate_by_reads(address, way, entry);
    apb_write(REG_ERR_THRESHOLD, 32'd0);
    flip_spare(entry, 1, 256'h1 << 222);
    for (int i = 0; i < 6; i++) read_line(address);
    wait_idle();
    wait_cycles(200);
    apb_read(REG_FMAP_SPARE, value);
    if (value[entry]) fail("reads of a spare line counted its corrected error");
    expect_spare_log(5, 46, entry);
    writebacks_before = writebacks;
    apb_write(REG_CTRL, 32'h1);
    expect_spare_retired(address, way, entry, writebacks_before);
    apb_write(REG_ERR_THRESHOLD, 32'd3);

    spare_write_during_correction();
  endtask

  // A write-line that lands between a patrol visit and its correction must
  // cancel the correction. The first two entries are bad by now, so every
  // read of the spare macros in a quiet bank is a visit to this entry, and
  // the visits repeat once a pass. The write-line is sent a little earlier
  // each trial until one lands between the visit and the correction.
  task automatic spare_write_during_correction();
    logic [31:0] status;
    logic [43:0] address;
    longint      first;
    longint      seen;
    longint      period;
    int          leads [13] = '{-1, -2, 0, -3, 1, -4, 2, -5, 3, -6, 4, -7, 5};
    int          writes;
    int          way;
    int          entry;
    bit          cancelled;

    note("a write-line between a patrol visit and its correction");
    address = line_address(122, 47);
    place_line(address, random_line(), way);
    migrate_by_reads(address, way, entry);
    apb_write(REG_ERR_THRESHOLD, 32'd15);
    wait_idle();
    wait_spare_read(8000, first);
    wait_spare_read(8000, seen);
    period = seen - first;
    note($sformatf("the patrol visits spare entry %0d every %0d cycles", entry, period));
    cancelled = 0;
    foreach (leads[trial]) begin
      clear_irq();
      wait_spare_read(8000, seen);
      sram_fault_pkg::clear_activity();
      flip_spare(entry, 0, 256'h1 << (20 + trial));
      wait_cycles(int'(period) - 4 - leads[trial] - 4);
      write_line(address, random_line());
      wait_idle();
      wait_cycles(40);
      writes = sram_fault_pkg::write_count[sram_fault_pkg::SPARE_DATA_MACRO];
      apb_read(REG_IRQ_STATUS, status);
      read_line(address);
      wait_idle();
      if (status[IRQ_CE] && writes == 2) begin
        note($sformatf("trial %0d: the write-line cancelled the correction", trial));
        cancelled = 1;
        break;
      end
      note($sformatf("trial %0d: %s", trial, status[IRQ_CE] ? "the correction landed first"
                                                            : "the write-line came before the visit"));
    end
    if (!cancelled) fail("no trial put a write-line between a patrol visit and its correction");

    note("a spare row with an uncorrectable half is not rewritten");
    clear_irq();
    sram_fault_pkg::clear_activity();
    flip_spare(entry, 0, (256'h1 << 5) | (256'h3 << 130));
    flip_spare(entry, 1, 256'h1 << 7);
    find_line(line_of(address)).policy[0] = MUST_FAIL;
    wait_spare_written(2 * entry + 1, 12000);
    wait_cycles(100);
    if (sram_fault_pkg::written[sram_fault_pkg::SPARE_DATA_MACRO][2 * entry])
      fail("the patrol rewrote a spare row with an uncorrectable half");
    expect_spare_log(6, 47, entry);
    check_irq(7'h03, 7'h03);
    flip_spare(entry, 1, 256'h1 << 9);
    read_line(address);
    write_line(address, random_line());
    read_line(address);
    wait_idle();
  endtask
