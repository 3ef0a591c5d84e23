package bsu_pkg;

  // sizes
  localparam int PORTS = 8;
  localparam int SLICES = 8;
  localparam int WORDS = 256;
  localparam int WAITERS = 128;
  localparam int MAX_TARGET = 128;
  localparam int REQ_CREDITS = 8;
  localparam int RSP_CREDIT_MAX = 31;

  // request word
  localparam int REQ_OP_HI = 63;
  localparam int REQ_OP_LO = 61;
  localparam int REQ_ACK = 60;
  localparam int REQ_SEM_HI = 55;
  localparam int REQ_SEM_LO = 45;
  localparam int REQ_ENGINE_HI = 44;
  localparam int REQ_ENGINE_LO = 40;
  localparam int REQ_TAG_HI = 39;
  localparam int REQ_TAG_LO = 32;
  localparam int REQ_AMOUNT_HI = 31;
  localparam int REQ_AMOUNT_LO = 16;
  localparam int REQ_TARGET_HI = 15;
  localparam int REQ_TARGET_LO = 8;

  // operations
  localparam logic [2:0] OP_WAIT = 3'd0;
  localparam logic [2:0] OP_RELEASE = 3'd1;
  localparam logic [2:0] OP_ARRIVE = 3'd2;
  localparam logic [2:0] OP_INIT = 3'd3;
  localparam logic [2:0] OP_QUERY = 3'd4;

  // response word
  localparam int RSP_CODE_HI = 31;
  localparam int RSP_CODE_LO = 29;
  localparam int RSP_ENGINE_HI = 28;
  localparam int RSP_ENGINE_LO = 24;
  localparam int RSP_TAG_HI = 23;
  localparam int RSP_TAG_LO = 16;

  // response codes
  localparam logic [2:0] RSP_GRANT = 3'd0;
  localparam logic [2:0] RSP_WAKE = 3'd1;
  localparam logic [2:0] RSP_ACK = 3'd2;
  localparam logic [2:0] RSP_COUNT = 3'd3;
  localparam logic [2:0] RSP_ERROR = 3'd4;
  localparam logic [2:0] RSP_RETRY = 3'd5;

  // error causes, in data[15:12] of ERROR
  localparam logic [3:0] ERR_OPCODE = 4'd1;
  localparam logic [3:0] ERR_AMOUNT = 4'd2;
  localparam logic [3:0] ERR_KIND = 4'd3;
  localparam logic [3:0] ERR_POOL_FULL = 4'd4;
  localparam logic [3:0] ERR_OVERFLOW = 4'd5;
  localparam logic [3:0] ERR_PARKED = 4'd6;
  localparam logic [3:0] ERR_NO_ROOM = 4'd7;
  localparam logic [3:0] ERR_INIT_VALUE = 4'd8;

  // count range
  localparam int COUNT_MAX = 32767;
  localparam int COUNT_MIN = -32768;
  localparam int AMOUNT_MAX = 32767;

  // mbist data backgrounds
  localparam int BACKGROUNDS = 7;

endpackage
