// Sizes, codes and field positions shared by the queue engine units.
package aqe_pkg;

  // SIZES
  localparam int QUEUE_BITS = 11;
  localparam int PTR_BITS = 16;
  localparam int WORD_BITS = 8;
  localparam int PAYLOAD_BITS = 512;
  localparam int PAYLOAD_ENTRIES = 16;
  localparam int INDEX_BITS = 4;
  localparam int TAG_COUNT = 64;
  localparam int TAG_BITS = 6;
  localparam int QSC_TOTAL = 64;
  localparam int WINDOW_SLOTS = 56;
  localparam int DATA_BITS = 56;
  localparam int CODE_BITS = 64;
  localparam int RESULT_BITS = 104;
  localparam int AUX_BITS = 81;
  localparam int CMD_CREDITS = 16;
  localparam int INPUT_FIFO_DEPTH = 16;
  localparam int OUTPUT_FIFO_DEPTH = 6;
  localparam int MAX_COMMIT_STEP = 4;

  // HEADER FIELDS
  localparam int HDR_OPCODE_LSB = 0;
  localparam int HDR_QUEUE_LSB = 4;
  localparam int HDR_REQ_ID_LSB = 15;
  localparam int HDR_OWNER_LSB = 31;
  localparam int HDR_TABLE_LSB = 39;

  // OPCODES
  localparam logic [3:0] OPCODE_ENQ = 4'd1;
  localparam logic [3:0] OPCODE_DEQ = 4'd2;
  localparam logic [3:0] OPCODE_CFG_WR = 4'd3;
  localparam logic [3:0] OPCODE_CFG_RD = 4'd4;
  localparam logic [3:0] OPCODE_ECC_INJ = 4'd5;
  localparam logic [3:0] OPCODE_STAT_RD = 4'd6;

  typedef enum logic [2:0] {
    OP_ENQ = 3'd0,
    OP_DEQ = 3'd1,
    OP_CFG_WR = 3'd2,
    OP_CFG_RD = 3'd3,
    OP_ECC_INJ = 3'd4,
    OP_STAT_RD = 3'd5,
    OP_BAD = 3'd6
  } bank_op_t;

  // TABLES
  localparam logic [1:0] TABLE_DESCRIPTOR = 2'd0;
  localparam logic [1:0] TABLE_POINTER = 2'd1;
  localparam logic [1:0] TABLE_FILL = 2'd2;

  // STATUS
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_EMPTY = 4'd1;
  localparam logic [3:0] STATUS_FULL = 4'd2;
  localparam logic [3:0] STATUS_WINDOW = 4'd3;
  localparam logic [3:0] STATUS_DISABLED = 4'd4;
  localparam logic [3:0] STATUS_OWNER = 4'd5;
  localparam logic [3:0] STATUS_BAD_CFG = 4'd6;
  localparam logic [3:0] STATUS_BUSY = 4'd7;
  localparam logic [3:0] STATUS_ECC = 4'd8;
  localparam logic [3:0] STATUS_BAD_OP = 4'd9;

  // RESPONSE FIELDS
  localparam int RSP_REQ_ID_LSB = 0;
  localparam int RSP_STATUS_LSB = 16;
  localparam int RSP_CORRECTED_BIT = 20;
  localparam int RSP_RESULT_LSB = 24;

  // DESCRIPTOR WORD
  localparam int DESC_BASE_LSB = 0;
  localparam int DESC_LOG2_SIZE_LSB = 40;
  localparam int DESC_OWNER_LSB = 44;
  localparam int DESC_ENABLE_BIT = 52;

  // POINTER WORD
  localparam int PTR_HEAD_LSB = 0;
  localparam int PTR_RTAIL_LSB = 16;
  localparam int PTR_CTAIL_LSB = 32;

  // CFG_WR PAYLOAD
  localparam int CFG_BASE_LSB = 0;
  localparam int CFG_LOG2_SIZE_LSB = 64;
  localparam int CFG_OWNER_LSB = 72;
  localparam int CFG_ENABLE_BIT = 80;

  // DOORBELL DATA
  localparam int DB_HEAD_LSB = 0;
  localparam int DB_QUEUE_LSB = 16;

  // INTERNAL BUSES
  typedef struct packed {
    bank_op_t op;
    logic sub;
    logic [WORD_BITS-1:0] word;
    logic [7:0] owner;
    logic [1:0] table_sel;
    logic [INDEX_BITS-1:0] idx;
  } bank_cmd_t;

  typedef struct packed {
    logic [INDEX_BITS-1:0] idx;
    logic [3:0] status;
    logic corrected;
    logic hw;
    logic [RESULT_BITS-1:0] data;
  } bank_res_t;

  typedef struct packed {
    logic sub;
    logic [WORD_BITS-1:0] word;
    logic [PTR_BITS-1:0] slot;
    logic [TAG_BITS-1:0] tag;
  } bank_ack_t;

  typedef struct packed {
    logic sub;
    logic [WORD_BITS-1:0] word;
    logic [PTR_BITS-1:0] head;
  } bank_db_t;

endpackage
