// Ammonite-GTPU shared types: record formats, codes and the TEID hash
package gtpu_pkg;

  // sizing
  localparam int REORDER_SLOTS = 8;
  localparam int SLOT_BITS = $clog2(REORDER_SLOTS);
  localparam int MAX_HANDLES = REORDER_SLOTS - 1;
  localparam int LANE_FIFO_DEPTH = 8;
  localparam int TICK_CYCLES = 1024;
  localparam int HOLD_TIME_BITS = 13;

  // parser to top descriptor
  typedef struct packed {
    logic [1:0]  lane;
    logic [7:0]  set;
    logic [15:0] handle;
    logic [31:0] teid;
    logic [15:0] seq;
    logic        seq_valid;
    logic [5:0]  qfi;
    logic        qfi_valid;
    logic [7:0]  offset;
  } parsed_t;

  // top to lane request, descriptor or maintenance
  typedef struct packed {
    logic [7:0]  set;
    logic [15:0] handle;
    logic [31:0] teid;
    logic [15:0] seq;
    logic        seq_valid;
    logic [5:0]  qfi;
    logic        qfi_valid;
    logic [7:0]  offset;
  } request_t;

  typedef enum logic [1:0] {
    OP_PACKET  = 2'd0,
    OP_INSTALL = 2'd1,
    OP_REMOVE  = 2'd2,
    OP_READ    = 2'd3
  } op_t;

  // maintenance arguments ride in the request's packet fields:
  //   install: qfi = default QFI, offset[3:0] = QoS class
  //   read:    offset[7] = 1 for counters, offset[2:0] = counter pair; else the session's context

  // egress record kinds
  typedef enum logic [2:0] {
    KIND_FORWARD   = 3'd0,
    KIND_HOLD      = 3'd1,
    KIND_RELEASE   = 3'd2,
    KIND_DROP      = 3'd3,
    KIND_LATE      = 3'd4,
    KIND_DUPLICATE = 3'd5,
    KIND_MISS      = 3'd6,
    KIND_EXCEPTION = 3'd7
  } kind_t;

  // forward, hold, late, duplicate and miss
  typedef struct packed {
    kind_t       kind;
    logic [8:0]  session;
    logic [1:0]  lane;
    logic        qfi_valid;
    logic        seq_valid;
    logic [15:0] handle;
    logic [31:0] teid;
    logic [15:0] seq;
    logic [5:0]  qfi;
    logic [3:0]  qos;
    logic [7:0]  offset;
    logic [15:0] count;
    logic [13:0] zero;
  } packet_record_t;

  // release and drop: handles oldest first, handle 0 in the top slot
  typedef struct packed {
    kind_t       kind;
    logic [8:0]  session;
    logic [2:0]  count;
    logic        aged;
    logic [0:MAX_HANDLES-1][15:0] handles;
  } release_record_t;

  // parser exception, on the exception stream
  typedef struct packed {
    kind_t       kind;
    logic [3:0]  reason;
    logic [7:0]  msg_type;
    logic        seq_valid;
    logic [15:0] handle;
    logic [31:0] teid;
    logic [15:0] seq;
    logic [7:0]  next_type;
    logic [7:0]  fault_offset;
    logic [15:0] packet_length;
    logic [15:0] gtp_length;
  } exception_record_t;

  typedef enum logic [3:0] {
    REASON_ECHO_REQUEST  = 4'd1,
    REASON_ECHO_RESPONSE = 4'd2,
    REASON_ERROR_IND     = 4'd3,
    REASON_END_MARKER    = 4'd4,
    REASON_OTHER_MESSAGE = 4'd5,
    REASON_UNKNOWN_EXT   = 4'd6,
    REASON_BAD_IP        = 4'd7,
    REASON_NOT_GTPU      = 4'd8,
    REASON_BAD_GTPU      = 4'd9,
    REASON_BAD_EXT_CHAIN = 4'd10,
    REASON_FRAMING       = 4'd11
  } reason_t;

  // session context word, one per session. The hold time and the tick count are one bit
  // wider than TIMEOUT, so that a due session stays due for at least 4,097 ticks.
  typedef struct packed {
    logic [15:0]              count;
    logic [HOLD_TIME_BITS-1:0] hold_time;
    logic [5:0]               qfi;
    logic [3:0]               qos;
    logic                     started;
    logic [REORDER_SLOTS-1:0] held;
    logic [15:0]              expected;
  } context_t;

  // TEID table word
  typedef struct packed {
    logic [30:0] spare;
    logic        valid;
    logic [31:0] teid;
  } teid_entry_t;

  // maintenance status codes
  typedef enum logic [3:0] {
    STATUS_INSTALLED = 4'd0,
    STATUS_REPLACED  = 4'd1,
    STATUS_SET_FULL  = 4'd2,
    STATUS_NOT_FOUND = 4'd3,
    STATUS_REMOVED   = 4'd4,
    STATUS_READ      = 4'd5,
    STATUS_ABORTED   = 4'd6,
    STATUS_REJECTED  = 4'd7
  } status_t;

  // lane counters, read in pairs
  typedef enum logic [2:0] {
    COUNT_FORWARD   = 3'd0,
    COUNT_HOLD      = 3'd1,
    COUNT_RELEASE   = 3'd2,
    COUNT_DROP      = 3'd3,
    COUNT_MISS      = 3'd4,
    COUNT_LATE      = 3'd5,
    COUNT_DUPLICATE = 3'd6,
    COUNT_AGED      = 3'd7
  } counter_t;

  // published TEID hash: bits [1:0] pick the lane, bits [9:2] the set
  function automatic logic [9:0] teid_hash(input logic [31:0] teid);
    teid_hash = teid[9:0] ^ teid[19:10] ^ teid[29:20] ^ {8'd0, teid[31:30]};
  endfunction

endpackage
