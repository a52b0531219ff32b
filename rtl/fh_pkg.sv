// Shared sizes, codes and stream formats of the feed handler.
// Every unit imports the whole package but uses only its own codes, so unused
// parameters are expected here.
// verilator lint_off UNUSEDPARAM
package fh_pkg;

  // SIZES
  localparam int NUM_SYMBOLS   = 512;
  localparam int SYM_W         = 9;
  localparam int LEVELS        = 24;
  localparam int ROW_WORDS     = 25;       // 24 levels and the floor word
  localparam int PUB_LEVELS    = 5;
  localparam int PRICE_W       = 32;
  localparam int QTY_W         = 32;
  localparam int SEQ_W         = 64;
  localparam int NUM_LANES     = 4;
  localparam int KEY_ENTRIES   = 32;
  localparam int KEY_MAX_LEN   = 16;
  localparam int SYMTAB_SLOTS  = 1024;
  localparam int SYMTAB_PROBES = 4;
  localparam int MAX_SCALE     = 9;

  // PORT BUFFER WORD {kind, nbytes_m1, data}
  localparam logic [1:0] PB_DATA  = 2'b00;
  localparam logic [1:0] PB_START = 2'b01;
  localparam logic [1:0] PB_END   = 2'b10;

  localparam int PB_CAUSE_FCS    = 1;      // END data bit positions
  localparam int PB_CAUSE_LENGTH = 2;
  localparam int PB_CAUSE_ABORT  = 3;

  // LANE INPUT WORD {ctl, data}
  localparam logic [3:0] LI_DATA1       = 4'h0;   // 4'h0..4'h3: 1..4 bytes
  localparam logic [3:0] LI_MSG_START   = 4'h4;
  localparam logic [3:0] LI_FRAME_START = 4'h5;
  localparam logic [3:0] LI_SEQ_HI      = 4'h6;
  localparam logic [3:0] LI_SEQ_LO      = 4'h7;
  localparam logic [3:0] LI_FRAME_END   = 4'h8;   // data[0] = FIN
  localparam logic [3:0] LI_FRAME_DROP  = 4'h9;
  localparam logic [3:0] LI_ABANDON     = 4'hA;   // data[3:0] = abandon cause
  localparam logic [3:0] LI_GAP         = 4'hB;   // data[0] = empty unit, not a gap

  // ABANDON CAUSES
  localparam logic [3:0] AB_GAP        = 4'd1;
  localparam logic [3:0] AB_RSV        = 4'd2;
  localparam logic [3:0] AB_LENGTH     = 4'd3;
  localparam logic [3:0] AB_OPCODE     = 4'd4;
  localparam logic [3:0] AB_NEW_MSG    = 4'd5;    // text or binary frame while a message is open
  localparam logic [3:0] AB_CORE_RESET = 4'd6;
  localparam logic [3:0] AB_EMPTY      = 4'd7;    // the unit stands for a frame taken on the other port
  localparam logic [3:0] AB_GAP_HERE   = 4'd8;    // a gap, whose marker follows in the same lane

  // LANE ITEM {kind, a, b}
  localparam int ITEM_W = 76;
  localparam logic [3:0] IT_BID = 4'h0;
  localparam logic [3:0] IT_ASK = 4'h1;
  localparam logic [3:0] IT_END = 4'h8;

  // NUMBER FRACTION CODE: 0..9 is the fraction digit count, above that a reject cause
  localparam logic [3:0] NF_FINER     = 4'd10;
  localparam logic [3:0] NF_RANGE     = 4'd11;
  localparam logic [3:0] NF_EXPONENT  = 4'd12;
  localparam logic [3:0] NF_SIGN      = 4'd13;
  localparam logic [3:0] NF_EMPTY     = 4'd14;
  localparam logic [3:0] NF_MALFORMED = 4'd15;

  // MESSAGE STATUS in the END item
  localparam logic [3:0] MS_OK           = 4'd0;
  localparam logic [3:0] MS_JSON         = 4'd1;
  localparam logic [3:0] MS_BAD_LEVEL    = 4'd2;
  localparam logic [3:0] MS_SYMBOL_TWICE = 4'd3;
  localparam logic [3:0] MS_ABANDONED    = 4'd4;
  localparam logic [3:0] MS_GAP          = 4'd5;
  localparam logic [3:0] MS_BUFFER_FULL  = 4'd6;
  localparam logic [3:0] MS_OTHER_TYPE   = 4'd7;
  localparam logic [3:0] MS_LONG_SYMBOL  = 4'd8;
  localparam logic [3:0] MS_EMPTY        = 4'd9;    // empty unit, retired without a count

  // KEY ROLES
  localparam logic [3:0] KR_UNUSED    = 4'd0;
  localparam logic [3:0] KR_SYMBOL    = 4'd1;
  localparam logic [3:0] KR_TYPE      = 4'd2;
  localparam logic [3:0] KR_BIDS      = 4'd3;
  localparam logic [3:0] KR_ASKS      = 4'd4;
  localparam logic [3:0] KR_PRICE     = 4'd5;
  localparam logic [3:0] KR_QUANTITY  = 4'd6;
  localparam logic [3:0] KR_CONTAINER = 4'd7;
  localparam logic [3:0] KR_SNAPSHOT  = 4'd8;
  localparam logic [3:0] KR_UPDATE    = 4'd9;
  localparam logic [3:0] KR_IGNORE    = 4'd10;

  // BOOK SIDE OPERATIONS
  localparam logic [2:0] OP_OPEN   = 3'd0;
  localparam logic [2:0] OP_SET    = 3'd1;
  localparam logic [2:0] OP_DELETE = 3'd2;
  localparam logic [2:0] OP_CLEAR  = 3'd3;
  localparam logic [2:0] OP_COMMIT = 3'd4;
  localparam logic [2:0] OP_ABORT  = 3'd5;

  // PUBLISHER TOKEN KINDS
  localparam logic [3:0] TK_UPDATE      = 4'd0;
  localparam logic [3:0] TK_SNAPSHOT    = 4'd1;
  localparam logic [3:0] TK_REJECTED    = 4'd2;
  localparam logic [3:0] TK_SCRUB_CLEAR = 4'd3;
  localparam logic [3:0] TK_ENABLE      = 4'd4;
  localparam logic [3:0] TK_GAP         = 4'd5;

  // PUBLISH RECORD FLAGS
  localparam int FL_STALE          = 0;
  localparam int FL_CROSSED        = 1;
  localparam int FL_SNAPSHOT       = 2;
  localparam int FL_TRUNCATED_BID  = 3;
  localparam int FL_TRUNCATED_ASK  = 4;
  localparam int FL_CORRECTED      = 5;
  localparam int FL_REJECTED       = 6;

  // FRAME FIFO WORD {sof, eof, nbytes_m1, data}, core to tx
  localparam int FF_W = 36;

endpackage
// verilator lint_on UNUSEDPARAM
