// APB, TAP, resets and fault aiming

  // APB master
  longint apb_accesses = 0;
  bit     apb_aborted = 0;
  bit     presetn_last_edge = 1;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] write_data,
                            output logic [31:0] read_data, output bit slverr, output int cycles);
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1;
    cycles = 1;
    apb_aborted = 0;
    forever begin
      @(posedge pclk);
      cycles++;
      if (!presetn) begin
        apb_aborted = 1;
        break;
      end
      if (apb_pready) break;
      if (cycles > 100) begin
        fail($sformatf("APB access to %h did not end", address));
        break;
      end
    end
    read_data = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_accesses++;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    bit slverr;
    int cycles;
    apb_access(1, address, data, unused, slverr, cycles);
    if (!apb_aborted && slverr != expect_error)
      fail($sformatf("APB write to %h ended with pslverr %0d", address, slverr));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit slverr;
    int cycles;
    apb_access(0, address, 32'h0, data, slverr, cycles);
    if (!apb_aborted && slverr != expect_error)
      fail($sformatf("APB read of %h ended with pslverr %0d", address, slverr));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // Accept pslverr on the first access after presetn, which the interface
  // leaves open, and require a retry to return the register
  task automatic apb_first_access(logic [11:0] address, logic [31:0] expected,
                                  logic [31:0] mask);
    logic [31:0] data;
    bit slverr;
    int cycles;
    apb_access(0, address, 32'h0, data, slverr, cycles);
    if (slverr) begin
      note($sformatf("first APB access after the reset ended with pslverr after %0d cycles", cycles));
      apb_read(address, data);
    end
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h after the reset, expected %h", address, data, expected));
  endtask

  task automatic wait_status(int bit_index, bit value, int limit_cycles);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      apb_read(REG_STATUS, status);
      if (status[bit_index] == value) return;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("STATUS bit %0d not %0d after %0d cycles", bit_index, value, limit_cycles));
        return;
      end
    end
  endtask

  task automatic fmap_command(int op, int set, int way, int entry);
    apb_write(REG_FMAP_CMD, {14'b0, 5'(entry), 3'(way), 7'(set), 3'(op)});
    wait_status(1, 0, 60000);
  endtask

  task automatic check_irq(logic [6:0] expected, logic [6:0] care);
    apb_expect(REG_IRQ_STATUS, 32'(expected), 32'(care));
  endtask

  task automatic clear_irq();
    apb_write(REG_IRQ_STATUS, 32'h7F);
  endtask

  task automatic fmap_lines(int set, output logic [31:0] value);
    apb_write(REG_FMAP_SEL, 32'(set));
    apb_read(REG_FMAP_LINES, value);
  endtask

  // No APB ready once presetn has acted, judged after three power-up edges
  int apb_power_up_edges = 0;

  always @(posedge pclk) begin
    if (apb_power_up_edges >= 3 && !presetn && !presetn_last_edge && apb_pready)
      fail("apb_pready high while the APB slave is in reset");
    if (!presetn && apb_power_up_edges < 3) apb_power_up_edges++;
    presetn_last_edge = presetn;
  end

  // TAP, driven on the falling edge and sampled on the rising edge
  longint tap_update_cycle = 0;
  longint tap_capture_cycle = 0;

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_ir(logic [3:0] instruction, output logic [3:0] captured);
    bit out;
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], out);
      captured[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  task automatic tap_dr(int length, logic [31:0] data_in, output logic [31:0] data_out);
    bit out;
    data_out = '0;
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    tap_capture_cycle = cycle;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1, 0, out);
    tap_update_cycle = cycle;
    tap_step(0, 0, out);
  endtask

  task automatic tap_read(logic [3:0] instruction, output logic [31:0] value);
    logic [3:0] captured;
    tap_ir(instruction, captured);
    if (captured != 4'b0001) fail($sformatf("Capture-IR loaded %b, expected 0001", captured));
    tap_dr(32, 32'h0, value);
  endtask

  // Resets, asserted off the clk edge
  task automatic core_reset(real length_ns = 40.0);
    #0.1;
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic apb_reset(real length_ns = 40.0);
    #0.1;
    presetn = 0;
    #(length_ns);
    presetn = 1;
  endtask

  // Pulse trst_n and leave Test-Logic-Reset for Run-Test/Idle
  task automatic tap_reset_pin(real length_ns = 20.0);
    bit unused;
    #0.1;
    trst_n = 0;
    #(length_ns);
    trst_n = 1;
    tap_step(0, 0, unused);
  endtask

  // Accesses end with pslverr until the core reset has passed its synchronizers
  task automatic wait_init_done();
    logic [31:0] status;
    bit slverr;
    int cycles;
    longint start;
    start = cycle;
    forever begin
      apb_access(0, REG_STATUS, 32'h0, status, slverr, cycles);
      if (!slverr && status[0]) break;
      if (cycle - start > 2000) begin
        fail("INIT_DONE not set 2000 cycles after the core reset");
        break;
      end
    end
  endtask

  // Power-up: every reset together, then the bank clears its tag arrays
  task automatic start_bank();
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    #50.0;
    trst_n = 1;
    #1.3;
    presetn = 1;
    #2.1;
    rst_n = 1;
    note("resets released");
    wait_init_done();
    note("tag arrays initialized");
  endtask

  // Runs without injected faults must log no corrected or uncorrectable error
  task automatic expect_no_errors();
    logic [31:0] value;
    apb_read(REG_IRQ_STATUS, value);
    if (value[IRQ_CE] || value[IRQ_UE] || value[IRQ_MIGRATED] || value[IRQ_TAGLOSS])
      fail($sformatf("IRQ_STATUS %h after a run without injected faults", value));
    apb_expect(REG_LOG_COUNT, 32'h0);
    apb_expect(REG_STATUS, 32'h0, 32'h3F00);
  endtask

  task automatic finish_run();
    wait_idle();
    if (cut_response_expected) fail("the cut response never finished");
    if (wb_tail_expected) fail("the cut writeback never finished");
    note($sformatf("%0d requests, %0d responses, %0d fills, %0d writebacks, %0d APB accesses",
                   requests_sent, responses_done, fill_requests, writebacks, apb_accesses));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Fault aiming at the kit macros
  task automatic flip_data(int set, int way, int beat, int macro, logic [38:0] mask);
    sram_fault_pkg::flip(sram_fault_pkg::DATA_MACRO + macro, data_row(set, way, beat), 256'(mask));
  endtask

  task automatic flip_tag(int set, int way, logic [31:0] mask);
    sram_fault_pkg::flip(sram_fault_pkg::TAG_MACRO + way / 2, set,
                         way % 2 == 1 ? 256'({mask, 32'h0}) : 256'(mask));
  endtask

  task automatic flip_spare(int entry, int beat, logic [255:0] mask);
    sram_fault_pkg::flip(sram_fault_pkg::SPARE_DATA_MACRO, 2 * entry + beat, mask);
  endtask

  // Way whose data rows were written since the activity record was cleared
  function automatic int written_way(int set);
    int found;
    found = -1;
    for (int way = 0; way < 8; way++) begin
      if (sram_fault_pkg::written[sram_fault_pkg::DATA_MACRO][data_row(set, way, 0)] &&
          sram_fault_pkg::written[sram_fault_pkg::DATA_MACRO][data_row(set, way, 1)]) begin
        if (found >= 0) fail($sformatf("lines of set %0d written in ways %0d and %0d", set, found, way));
        found = way;
      end
    end
    return found;
  endfunction

  // Write a line in a quiet bank and find the way that holds it
  task automatic place_line(logic [43:0] address, line_data_t data, output int way);
    wait_idle();
    sram_fault_pkg::clear_activity();
    write_line(address, data);
    wait_idle();
    way = written_way(int'(address[12:6]));
    if (way < 0) fail($sformatf("write-line of %h wrote no data rows", address));
  endtask

  task automatic fetch_line(logic [43:0] address, output int way);
    wait_idle();
    sram_fault_pkg::clear_activity();
    read_line(address);
    wait_idle();
    way = written_way(int'(address[12:6]));
    if (way < 0) fail($sformatf("read miss of %h wrote no data rows", address));
  endtask
