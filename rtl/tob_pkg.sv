// Sizes, field positions and codes shared by every unit of the trigger book.
`ifndef TOB_LEVELS
`define TOB_LEVELS 12
`endif

package tob_pkg;

  // SIZES
  localparam int LEVELS = `TOB_LEVELS;           // levels per ladder, 12 to 18, even
  localparam int LADDER_MACROS = LEVELS / 2;
  localparam int LEVEL_W = 64;
  localparam int ROW_W = LEVELS * LEVEL_W;
  localparam int INSTR_W = 7;
  localparam int INSTRUMENTS = 128;
  localparam int ROW_ADDR_W = INSTR_W + 1;       // {instrument, direction}
  localparam int PRICE_W = 32;
  localparam int IDX_W = 10;
  localparam int RECORDS = 1024;
  localparam int STORE_MACROS = 4;
  localparam int COUNT_W = 12;
  localparam int ID_W = 32;
  localparam int QTY_W = 24;
  localparam int SEQ_W = 32;
  localparam int NLEV_W = 5;                     // 0 to LEVELS
  localparam int SCAN_CHAINS = 8;                // chains 0 to 6 on clk, chain 7 on cfg_clk

  // LADDER LEVEL, 64 BITS
  typedef struct packed {
    logic [PRICE_W-1:0] price;
    logic [IDX_W-1:0]   head;
    logic [IDX_W-1:0]   tail;
    logic [COUNT_W-1:0] count;                   // zero marks an unused level
  } level_t;

  // ORDER RECORD, 128 BITS
  typedef struct packed {
    logic [ID_W-1:0]    client_id;
    logic [QTY_W-1:0]   quantity;
    logic [PRICE_W-1:0] limit;
    logic [IDX_W-1:0]   next;
    logic [IDX_W-1:0]   prev;
    logic [IDX_W-1:0]   level_head;
    logic [INSTR_W-1:0] instrument;
    logic               side;                    // 0 buy, 1 sell
    logic               kind;                    // 0 MIT, 1 LIT
    logic               direction;               // 0 rising ladder, 1 falling ladder
  } record_t;

  // STATE WORDS, 64 BITS, ADDRESS {instrument, word}
  typedef struct packed {
    logic [PRICE_W-1:0] lower;
    logic [PRICE_W-1:0] upper;
  } bands_t;

  typedef struct packed {
    logic [41:0]        unused;
    logic               halted;
    logic               pending_valid;
    logic [IDX_W-1:0]   pending_head;
    logic [IDX_W-1:0]   pending_tail;
  } pending_t;

  // INTERNAL EVENT CODES
  typedef enum logic [2:0] {
    EV_NONE    = 3'd0,                           // slot without an event, or a print that crosses nothing
    EV_ENTRY   = 3'd1,                           // entry that goes to its ladder
    EV_TOUCHED = 3'd2,                           // entry already touched by the last print
    EV_CANCEL  = 3'd3,
    EV_PRINT   = 3'd4,                           // print that reaches a ladder
    EV_HALT    = 3'd5,
    EV_RESUME  = 3'd6,
    EV_BAND    = 3'd7
  } ev_op_t;

  // WORK QUEUE ENTRY KINDS
  typedef enum logic [1:0] {
    WI_ITEM   = 2'd0,
    WI_HALT   = 2'd1,
    WI_RESUME = 2'd2,
    WI_BAND   = 2'd3
  } wi_kind_t;

  // GATEWAY ORDER FIELDS
  localparam int GW_OP_HI = 159;
  localparam int GW_OP_LO = 158;
  localparam int GW_INSTR_HI = 157;
  localparam int GW_INSTR_LO = 151;
  localparam int GW_DIR = 150;
  localparam int GW_SIDE = 149;
  localparam int GW_KIND = 148;
  localparam int GW_INDEX_HI = 147;
  localparam int GW_INDEX_LO = 138;
  localparam int GW_ID_HI = 137;
  localparam int GW_ID_LO = 106;
  localparam int GW_QTY_HI = 105;
  localparam int GW_QTY_LO = 74;
  localparam int GW_LIMIT_HI = 73;
  localparam int GW_LIMIT_LO = 42;
  localparam int GW_TRIGGER_HI = 41;
  localparam int GW_TRIGGER_LO = 10;

  localparam logic [1:0] GW_OP_ENTRY = 2'd0;
  localparam logic [1:0] GW_OP_CANCEL = 2'd1;

  // ACK FIELDS AND CODES
  localparam int ACK_CODE_HI = 63;
  localparam int ACK_CODE_LO = 60;
  localparam int ACK_INDEX_HI = 59;
  localparam int ACK_INDEX_LO = 50;
  localparam int ACK_INSTR_HI = 49;
  localparam int ACK_INSTR_LO = 43;
  localparam int ACK_DIR = 42;
  localparam int ACK_ID_HI = 41;
  localparam int ACK_ID_LO = 10;

  localparam logic [3:0] ACK_RESTING = 4'h1;
  localparam logic [3:0] ACK_TRIGGERED = 4'h2;
  localparam logic [3:0] ACK_LADDER_FULL = 4'h3;
  localparam logic [3:0] ACK_STORE_FULL = 4'h4;
  localparam logic [3:0] ACK_NO_PRINT = 4'h5;
  localparam logic [3:0] ACK_BAD_QUANTITY = 4'h6;
  localparam logic [3:0] ACK_BAD_OP = 4'h7;
  localparam logic [3:0] ACK_CANCELLED = 4'h8;
  localparam logic [3:0] ACK_CANCEL_UNKNOWN = 4'h9;
  localparam logic [3:0] ACK_BAND_REJECT = 4'hA;

  // MARKET DATA FIELDS
  localparam int MD_PRINT_INSTR_HI = 38;
  localparam int MD_PRINT_INSTR_LO = 32;
  localparam int MD_STATE_OP_HI = 95;
  localparam int MD_STATE_OP_LO = 94;
  localparam int MD_STATE_INSTR_HI = 93;
  localparam int MD_STATE_INSTR_LO = 87;

  localparam logic [1:0] MD_STATE_HALT = 2'd0;
  localparam logic [1:0] MD_STATE_RESUME = 2'd1;
  localparam logic [1:0] MD_STATE_BAND = 2'd2;

  // RELEASE FIELDS
  localparam int MC_SEQ_HI = 159;
  localparam int MC_SEQ_LO = 128;
  localparam int MC_ID_HI = 127;
  localparam int MC_ID_LO = 96;
  localparam int MC_QTY_HI = 95;
  localparam int MC_QTY_LO = 72;
  localparam int MC_LIMIT_HI = 71;
  localparam int MC_LIMIT_LO = 40;
  localparam int MC_INSTR_HI = 39;
  localparam int MC_INSTR_LO = 33;
  localparam int MC_SIDE = 32;
  localparam int MC_TYPE = 31;                   // 0 market, 1 limit
  localparam int MC_DIR = 30;
  localparam int MC_INDEX_HI = 29;
  localparam int MC_INDEX_LO = 20;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_SEQUENCE = 16'h0008;
  localparam logic [15:0] REG_EVENTS = 16'h000C;
  localparam logic [15:0] REG_RELEASES = 16'h0010;
  localparam logic [15:0] REG_LIVE = 16'h0014;
  localparam logic [15:0] REG_SCRATCH = 16'h0018;
  localparam logic [15:0] REG_STATE_BASE = 16'h1000;   // 0x1000 to 0x17FC: {instrument, word, half}
  localparam logic [7:0] PRODUCT = LEVELS == 16 ? 8'h02 : 8'h01;   // ID[15:8]
  localparam logic [23:0] ID_BASE = {16'h534E, PRODUCT};
  localparam logic [7:0] REVISION = 8'h00;            // ID[7:0], one tie cell a bit
  localparam logic [31:0] ID_VALUE = {ID_BASE, REVISION};

endpackage
