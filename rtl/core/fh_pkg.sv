package fh_pkg;

  // not every constant is used by every unit
  /* verilator lint_off UNUSEDPARAM */

  localparam int LINKS = 8;
  localparam int SLOTS = 32;
  localparam int DESCRIPTORS = 256;
  localparam int PAGE_BITS = 12;
  localparam int PAGES_USED = 3072;
  localparam int STORE_WORD = 256;
  // a store word crosses from its link in four beats
  localparam int STORE_BEAT = 64;
  localparam int STORE_BEATS = STORE_WORD / STORE_BEAT;
  localparam int LANE_ENTRY = 128;

  // release latency and its two parts, in ticks
  localparam int INSERT_BOUND = 512;
  localparam int PREFETCH = 128;
  localparam int RELEASE_LATENCY = INSERT_BOUND + PREFETCH;

  // fixed latencies of the store's read and walk ports, in cycles
  localparam int STORE_RD_LATENCY = 5;
  localparam int STORE_WALK_LATENCY = 4;

  localparam logic [15:0] ETHERTYPE = 16'h88B5;
  localparam logic [7:0] HDR_FRAGMENT = 8'h11;
  localparam logic [7:0] HDR_REQUEST = 8'h12;
  localparam logic [7:0] HDR_RESPONSE = 8'h13;
  localparam logic [7:0] HDR_CONTROL = 8'h14;
  localparam int MIN_PAYLOAD = 1024;
  localparam int MAX_PAYLOAD = 1440;

  localparam logic [7:0] LANE_TRAINING = 8'h11;
  localparam logic [7:0] LANE_IDLE = 8'h00;
  localparam logic [7:0] LANE_CONTROL = 8'hC5;
  localparam int LANE_MARK_BYTES = 40;

  localparam int MARKER_COUNT = 256;
  // relay registers of the marker on its way across the die
  localparam int MARKER_RELAYS = 4;

  // link states
  typedef enum logic [1:0] {
    LINK_DISABLED  = 2'd0,
    LINK_DOWN      = 2'd1,
    LINK_ACQUIRING = 2'd2,
    LINK_ACQUIRED  = 2'd3
  } link_state_t;

  // fragment reasons
  typedef enum logic [4:0] {
    R_STORED       = 5'd0,
    R_EXPIRED      = 5'd1,
    R_HOLD         = 5'd2,
    R_NOT_ACQUIRED = 5'd3,
    R_DISABLED     = 5'd4,
    R_RANGE        = 5'd5,
    R_SCHEDULE     = 5'd6,
    R_CONFLICT     = 5'd7,
    R_RELEASED     = 5'd8,
    R_BUDGET       = 5'd9,
    R_NO_DESC      = 5'd10,
    R_NO_SPACE     = 5'd11,
    R_QUOTA        = 5'd12,
    R_ABORTED      = 5'd13,
    R_LINK_ECC     = 5'd14,
    R_LIST_ECC     = 5'd15,
    R_RECOVERY     = 5'd16
  } reason_t;

  // store done status
  localparam logic [2:0] ST_STORED = 3'd0;
  localparam logic [2:0] ST_NO_SPACE = 3'd1;
  localparam logic [2:0] ST_QUOTA = 3'd2;
  localparam logic [2:0] ST_ABORTED = 3'd3;
  localparam logic [2:0] ST_RECOVERY = 3'd4;

  // store recovery states
  localparam logic [1:0] RS_IDLE = 2'd0;
  localparam logic [1:0] RS_DRAIN = 2'd1;
  localparam logic [1:0] RS_REBUILD = 2'd2;

  // store recovery causes
  localparam logic [3:0] RC_NONE = 4'd0;
  localparam logic [3:0] RC_HOST = 4'd1;
  localparam logic [3:0] RC_FREE_LIST = 4'd2;
  localparam logic [3:0] RC_DESCRIPTOR = 4'd3;
  localparam logic [3:0] RC_INSERT_LIST = 4'd4;
  localparam logic [3:0] RC_TAKE_LIST = 4'd5;
  localparam logic [3:0] RC_NEXT_DESCRIPTOR = 4'd6;
  localparam logic [3:0] RC_FREE_FIFO = 4'd7;
  localparam logic [3:0] RC_AUDIT = 4'd8;

  typedef struct packed {
    logic [2:0]  link;
    logic        store;
    logic [4:0]  reason;
    logic        late;
    logic        early;
    logic        expired;
    logic [31:0] seq;
    logic [31:0] symbol_time;
    logic [4:0]  slot;
    logic [31:0] arrival;
    logic [31:0] deadline;
    logic [10:0] length;
    logic        control;
    logic [7:0]  frag_index;
    logic [7:0]  frag_count;
    logic [7:0]  other_count;
    logic [11:0] first_page;
    logic [11:0] last_page;
    logic [4:0]  pages;
  } desc_t;

  // a descriptor crosses from its link in four beats
  localparam int DESC_BEAT = 53;
  localparam int DESC_BEATS = 4;
  // zero bits above the descriptor in the last beat
  localparam int DESC_PAD = DESC_BEAT * DESC_BEATS - $bits(desc_t);

  // a trace record crosses from its link in four beats
  localparam int RECORD_BEAT = 32;
  localparam int RECORD_BEATS = 4;

  // trace record types
  localparam logic [3:0] TR_FRAGMENT = 4'd1;
  localparam logic [3:0] TR_EXCHANGE = 4'd2;
  localparam logic [3:0] TR_EVENT = 4'd3;

  // exchange results
  localparam logic [7:0] EX_SEED = 8'd0;
  localparam logic [7:0] EX_ACCEPTED = 8'd1;
  localparam logic [7:0] EX_OUTLIER = 8'd2;
  localparam logic [7:0] EX_RESEED = 8'd3;
  localparam logic [7:0] EX_UNEXPECTED = 8'd4;

  // link event causes
  localparam logic [7:0] EV_REGISTER = 8'd0;
  localparam logic [7:0] EV_CARRIER = 8'd1;
  localparam logic [7:0] EV_RX_CLOCK = 8'd2;
  localparam logic [7:0] EV_MISSED = 8'd3;
  localparam logic [7:0] EV_OUTLIERS = 8'd4;
  localparam logic [7:0] EV_ACQUIRED = 8'd5;
  localparam logic [7:0] EV_LINK_UP = 8'd6;
  localparam logic [7:0] EV_RECOVERY_DRAIN = 8'd7;
  localparam logic [7:0] EV_RECOVERY_REBUILT = 8'd8;
  localparam logic [7:0] EV_RECOVERY_FAILED = 8'd9;

  // per-link counter indices
  localparam int LC_FRAMES = 0;
  localparam int LC_FCS = 1;
  localparam int LC_HEADER = 2;
  localparam int LC_STORED = 3;
  localparam int LC_LATE = 4;
  localparam int LC_EARLY = 5;
  localparam int LC_EXPIRED = 6;
  localparam int LC_DROPPED = 7;
  localparam int LC_RESPONSES = 8;
  localparam int LC_UNEXPECTED = 9;
  localparam int LC_OUTLIERS = 10;
  localparam int LC_LOSSES = 11;
  localparam int LC_OVERFLOW = 12;
  localparam int LC_FLUSHED = 13;
  localparam int LC_MISSING = 14;
  localparam int LC_REQUESTS = 15;

  // class counter indices, eight per link
  localparam int CLASS_COUNTERS = 8;
  localparam int CC_STORED = 0;
  localparam int CC_LATE = 1;
  localparam int CC_EARLY = 2;
  localparam int CC_EXPIRED = 3;
  localparam int CC_REFUSED = 4;
  localparam int CC_CONTROL_MARKS = 5;
  localparam int CC_DATA_REFUSED = 6;
  localparam int CC_DATA_MARKS = 7;

  // signed time comparison
  function automatic logic time_after(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    return !diff[31] && (diff != 32'd0);
  endfunction

  // refusals made by the sorter at insertion
  function automatic logic sorter_refusal(input logic [4:0] reason);
    // written out because Icarus has no inside operator
    return reason == R_CONFLICT || reason == R_RELEASED || reason == R_BUDGET
           || reason == R_NO_DESC || reason == R_LIST_ECC;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [127:0] fragment_record(input desc_t d);
    logic [127:0] r;
    r = '0;
    r[7:0] = {TR_FRAGMENT, 1'b0, d.link};
    r[15:8] = {3'd0, d.control, d.reason == R_STORED, d.expired, d.early, d.late};
    r[23:16] = {3'd0, d.reason};
    r[31:24] = d.frag_index;
    r[63:32] = d.seq;
    r[95:64] = d.arrival;
    r[127:96] = d.deadline;
    return r;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_on UNUSEDPARAM */

endpackage
