// Event codes and stage words passed between the parse lane stages.
package lane_pkg;

  // KEY TABLE
  // A slot row holds a name and its role, and a free slot has length zero. Each entry
  // has a row of its own above the slots, holding where the writer placed it in the
  // top ten bits.
  localparam int          KT_SLOT_W = 9;
  localparam int          KT_ROWS   = 1024;
  localparam int          KT_ROW_W  = 138;
  localparam logic [15:0] CRC_START = 16'hFFFF;

  typedef struct packed {
    logic [3:0]   role;
    logic [4:0]   length;
    logic [127:0] name;     // byte 0 in bits 127:120
  } key_row_t;

  // CRC-16, polynomial 0x1021, no reflection
  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    c = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++)
      c = c[15] ? ((c << 1) ^ 16'h1021) : (c << 1);
    return c;
  endfunction

  // SLOT EVENTS
  localparam logic [3:0] EV_NONE      = 4'd0;
  localparam logic [3:0] EV_OBJ_OPEN  = 4'd1;
  localparam logic [3:0] EV_ARR_OPEN  = 4'd2;
  localparam logic [3:0] EV_OBJ_CLOSE = 4'd3;
  localparam logic [3:0] EV_ARR_CLOSE = 4'd4;
  localparam logic [3:0] EV_KEY_OPEN  = 4'd5;
  localparam logic [3:0] EV_KEY_BYTE  = 4'd6;
  localparam logic [3:0] EV_KEY_CLOSE = 4'd7;
  localparam logic [3:0] EV_STR_OPEN  = 4'd8;
  localparam logic [3:0] EV_STR_BYTE  = 4'd9;
  localparam logic [3:0] EV_STR_CLOSE = 4'd10;
  localparam logic [3:0] EV_BARE_OPEN = 4'd11;
  localparam logic [3:0] EV_BARE_BYTE = 4'd12;
  localparam logic [3:0] EV_COMMA     = 4'd13;
  localparam logic [3:0] EV_ERROR     = 4'd14;
  localparam int         EV_COUNT     = 15;

  // LEXICAL TOKENS
  localparam logic [3:0] LX_NONE         = 4'd0;
  localparam logic [3:0] LX_OPEN_OBJECT  = 4'd1;
  localparam logic [3:0] LX_OPEN_ARRAY   = 4'd2;
  localparam logic [3:0] LX_CLOSE_OBJECT = 4'd3;
  localparam logic [3:0] LX_CLOSE_ARRAY  = 4'd4;
  localparam logic [3:0] LX_QUOTE_OPEN   = 4'd5;
  localparam logic [3:0] LX_STRING_BYTE  = 4'd6;
  localparam logic [3:0] LX_QUOTE_CLOSE  = 4'd7;
  localparam logic [3:0] LX_BARE_OPEN    = 4'd8;
  localparam logic [3:0] LX_BARE_BYTE    = 4'd9;
  localparam logic [3:0] LX_COLON        = 4'd10;
  localparam logic [3:0] LX_COMMA        = 4'd11;
  localparam logic [3:0] LX_ERROR        = 4'd12;

  // BYTE CLASS FLAGS
  typedef struct packed {
    logic       space;      // space, tab, CR, LF
    logic       quote;
    logic       backslash;
    logic       open_object;
    logic       close_object;
    logic       open_array;
    logic       close_array;
    logic       colon;
    logic       comma;
    logic       number_part;     // digit, point, e, E, plus or minus
    logic       letter;
    logic       control;    // below 0x20
    logic       letter_u;
    logic [3:0] literal;    // first letter of true, false or null
    logic [5:0] spelling;   // one of the later letters of true, false and null, SP_* one-hot
  } byte_class_t;

  localparam int SP_R = 0;
  localparam int SP_U = 1;
  localparam int SP_E = 2;
  localparam int SP_A = 3;
  localparam int SP_L = 4;
  localparam int SP_S = 5;

  localparam logic [3:0] LT_T = 4'd1;
  localparam logic [3:0] LT_F = 4'd2;
  localparam logic [3:0] LT_N = 4'd3;

  // Scanner output. The token is one-hot in the LX_* codes, so the grammar
  // stage never decodes it, and the literal letters come classified.
  localparam int LX_COUNT = 13;

  typedef struct packed {
    logic [LX_COUNT-1:0] token;
    logic                bare_end;
    logic [1:0]          literal;    // LT_* of a byte that can start a literal
    logic [5:0]          spelling;
    logic [7:0]          data;
  } lex_slot_t;

  typedef struct packed {
    logic        valid;
    logic        control;
    logic [3:0]  ctl;
    logic [31:0] word;
    lex_slot_t [1:0] slot;      // slot 0 is the earlier byte
  } lexed_t;

  typedef struct packed {
    logic [3:0] kind;
    logic       bare_end;   // a bare token ended just before this byte
    logic [5:0] depth;      // container depth after this event
    logic [4:0] index;      // byte position in its string, or string length at a close
    logic [7:0] data;
  } slot_t;

  // Control words carry no slots, data words carry up to two bytes.
  typedef struct packed {
    logic        valid;
    logic        control;
    logic [3:0]  ctl;
    logic [31:0] word;
    logic        complete;  // JSON top object closed, set on LI_FRAME_END
    logic [3:0]  role;      // key table role of the string closed in this step
    slot_t [1:0] slot;      // slot 0 is the earlier byte
  } step_t;

  // STRUCTURE NOTES
  localparam logic [3:0] NT_VALUE       = 4'd1;   // a value starts for a key
  localparam logic [3:0] NT_POSITION    = 4'd2;   // a price or quantity starts in a positional level
  localparam logic [3:0] NT_LEVEL_OPEN  = 4'd3;
  localparam logic [3:0] NT_LEVEL_CLOSE = 4'd4;   // value[0] set for an ask
  localparam logic [3:0] NT_BAD_ELEMENT = 4'd5;   // scalar inside a bids or asks array
  localparam logic [3:0] NT_SYMBOL_KEY  = 4'd6;
  localparam logic [3:0] NT_TYPE_KEY    = 4'd7;
  localparam logic [3:0] NT_PRICE_KEY   = 4'd8;
  localparam logic [3:0] NT_QTY_KEY     = 4'd9;
  localparam logic [3:0] NT_ERROR       = 4'd10;

  // VALUE ROLES
  localparam logic [2:0] VL_SKIP      = 3'd0;
  localparam logic [2:0] VL_SYMBOL    = 3'd1;
  localparam logic [2:0] VL_TYPE      = 3'd2;
  localparam logic [2:0] VL_BIDS      = 3'd3;
  localparam logic [2:0] VL_ASKS      = 3'd4;
  localparam logic [2:0] VL_CONTAINER = 3'd5;
  localparam logic [2:0] VL_PRICE     = 3'd6;
  localparam logic [2:0] VL_QTY       = 3'd7;

  // The structure stage hands each slot's note, value role and event kind to the
  // field stage already decoded, one flag per test that the field stage makes.
  typedef struct packed {
    logic error;           // NT_ERROR
    logic symbol_key;      // NT_SYMBOL_KEY
    logic type_key;        // NT_TYPE_KEY
    logic price_key;       // NT_PRICE_KEY
    logic qty_key;         // NT_QTY_KEY
    logic level_open;      // NT_LEVEL_OPEN
    logic bad_element;     // NT_BAD_ELEMENT
    logic level_close;     // NT_LEVEL_CLOSE
    logic value_start;     // NT_VALUE
    logic position;        // NT_POSITION
    logic ask;             // value[0], the side of a level close
    logic price_value;     // VL_PRICE
    logic qty_value;       // VL_QTY
    logic symbol_value;    // VL_SYMBOL
    logic type_value;      // VL_TYPE
    logic side_value;      // VL_BIDS or VL_ASKS
    logic container;       // EV_OBJ_OPEN or EV_ARR_OPEN
    logic scalar;          // EV_STR_OPEN or EV_BARE_OPEN
    logic string_open;     // EV_STR_OPEN
    logic array_open;      // EV_ARR_OPEN
    logic string_close;    // EV_STR_CLOSE
    logic scalar_byte;     // EV_STR_BYTE, EV_BARE_BYTE or EV_BARE_OPEN
    logic bare_end;
    logic name_bad;        // index 0 or above 16
    logic name_over;       // index above 15
  } event_t;

  typedef struct packed {
    event_t     event_flags;
    logic [3:0] index;
    logic [7:0] data;
  } marked_slot_t;

  typedef struct packed {
    logic         valid;
    logic         control;
    logic [3:0]   ctl;
    logic [31:0]  word;
    logic         complete;
    logic         snapshot_role;   // the closed string has role KR_SNAPSHOT
    logic         update_role;     // and KR_UPDATE
    marked_slot_t [1:0] slot;
  } marked_t;

  // ROUTES OF SCALAR BYTES
  localparam logic [1:0] RT_NONE   = 2'd0;
  localparam logic [1:0] RT_PRICE  = 2'd1;
  localparam logic [1:0] RT_QTY    = 2'd2;
  localparam logic [1:0] RT_SYMBOL = 2'd3;

  // Field stage output, one bundle per step.
  typedef struct packed {
    logic        valid;
    logic        control;
    logic [3:0]  ctl;
    logic [31:0] word;
    logic [1:0]  price_byte;
    logic        price_start;
    logic        price_bad;
    logic [1:0]  qty_byte;
    logic        qty_start;
    logic        qty_bad;
    logic [1:0]  symbol_byte;
    logic        symbol_start;
    logic [7:0]  data0;
    logic [7:0]  data1;
    logic [1:0]  digit;     // the slot byte is a decimal digit
    logic [1:0]  point;
    logic [1:0]  minus;
    logic [1:0]  exponent;  // e or E
    logic [6:0]  pair;      // ten times the first digit plus the second
    logic [3:0]  index0;    // symbol byte positions
    logic [3:0]  index1;
    logic        level_end;
    logic        level_ask;
    logic [3:0]  status;    // MS_* of the message so far
    logic        symbol_ok;
    logic        type_settled;
    logic        snapshot;
  } route_t;

endpackage
