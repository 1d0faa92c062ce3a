// Register and memory BIST tests

  function automatic int popcount(logic [31:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++) count += int'(value[i]);
    return count;
  endfunction

  task automatic wait_irq_pin(bit value, int limit_cycles = 400);
    longint start;
    start = cycle;
    while (apb_irq !== value) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("apb_irq not %0d within %0d cycles", value, limit_cycles));
        return;
      end
    end
  endtask

  // Fill ways of a set with dirty lines
  task automatic fill_set_dirty(int set, int first_tag, int count);
    for (int i = 0; i < count; i++) write_line(line_address(first_tag + i, set), random_line());
  endtask

  // No data row of (set, way) written since the activity record was cleared
  function automatic void check_not_allocated(int set, int way, string what);
    for (int beat = 0; beat < 2; beat++) begin
      for (int macro = 0; macro < 8; macro++) begin
        if (sram_fault_pkg::written[sram_fault_pkg::DATA_MACRO + macro][data_row(set, way, beat)]) begin
          fail($sformatf("%s: set %0d way %0d was written", what, set, way));
          return;
        end
      end
    end
  endfunction

  function automatic int ways_written(int set);
    int count;
    count = 0;
    for (int way = 0; way < 8; way++)
      if (sram_fault_pkg::written[sram_fault_pkg::DATA_MACRO][data_row(set, way, 0)]) count++;
    return count;
  endfunction

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] unused;
    bit slverr;
    int cycles;
    int way;
    int corrected_way;
    int way_tags [8];
    line_addr_t way_two_lines [4];
    bit seen;
    longint writebacks_before;
    logic [43:0] address;
    logic [11:0] unmapped [5] = '{12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};

    watchdog_cycles = 60000;
    start_bank();

    note("reset values");
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(12'h003, ID_VALUE);
    apb_expect(REG_CTRL, 32'h1);
    apb_expect(REG_STATUS, 32'h1, 32'h3F1F);
    apb_expect(REG_SCRUB_INTERVAL, 32'h100, 32'hFFFF);
    apb_expect(REG_ERR_THRESHOLD, 32'h3, 32'hF);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'h7F);
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'h7F);
    apb_expect(REG_LOG_INFO, 32'h0, 32'h7FFFF);
    apb_expect(REG_LOG_COUNT, 32'h0);
    apb_expect(REG_FMAP_SEL, 32'h0, 32'h7F);
    apb_expect(REG_FMAP_LINES, 32'h0, 32'h1FFFF);
    apb_expect(REG_FMAP_SPARE, 32'h0);
    apb_expect(REG_SPARE_VALID, 32'h0);
    if (apb_irq !== 0) fail("apb_irq high after reset");

    note("read-write registers");
    apb_write(REG_CTRL, 32'h0);
    apb_expect(REG_CTRL, 32'h0, 32'h1);
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'h1, 32'h1);
    apb_write(REG_SCRUB_INTERVAL, 32'h1234);
    apb_expect(REG_SCRUB_INTERVAL, 32'h1234, 32'hFFFF);
    apb_write(REG_SCRUB_INTERVAL, 32'h0);
    apb_expect(REG_SCRUB_INTERVAL, 32'h1, 32'hFFFF);
    apb_write(REG_ERR_THRESHOLD, 32'h5);
    apb_expect(REG_ERR_THRESHOLD, 32'h5, 32'hF);
    apb_write(REG_IRQ_ENABLE, 32'h55);
    apb_expect(REG_IRQ_ENABLE, 32'h55, 32'h7F);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_write(REG_FMAP_SEL, 32'h2A);
    apb_expect(REG_FMAP_SEL, 32'h2A, 32'h7F);

    note("writes to read-only registers");
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'h1, 32'h3F1F);
    apb_write(REG_LOG_INFO, 32'hFFFF_FFFF);
    apb_expect(REG_LOG_INFO, 32'h0, 32'h7FFFF);
    apb_write(REG_FMAP_LINES, 32'hFFFF_FFFF);
    apb_expect(REG_FMAP_LINES, 32'h0, 32'h1FFFF);
    apb_write(REG_FMAP_SPARE, 32'hFFFF_FFFF);
    apb_expect(REG_FMAP_SPARE, 32'h0);
    apb_write(REG_SPARE_VALID, 32'hFFFF_FFFF);
    apb_expect(REG_SPARE_VALID, 32'h0);

    note("unmapped addresses");
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, 1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    apb_expect(REG_ERR_THRESHOLD, 32'h5, 32'hF);

    note("misroute interrupt, disabled then enabled");
    address = line_address(3, 9);
    address[20:13] = ~bank_id;
    read_line(address);
    write_line(address, random_line());
    flush_line(address);
    wait_idle();
    check_irq(7'h20, 7'h20);
    wait_cycles(60);
    if (apb_irq !== 0) fail("apb_irq high while IRQ_ENABLE is 0");
    apb_write(REG_IRQ_ENABLE, 32'h20);
    wait_irq_pin(1);
    apb_write(REG_IRQ_STATUS, 32'h20);
    check_irq(7'h00, 7'h20);
    wait_irq_pin(0);

    note("corrected error interrupt and the error log");
    apb_write(REG_LOG_COUNT, 32'h0);
    apb_write(REG_IRQ_ENABLE, 32'h01);
    address = line_address(77, 21);
    place_line(address, random_line(), corrected_way);
    flip_data(21, corrected_way, 1, 4, 39'h1 << 11);
    read_line(address);
    wait_idle();
    wait_irq_pin(1);
    apb_read(REG_LOG_COUNT, value);
    if (value[15:0] == 0 || value[31:16] != 0)
      fail($sformatf("LOG_COUNT %h after one corrected error", value));
    apb_read(REG_LOG_INFO, value);
    if (value[3:0] != 4'd1 || value[10:4] != 7'd21 || value[13:11] != 3'(corrected_way))
      fail($sformatf("LOG_INFO %h after a corrected data error in set 21 way %0d", value,
                     corrected_way));
    apb_write(REG_LOG_COUNT, 32'h1);
    apb_expect(REG_LOG_COUNT, 32'h0);
    clear_irq();
    wait_irq_pin(0);
    apb_write(REG_IRQ_ENABLE, 32'h0);

    note("fault-map commands on live dirty lines: disable way 5");
    for (int set = 60; set < 72; set++) fill_set_dirty(set, 200, 8);
    wait_idle();
    sram_fault_pkg::clear_activity();
    writebacks_before = writebacks;
    apb_write(REG_FMAP_CMD, {14'b0, 5'd0, 3'd5, 7'd0, 3'(FMAP_DISABLE_WAY)});
    apb_read(REG_STATUS, value);
    if (value[1]) begin
      apb_write(REG_FMAP_CMD, {14'b0, 5'd0, 3'd2, 7'd61, 3'(FMAP_RETIRE_LINE)}, 1);
    end else begin
      note("disable way ended before a second command could be tried");
    end
    wait_status(1, 0, 60000);
    if (writebacks - writebacks_before != 12 + (corrected_way == 5))
      fail($sformatf("disable way wrote back %0d lines, %0d dirty lines were in the way",
                     writebacks - writebacks_before, 12 + (corrected_way == 5)));
    for (int set = 60; set < 72; set++) begin
      fmap_lines(set, value);
      if (value[15:8] != 8'h20 || value[7:0] != 8'h00)
        fail($sformatf("FMAP_LINES of set %0d is %h after disabling way 5", set, value));
    end
    fmap_lines(3, value);
    if (value[15:8] != 8'h20) fail($sformatf("FMAP_LINES of set 3 is %h", value));

    note("dirty lines of way 5 read back from memory, and way 5 never allocated");
    for (int set = 60; set < 72; set++)
      for (int i = 0; i < 8; i++) read_line(line_address(200 + i, set));
    for (int set = 60; set < 72; set++) fill_set_dirty(set, 300, 10);
    for (int set = 60; set < 72; set++)
      for (int i = 0; i < 10; i++) read_line(line_address(300 + i, set), OP_READ_UNIQUE);
    wait_idle();
    for (int set = 60; set < 72; set++) begin
      check_not_allocated(set, 5, "disabled way");
      if (ways_written(set) != 7)
        fail($sformatf("set %0d used %0d ways with one disabled", set, ways_written(set)));
    end
    fmap_command(FMAP_ENABLE_WAY, 0, 5, 0);
    fmap_lines(60, value);
    if (value[15:8] != 8'h00) fail($sformatf("FMAP_LINES %h after enabling way 5", value));

    note("disable way 2 writes back exactly the dirty lines of way 2");
    for (int set = 72; set < 76; set++) begin
      for (int i = 0; i < 8; i++) begin
        place_line(line_address(220 + i, set), random_line(), way);
        way_tags[way] = 220 + i;
      end
      way_two_lines[set - 72] = line_of(line_address(way_tags[2], set));
    end
    writebacks_before = writebacks;
    fmap_command(FMAP_DISABLE_WAY, 0, 2, 0);
    for (int set = 72; set < 76; set++) begin
      seen = 0;
      for (longint i = writebacks_before; i < writebacks; i++) begin
        if (writeback_log[i] == way_two_lines[set - 72]) seen = 1;
        else if (set_of_line(writeback_log[i]) == set)
          fail($sformatf("disable way 2 wrote back line %h of set %0d from another way",
                         writeback_log[i], set));
      end
      if (!seen) fail($sformatf("disable way 2 did not write back line %h", way_two_lines[set - 72]));
    end
    for (int set = 72; set < 76; set++) fill_set_dirty(set, 240, 9);
    wait_idle();
    for (int set = 72; set < 76; set++)
      for (int i = 0; i < 8; i++) read_line(line_address(220 + i, set));
    wait_idle();
    fmap_command(FMAP_ENABLE_WAY, 0, 2, 0);

    note("retire and restore one dirty line");
    address = line_address(400, 90);
    place_line(address, random_line(), way);
    writebacks_before = writebacks;
    fmap_command(FMAP_RETIRE_LINE, 90, way, 0);
    sram_fault_pkg::clear_activity();
    if (writebacks - writebacks_before != 1) fail("retire line did not write the dirty line back");
    fmap_lines(90, value);
    if (value[7:0] != 8'(1 << way)) fail($sformatf("FMAP_LINES %h after retiring way %0d", value, way));
    read_line(address);
    fill_set_dirty(90, 410, 10);
    wait_idle();
    check_not_allocated(90, way, "retired line");
    fmap_command(FMAP_RESTORE_LINE, 90, way, 0);
    fmap_lines(90, value);
    if (value[7:0] != 8'h00) fail($sformatf("FMAP_LINES %h after restoring the line", value));

    note("spare bad and spare good, and ignored ops");
    fmap_command(FMAP_SPARE_BAD, 0, 0, 3);
    apb_expect(REG_FMAP_SPARE, 32'h8);
    fmap_command(FMAP_SPARE_GOOD, 0, 0, 3);
    apb_expect(REG_FMAP_SPARE, 32'h0);
    fmap_command(0, 5, 1, 2);
    fmap_command(7, 5, 1, 2);
    fmap_lines(5, value);
    if (value[16:0] != 0) fail($sformatf("FMAP_LINES %h after ignored commands", value));
    apb_expect(REG_FMAP_SPARE, 32'h0);

    note("presetn alone keeps the core registers");
    apb_write(REG_SCRUB_INTERVAL, 32'h40);
    apb_reset();
    apb_first_access(REG_SCRUB_INTERVAL, 32'h40, 32'hFFFF);
    apb_expect(REG_ERR_THRESHOLD, 32'h5, 32'hF);

    note("accesses while the core is in reset end at once with pslverr");
    #0.2;
    rst_n = 0;
    repeat (6) begin
      apb_access(0, REG_ID, 32'h0, value, slverr, cycles);
      if (!slverr || cycles > 2)
        fail($sformatf("access in core reset: pslverr %0d after %0d cycles", slverr, cycles));
    end
    apb_access(1, REG_CTRL, 32'h0, unused, slverr, cycles);
    if (!slverr) fail("write in core reset without pslverr");
    rst_n = 1;
    wait_init_done();
    apb_expect(REG_CTRL, 32'h1, 32'h1);
    apb_expect(REG_SCRUB_INTERVAL, 32'h100, 32'hFFFF);
    apb_expect(REG_ERR_THRESHOLD, 32'h3, 32'hF);
    read_known_lines();

    disable_every_way();
  endtask

  // Disable the ways one at a time, highest first, so that each command
  // shows its own bit. With every way disabled, misses are forwarded and a
  // write-line goes to memory. Enable the ways again, highest first, while
  // four of those misses wait for their fills. Those fills must still not be
  // allocated.
  task automatic disable_every_way();
    logic [31:0] value;
    logic [7:0]  expected;
    longint      fills_before;
    longint      writebacks_before;

    watchdog_cycles = cycle + 40000;
    note("disable every way in turn");
    expected = 8'h00;
    for (int way = 7; way >= 0; way--) begin
      fmap_command(FMAP_DISABLE_WAY, 0, way, 0);
      expected[way] = 1'b1;
      fmap_lines(16 * way + 5, value);
      if (value[15:8] != expected)
        fail($sformatf("FMAP_LINES %h after disabling way %0d, disabled ways %h expected", value, way,
                       expected));
    end

    note("a write-line and four misses with every way disabled");
    sram_fault_pkg::clear_activity();
    fills_before = fill_requests;
    writebacks_before = writebacks;
    write_line(line_address(2400, 24), random_line());
    wait_idle();
    if (writebacks != writebacks_before + 1)
      fail("a write-line with every way disabled was not sent to the writeback channel");
    fill_hold = 1;
    for (int i = 0; i < 4; i++) read_line(line_address(2410 + i, 20 + i));
    wait_cycles(200);
    if (line_fills_outstanding() != 4)
      fail($sformatf("%0d line fills outstanding, four misses were sent", line_fills_outstanding()));

    note("enable every way in turn while the fills are held");
    for (int way = 7; way >= 0; way--) begin
      fmap_command(FMAP_ENABLE_WAY, 0, way, 0);
      expected[way] = 1'b0;
      fmap_lines(16 * way + 9, value);
      if (value[15:8] != expected)
        fail($sformatf("FMAP_LINES %h after enabling way %0d, disabled ways %h expected", value, way,
                       expected));
    end
    fill_hold = 0;
    release_fills();
    wait_idle();
    for (int set = 20; set < 25; set++)
      for (int way = 0; way < 8; way++) check_not_allocated(set, way, "miss with every way disabled");

    // Read the forwarded lines again, which must miss
    for (int i = 0; i < 4; i++) read_line(line_address(2410 + i, 20 + i));
    read_line(line_address(2400, 24));
    wait_idle();
    if (fill_requests - fills_before != 9)
      fail($sformatf("%0d fill requests for nine misses", fill_requests - fills_before));
  endtask

  // Poll MBIST_STATUS until done, keeping the capture cycle of the last poll
  // that did not see it
  task automatic poll_mbist(longint until_cycle, output logic [31:0] status,
                            inout longint last_busy_capture);
    do begin
      tap_dr(32, 32'h0, status);
      if (status[0]) return;
      last_busy_capture = tap_capture_cycle;
    end while (cycle < until_cycle);
  endtask

  task automatic spare_bit_exists(int entry, output bit exists);
    logic [31:0] value;
    fmap_command(FMAP_SPARE_BAD, 0, 0, entry);
    apb_read(REG_FMAP_SPARE, value);
    exists = value[entry];
    fmap_command(FMAP_SPARE_GOOD, 0, 0, entry);
  endtask

  // Find SPARE_LINES from the spare bad bits that can be set, 16 to 32
  task automatic find_spare_lines(output int count);
    int low;
    int high;
    int middle;
    bit exists;
    low = 16;
    high = 32;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      spare_bit_exists(middle - 1, exists);
      if (exists) low = middle;
      else high = middle - 1;
    end
    count = low;
    note($sformatf("%0d spare entries", count));
  endtask

  task automatic test_mbist();
    logic [3:0]  captured;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] faults;
    logic [31:0] lines_value;
    request_record waiting;
    longint start_cycle;
    longint last_busy_capture;
    longint elapsed;
    int     reported;
    int     retired_total;
    int     expected_total;
    int     double_row;
    int     double_set;
    int     double_way;
    logic [7:0] expected_retired;
    int     checked_sets [4];
    int     spare_lines;
    logic [31:0] spare_expected;

    watchdog_cycles = 90000;
    start_bank();

    note("IDCODE and BYPASS");
    tap_reset();
    tap_dr(32, 32'h0, value);
    if (value != IDCODE_VALUE) fail($sformatf("IDCODE after reset reads %h", value));
    tap_ir(IR_BYPASS, captured);
    if (captured != 4'b0001) fail($sformatf("Capture-IR loaded %b", captured));
    tap_dr(32, 32'hC3A5_5A3C, value);
    if (value != {31'h43A5_5A3C, 1'b0})
      fail($sformatf("BYPASS shifted %h out of C3A55A3C", value));
    tap_ir(4'h3, captured);
    tap_dr(8, 32'hB5, value);
    if (value[7:0] != 8'h6A) fail($sformatf("unused instruction 3 is not BYPASS (%h)", value[7:0]));
    tap_read(IR_IDCODE, value);
    if (value != IDCODE_VALUE) fail($sformatf("IDCODE reads %h", value));

    find_spare_lines(spare_lines);
    spare_expected = (32'h1 << 4) | (32'h1 << 11) | (spare_lines > 20 ? 32'h1 << 20 : 32'h0);

    note("stuck cells in every macro kind");
    double_row = 11'h2A7;
    double_set = double_row >> 4;
    double_way = (double_row >> 1) & 7;
    sram_fault_pkg::stick(sram_fault_pkg::DATA_MACRO + 2, 11'h155, 9, 1);
    sram_fault_pkg::stick(sram_fault_pkg::DATA_MACRO + 5, double_row, 3, 0);
    sram_fault_pkg::stick(sram_fault_pkg::DATA_MACRO + 5, double_row, 30, 1);
    sram_fault_pkg::stick(sram_fault_pkg::DATA_MACRO + 6, -1, 17, 0);
    sram_fault_pkg::stick(sram_fault_pkg::TAG_MACRO + 1, 33, 40, 1);
    sram_fault_pkg::stick(sram_fault_pkg::TAG_MACRO + 2, -1, 39, 0);
    sram_fault_pkg::stick(sram_fault_pkg::SPARE_DATA_MACRO, 9, 100, 1);
    sram_fault_pkg::stick(sram_fault_pkg::SPARE_CHECK_MACRO, 22, 5, 0);
    sram_fault_pkg::stick(sram_fault_pkg::SPARE_CHECK_MACRO, 40, 5, 0);

    // Leave a miss in flight, which BIST must wait for
    fill_latency_min = 600;
    fill_latency_max = 600;
    read_line(line_address(9, 12));
    wait_cycles(20);

    note("MBIST_START through the TAP");
    tap_ir(IR_MBIST_START, captured);
    tap_dr(1, 32'h1, value);
    start_cycle = tap_update_cycle;
    last_busy_capture = start_cycle;
    tap_ir(IR_MBIST_STATUS, captured);
    wait_idle();
    forget_cache();
    fill_latency_min = 10;
    fill_latency_max = 40;

    // A request during BIST waits for the end
    waiting = new(OP_READ_SHARED, line_address(10, 12), '0);
    send(waiting);
    apb_read(REG_STATUS, value);
    if (!value[2]) fail($sformatf("STATUS %h while BIST runs", value));
    poll_mbist(start_cycle + 5000, status, last_busy_capture);
    if (!status[1] || status[0]) fail($sformatf("MBIST_STATUS %h during the run", status));

    note("trst_n during the run");
    tap_reset_pin();
    tap_dr(32, 32'h0, value);
    if (value != IDCODE_VALUE) fail($sformatf("IDCODE after trst_n reads %h", value));
    tap_ir(IR_MBIST_STATUS, captured);
    poll_mbist(start_cycle + 10000, status, last_busy_capture);

    note("second start while running is ignored");
    tap_ir(IR_MBIST_START, captured);
    tap_dr(1, 32'h1, value);
    tap_ir(IR_MBIST_STATUS, captured);
    poll_mbist(start_cycle + 40000, status, last_busy_capture);
    if (!status[0]) fail("BIST not done within 40,000 cycles");

    elapsed = tap_capture_cycle - start_cycle;
    reported = int'(status[31:16]);
    note($sformatf("MBIST_STATUS %h: %0d cycles reported, done seen %0d cycles after the start, not done at %0d",
                   status, reported, elapsed, last_busy_capture - start_cycle));
    $display("FIGURE mbist_cycles %0d", reported);
    if (reported > 25000) fail($sformatf("BIST took %0d cycles", reported));
    if (longint'(reported) > elapsed)
      fail("BIST reports more cycles than passed between the start and the status capture");
    if (longint'(reported) + 150 < last_busy_capture - start_cycle)
      fail("BIST reports fewer cycles than passed before it was done");
    if (!status[2]) fail("BIST passed with stuck cells in every macro kind");
    wait_idle();
    if (waiting.first_beat_cycle < start_cycle + reported)
      fail("a request was answered while BIST ran");

    note("fault counts over the TAP");
    tap_read(IR_MBIST_FAULTS, faults);
    apb_read(REG_STATUS, value);
    if (value[4:2] != 3'b110) fail($sformatf("STATUS %h after BIST", value));
    check_irq(7'h40, 7'h40);

    // Expect way 5 retired in every set, because its stuck tag column fails
    // the entry of every row as well as disabling the way
    note("fault map over APB");
    retired_total = 0;
    expected_total = 0;
    for (int set = 0; set < 128; set++) begin
      fmap_lines(set, lines_value);
      retired_total += popcount({24'h0, lines_value[7:0]});
      expected_retired = 8'h20;
      if (set == 33) expected_retired[3] = 1;
      if (set == double_set) expected_retired[double_way] = 1;
      expected_total += popcount({24'h0, expected_retired});
      if (lines_value[16:0] != {1'b0, 8'h20, expected_retired})
        fail($sformatf("FMAP_LINES of set %0d is %h, expected retired %h and way 5 disabled",
                       set, lines_value, expected_retired));
    end
    apb_expect(REG_FMAP_SPARE, spare_expected);
    note($sformatf("MBIST_FAULTS %h, %0d retired lines in the fault map, %0d expected",
                   faults, retired_total, expected_total));
    if (int'(faults[10:0]) != expected_total || retired_total != expected_total)
      fail($sformatf("MBIST_FAULTS counts %0d retired lines, the fault map holds %0d, %0d expected",
                     faults[10:0], retired_total, expected_total));
    if (faults[18:11] != 8'h20) fail($sformatf("MBIST_FAULTS ways disabled %h", faults[18:11]));
    if (int'(faults[24:19]) != popcount(spare_expected))
      fail($sformatf("MBIST_FAULTS spare entries bad %0d, %0d expected", faults[24:19],
                     popcount(spare_expected)));
    if (faults[31:25] != 7'd127)
      fail($sformatf("MBIST_FAULTS single-bit words %0d, a stuck column saturates it", faults[31:25]));

    note("retired lines and the disabled way are never allocated");
    sram_fault_pkg::unstick_all();
    sram_fault_pkg::clear_activity();
    checked_sets = '{33, double_set, 0, 77};
    foreach (checked_sets[i]) fill_set_dirty(checked_sets[i], 600, 12);
    wait_idle();
    for (int i = 0; i < 12; i++) begin
      read_line(line_address(600 + i, 33));
      read_line(line_address(600 + i, double_set));
      read_line(line_address(600 + i, 77), OP_READ_UNIQUE);
    end
    wait_idle();
    check_not_allocated(33, 3, "retired line");
    check_not_allocated(double_set, double_way, "retired line");
    foreach (checked_sets[i]) check_not_allocated(checked_sets[i], 5, "disabled way");
    if (ways_written(0) != 7 || ways_written(77) != 7)
      fail($sformatf("sets 0 and 77 used %0d and %0d ways, seven are allocatable",
                     ways_written(0), ways_written(77)));

    command_at_bist_clear();
  endtask

  // One trial: with line L of set 45 dirty, BIST waits for a held fill of
  // set 46. The write of FMAP_CMD retire L has its setup edge three pclk
  // edges after a reference edge, and the fill is released release_edge clk
  // edges after that reference, which sets the cycle in which the core turns
  // idle and BIST clears the map.
  task automatic bist_clear_trial(int release_edge, output int way, output bit written_back);
    logic [43:0] address;
    logic [31:0] value;
    logic [3:0]  captured;
    longint      writebacks_before;
    longint      setup_cycle;
    longint      release_cycle;

    core_reset();
    wait_init_done();

    // Fill the map ahead of the run, which must clear it
    fmap_command(FMAP_RETIRE_LINE, 44, 6, 0);
    fmap_command(FMAP_SPARE_BAD, 0, 0, 2);

    address = line_address(700, 45);
    place_line(address, random_line(), way);
    writebacks_before = writebacks;

    // Keep the core busy with a miss whose fill is held
    while (sync_outstanding) @(posedge clk);
    fill_hold = 1;
    read_line(line_address(701, 46));
    while (line_fills_outstanding() == 0) @(posedge clk);
    fill_hold = 0;

    tap_ir(IR_MBIST_START, captured);
    tap_dr(1, 32'h1, value);
    wait_status(2, 1, 2000);

    // Write the command and release the fill at a set distance
    @(posedge pclk);
    fork
      begin
        repeat (2) @(posedge pclk);
        apb_write(REG_FMAP_CMD, {14'b0, 5'd0, 3'(way), 7'd45, 3'(FMAP_RETIRE_LINE)});
      end
      begin
        repeat (release_edge) @(posedge clk);
        #0.1;
        release_fills();
        release_cycle = cycle;
      end
      begin
        @(posedge pclk iff (apb_psel && !apb_penable));
        @(posedge clk);
        setup_cycle = cycle;
      end
    join
    wait_idle();
    wait_cycles(100);

    written_back = 0;
    for (longint i = writebacks_before; i < writebacks; i++)
      if (writeback_log[i] == line_of(address)) written_back = 1;
    if (written_back)
      note($sformatf("fill released %0d cycles from the write's setup edge: way %0d written back before the clear",
                     release_cycle - setup_cycle, way));
    else
      note($sformatf("fill released %0d cycles from the write's setup edge: way %0d not written back",
                     release_cycle - setup_cycle, way));
  endtask

  task automatic expect_command_waiting(int way);
    logic [31:0] value;
    apb_read(REG_STATUS, value);
    if (value[2:1] != 2'b11)
      fail($sformatf("STATUS %h during the run: the retire of way %0d in set 45 is not waiting", value,
                     way));
  endtask

  // FMAP_CMD written as BIST clears the fault map. Each trial releases the
  // fill one cycle earlier, so the core turns idle one cycle earlier against
  // the command. The first trial whose line is not written back before the
  // clear is the one whose command reached the fault map in the cycle that
  // BIST saw the core idle, or in the next. That command and the one of the
  // following trial must wait and run after the run.
  task automatic command_at_bist_clear();
    logic [31:0] value;
    logic [31:0] status;
    logic [3:0]  captured;
    longint      last_busy_capture;
    int          release_edge;
    int          way;
    bit          written_back;

    watchdog_cycles = cycle + 60000;
    note("FMAP_CMD retire met by the BIST clear");
    for (release_edge = 29; release_edge > 17; release_edge--) begin
      bist_clear_trial(release_edge, way, written_back);
      if (!written_back) break;
    end
    if (release_edge == 29) fail("the first trial did not retire the line ahead of the clear");
    if (written_back) fail("every trial retired the line ahead of the clear");
    expect_command_waiting(way);

    bist_clear_trial(release_edge - 1, way, written_back);
    if (written_back) fail("a later trial retired the line ahead of the clear");
    expect_command_waiting(way);

    tap_ir(IR_MBIST_STATUS, captured);
    last_busy_capture = cycle;
    poll_mbist(cycle + 30000, status, last_busy_capture);
    if (!status[0]) fail("BIST not done within 30,000 cycles");
    wait_status(1, 0, 2000);
    forget_cache();

    note("retire after the run, and the map cleared by it");
    fmap_lines(45, value);
    if (value[16:0] != 17'(1 << way))
      fail($sformatf("FMAP_LINES of set 45 is %h after the run, way %0d retired expected", value, way));
    fmap_lines(44, value);
    if (value[16:0] != 0) fail($sformatf("FMAP_LINES of set 44 is %h, the run must clear it", value));
    apb_expect(REG_FMAP_SPARE, 32'h0);
  endtask
