// LLC bank common types

package llc_pkg;

  // Geometry
  localparam int SETS = 128;
  localparam int WAYS = 8;
  localparam int TAG_BITS = 23;
  localparam int LINE_BITS = 38;
  localparam int MISS_ENTRIES = 4;
  localparam int ERROR_ENTRIES = 16;
  localparam int RSP_CREDITS = 8;

  // Request queue of four requests with their write beats. The depth must be
  // a power of two, because its pointers wrap by overflow.
  localparam int REQ_QUEUE_BEATS = 8;
  localparam int REQ_INDEX_BITS = $clog2(REQ_QUEUE_BEATS);

  // Line states
  localparam logic [1:0] MESI_I = 2'd0;
  localparam logic [1:0] MESI_S = 2'd1;
  localparam logic [1:0] MESI_E = 2'd2;
  localparam logic [1:0] MESI_M = 2'd3;

  // Request codes
  localparam logic [1:0] OP_READ_SHARED = 2'd0;
  localparam logic [1:0] OP_READ_UNIQUE = 2'd1;
  localparam logic [1:0] OP_WRITE_LINE = 2'd2;
  localparam logic [1:0] OP_FLUSH = 2'd3;

  // Slot kinds
  typedef enum logic [3:0] {
    SLOT_REQUEST,
    SLOT_FILL,
    SLOT_ACK,
    SLOT_CORRECT,
    SLOT_PATROL,
    SLOT_MIGRATE_READ,
    SLOT_MIGRATE_WRITE,
    SLOT_EVICT,
    SLOT_EVICT_SPARE,
    SLOT_PATROL_SPARE
  } slot_kind_t;

  // Log kinds of LOG_INFO
  localparam logic [3:0] LOG_CE_DATA = 4'd1;
  localparam logic [3:0] LOG_UE_DATA = 4'd2;
  localparam logic [3:0] LOG_CE_TAG = 4'd3;
  localparam logic [3:0] LOG_UE_TAG = 4'd4;
  localparam logic [3:0] LOG_CE_SPARE = 4'd5;
  localparam logic [3:0] LOG_UE_SPARE = 4'd6;
  localparam logic [3:0] LOG_FILL_ERR = 4'd7;
  localparam logic [3:0] LOG_VICTIM_RETIRED = 4'd8;

  // Interrupt bits of IRQ_STATUS
  localparam int IRQ_CE = 0;
  localparam int IRQ_UE = 1;
  localparam int IRQ_MIGRATED = 2;
  localparam int IRQ_SPARE_EMPTY = 3;
  localparam int IRQ_TAGLOSS = 4;
  localparam int IRQ_MISROUTE = 5;
  localparam int IRQ_BIST_DONE = 6;

  // Tag entry data bits
  typedef struct packed {
    logic              reserved;
    logic [1:0]        state;
    logic [TAG_BITS-1:0] tag;
  } tag_entry_t;

  // Slot in the lookup stages
  typedef struct packed {
    logic                valid;
    slot_kind_t          kind;
    logic [1:0]          op;
    logic [7:0]          id;
    logic [6:0]          set;
    logic [TAG_BITS-1:0] tag;
    logic [2:0]          way;
    logic [4:0]          entry;
    logic [1:0]          miss;
    logic [REQ_INDEX_BITS-1:0] port_index;
    logic                misroute;
    logic                to_spare;
    logic [1:0]          credits;
  } slot_t;

  // Slot in the data stages
  typedef struct packed {
    logic                valid;
    logic                respond;
    logic                two_beats;
    logic [7:0]          id;
    logic                force_error;
    logic                zero_data;
    logic                from_spare;
    logic                to_buffer;
    logic                scan_errors;
    logic                correct;
    logic                written_later;
    logic [6:0]          set;
    logic [2:0]          way;
    logic [4:0]          entry;
    logic                fill_error;
    logic                tag_corrected;
    logic [3:0]          tag_log;
    logic [6:0]          irq;
  } result_t;

endpackage
