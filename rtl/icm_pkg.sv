package icm_pkg;

  // request queue entries per requester and partition
  localparam int QUEUE_DEPTH = 2;

  localparam int REQUESTERS = 10;
  localparam int REQ_WIDTH = 84;
  localparam int PACKED_WIDTH = 69;
  localparam int RSP_WIDTH = 96;
  localparam int CONTEXT_WIDTH = 64;
  localparam int LINK_WIDTH = 32;
  localparam int PART_CHAINS = 10;
  localparam int TOP_CHAINS = 6;

  // opcodes
  localparam logic [3:0] OP_NEW = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_UPDATE = 4'd3;
  localparam logic [3:0] OP_COMPLETE = 4'd4;
  localparam logic [3:0] OP_ABORT = 4'd5;
  localparam logic [3:0] OP_RELEASE = 4'd6;
  localparam logic [3:0] OP_CONFIG = 4'd7;
  localparam logic [3:0] OP_STATUS = 4'd8;

  // response types
  localparam logic [3:0] RSP_ALLOC = 4'd1;
  localparam logic [3:0] RSP_ALLOC_FAIL = 4'd2;
  localparam logic [3:0] RSP_CONTEXT = 4'd3;
  localparam logic [3:0] RSP_COMPLETED = 4'd4;
  localparam logic [3:0] RSP_ABORTED = 4'd5;
  localparam logic [3:0] RSP_TIMEOUT = 4'd6;
  localparam logic [3:0] RSP_DROPPED = 4'd7;
  localparam logic [3:0] RSP_CONFIG_ACK = 4'd8;
  localparam logic [3:0] RSP_STATUS = 4'd9;

  // drop codes
  localparam logic [3:0] DROP_GENERATION = 4'd1;
  localparam logic [3:0] DROP_EPOCH = 4'd2;
  localparam logic [3:0] DROP_STATE = 4'd3;
  localparam logic [3:0] DROP_PARITY = 4'd4;
  localparam logic [3:0] DROP_OPCODE = 4'd5;

  // tag states
  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_ACTIVE = 3'd1;
  localparam logic [2:0] STATE_ABORTED = 3'd2;
  localparam logic [2:0] STATE_TIMEOUT = 3'd3;

  // configuration addresses
  localparam logic [7:0] ADDR_CLASS_TICKS = 8'h00;
  localparam logic [7:0] ADDR_TICK_PERIOD = 8'h10;
  localparam logic [7:0] ADDR_BIST_CTRL = 8'h20;
  localparam logic [31:0] TICK_PERIOD_RESET = 32'd15000000;
  localparam logic [31:0] TICK_PERIOD_MIN = 32'd2048;
  localparam logic [9:0] CLASS_TICKS_RESET = 10'd300;

  // timeout response requester field
  localparam logic [3:0] WHEEL_REQUESTER = 4'd15;

  // request fields
  typedef struct packed {
    logic [3:0] opcode;
    logic [10:0] tag;
    logic [2:0] generation;
    logic [1:0] epoch;
    logic [3:0] request_id;
    logic [2:0] timeout_class;
    logic [2:0] port;
    logic [15:0] device_handle;
    logic [23:0] remaining_length;
    logic [13:0] sgl_index;
  } request_t;

  // response fields
  typedef struct packed {
    logic [3:0] rsp_type;
    logic [3:0] requester;
    logic [3:0] request_id;
    logic [10:0] tag;
    logic [2:0] generation;
    logic [1:0] epoch;
    logic [3:0] code;
    logic [63:0] data;
  } response_t;

  // context word
  typedef struct packed {
    logic parity;
    logic [2:0] state;
    logic [2:0] generation;
    logic [2:0] port;
    logic [15:0] device_handle;
    logic [23:0] remaining_length;
    logic [13:0] sgl_index;
  } context_t;

endpackage
