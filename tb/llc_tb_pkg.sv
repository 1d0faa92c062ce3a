// LLC bank testbench package

package llc_tb_pkg;

  typedef logic [37:0]  line_addr_t;
  typedef logic [255:0] beat_t;
  typedef logic [511:0] line_data_t;

  // Request operations
  localparam int OP_READ_SHARED = 0;
  localparam int OP_READ_UNIQUE = 1;
  localparam int OP_WRITE_LINE = 2;
  localparam int OP_FLUSH = 3;

  // Error expectation of one response beat
  localparam int GOOD = 0;
  localparam int MAY_FAIL = 1;
  localparam int MUST_FAIL = 2;

  // APB registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SCRUB_INTERVAL = 12'h00C;
  localparam logic [11:0] REG_ERR_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_LOG_INFO = 12'h01C;
  localparam logic [11:0] REG_LOG_COUNT = 12'h020;
  localparam logic [11:0] REG_FMAP_CMD = 12'h024;
  localparam logic [11:0] REG_FMAP_SEL = 12'h028;
  localparam logic [11:0] REG_FMAP_LINES = 12'h02C;
  localparam logic [11:0] REG_FMAP_SPARE = 12'h030;
  localparam logic [11:0] REG_SPARE_VALID = 12'h034;
  localparam logic [11:0] REG_LOSS_CLEAR = 12'h038;

  // Interrupt bits
  localparam int IRQ_CE = 0;
  localparam int IRQ_UE = 1;
  localparam int IRQ_MIGRATED = 2;
  localparam int IRQ_SPARE_EMPTY = 3;
  localparam int IRQ_TAGLOSS = 4;
  localparam int IRQ_MISROUTE = 5;
  localparam int IRQ_BIST_DONE = 6;

  // Fault-map commands
  localparam int FMAP_RETIRE_LINE = 1;
  localparam int FMAP_DISABLE_WAY = 2;
  localparam int FMAP_SPARE_BAD = 3;
  localparam int FMAP_RESTORE_LINE = 4;
  localparam int FMAP_ENABLE_WAY = 5;
  localparam int FMAP_SPARE_GOOD = 6;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_START = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_MBIST_FAULTS = 4'hA;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  localparam logic [31:0] ID_VALUE = 32'h4C4C4301;
  localparam logic [31:0] IDCODE_VALUE = 32'h04C43001;

  // Progress and failures
  longint cycle = 0;
  int     error_count = 0;
  int     error_limit = 20;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR [cycle %0d] %s", cycle, text);
    if (error_count >= error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d] %s", cycle, text);
  endfunction

  // Random numbers of the bench's own, so that every simulator repeats a run
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic void seed_random(int seed);
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random64() % 64'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic line_data_t random_line();
    line_data_t value;
    for (int i = 0; i < 8; i++) value[64*i +: 64] = random64();
    return value;
  endfunction

  // Contents of memory lines never written
  function automatic line_data_t initial_pattern(line_addr_t line);
    line_data_t value;
    logic [63:0] mix;
    for (int word = 0; word < 8; word++) begin
      mix = (64'(line) + 64'(word) * 64'h9E3779B97F4A7C15) * 64'hBF58476D1CE4E5B9;
      mix ^= mix >> 31;
      mix *= 64'h94D049BB133111EB;
      mix ^= mix >> 29;
      value[64*word +: 64] = mix;
    end
    return value;
  endfunction

  function automatic beat_t beat_of(line_data_t data, int beat);
    return beat == 0 ? data[255:0] : data[511:256];
  endfunction

  // Addresses
  logic [7:0] bank_id = 8'h00;

  function automatic logic [43:0] line_address(int tag, int set);
    return {23'(tag), bank_id, 7'(set), 6'b0};
  endfunction

  function automatic line_addr_t line_of(logic [43:0] address);
    return address[43:6];
  endfunction

  function automatic int set_of_line(line_addr_t line);
    return int'(line[6:0]);
  endfunction

  // Storage rows of the kit macros
  function automatic int data_row(int set, int way, int beat);
    return set * 16 + way * 2 + beat;
  endfunction

  // History of one line: every value the mesh wrote, what memory holds, and
  // which beats are known to be damaged
  class line_record;
    line_data_t versions [$];
    int         memory_version [2];
    bit         memory_poison [2];
    int         policy [2];
    bit         ever_written;

    function new(line_data_t first);
      versions.push_back(first);
      ever_written = 0;
      memory_version[0] = 0;
      memory_version[1] = 0;
      memory_poison[0] = 0;
      memory_poison[1] = 0;
      policy[0] = GOOD;
      policy[1] = GOOD;
    endfunction

    function line_data_t current();
      return versions[versions.size() - 1];
    endfunction

    function int last();
      return versions.size() - 1;
    endfunction

    function line_data_t memory_content();
      return {versions[memory_version[1]][511:256], versions[memory_version[0]][255:0]};
    endfunction

    function void write(line_data_t data);
      versions.push_back(data);
      ever_written = 1;
      policy[0] = GOOD;
      policy[1] = GOOD;
    endfunction

    function bit memory_current();
      for (int beat = 0; beat < 2; beat++)
        if (!memory_poison[beat] && memory_version[beat] != last()) return 0;
      return 1;
    endfunction

    // The cached copy is gone, so the line is what memory holds
    function void revert_to_memory();
      versions.push_back(memory_content());
      memory_version[0] = last();
      memory_version[1] = last();
      for (int beat = 0; beat < 2; beat++)
        policy[beat] = memory_poison[beat] ? MUST_FAIL : GOOD;
    endfunction
  endclass

  line_record lines [line_addr_t];

  function automatic line_record find_line(line_addr_t line);
    if (!lines.exists(line)) lines[line] = new(initial_pattern(line));
    return lines[line];
  endfunction

  function automatic void forget_cache();
    foreach (lines[line]) lines[line].revert_to_memory();
  endfunction

  // Writeback beat arriving at memory
  function automatic void memory_write_beat(line_addr_t line, int beat, beat_t data, bit error,
                                            bit error_expected);
    line_record record;
    record = find_line(line);
    if (error) begin
      if (!error_expected && record.policy[beat] == GOOD)
        fail($sformatf("wb_err on line %h beat %0d, whose data is good", line, beat));
      record.memory_poison[beat] = 1;
      return;
    end
    for (int version = record.last(); version >= record.memory_version[beat]; version--) begin
      if (beat_of(record.versions[version], beat) == data) begin
        if (!record.ever_written)
          fail($sformatf("writeback of line %h, which was never written", line));
        record.memory_version[beat] = version;
        record.memory_poison[beat] = 0;
        return;
      end
    end
    fail($sformatf("writeback of line %h beat %0d holds data that is stale or damaged", line, beat));
  endfunction

  // Outstanding requests
  class request_record;
    int          op;
    int          id;
    logic [43:0] address;
    line_addr_t  line;
    int          set;
    line_data_t  data;
    bit          misrouted;
    bit          zero_data;
    bit          fixed_policy;
    int          policy [2];
    longint      issue_cycle;
    longint      transfer_cycle;
    longint      first_beat_cycle;
    int          version;
    bit          done;
    bit          lost;

    function new(int op_value, logic [43:0] address_value, line_data_t data_value);
      op = op_value;
      id = 0;
      address = address_value;
      line = address_value[43:6];
      set = int'(address_value[12:6]);
      data = data_value;
      misrouted = address_value[20:13] != bank_id;
      zero_data = 0;
      fixed_policy = 0;
      policy[0] = GOOD;
      policy[1] = GOOD;
      issue_cycle = cycle;
      transfer_cycle = 0;
      first_beat_cycle = 0;
      version = 0;
      done = 0;
      lost = 0;
    endfunction

    function bit is_read();
      return op == OP_READ_SHARED || op == OP_READ_UNIQUE;
    endfunction
  endclass

  // Pending fills of the memory controller model
  class fill_record;
    int          id;
    line_addr_t  line;
    line_data_t  data;
    bit [1:0]    poison;
    longint      due;
    bit          held;

    function new(int id_value, line_addr_t line_value);
      id = id_value;
      line = line_value;
      data = '0;
      poison = '0;
      due = 0;
      held = 0;
    endfunction
  endclass

endpackage
