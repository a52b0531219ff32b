// Decimal text to mantissa and fraction digit count, two bytes per cycle.
module number_conv
  import fh_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        enable,
  input  logic        clear,
  input  logic        save,
  input  logic        restore,
  input  logic        start,
  input  logic        start_bad,     // the value is an object or array
  input  logic [1:0]  byte_valid,
  input  logic [3:0]  value0,        // low nibbles of the two bytes
  input  logic [3:0]  value1,
  input  logic [1:0]  digit,         // the bytes are decimal digits
  input  logic [1:0]  point,
  input  logic [1:0]  minus,
  input  logic [1:0]  exponent,
  input  logic [6:0]  pair,          // ten times the first digit plus the second
  output logic [3:0]  code,          // fraction digits, or NF_* when rejected
  output logic [31:0] mantissa
);

  localparam logic [1:0] PH_EMPTY    = 2'd0;
  localparam logic [1:0] PH_INTEGER  = 2'd1;
  localparam logic [1:0] PH_POINT    = 2'd2;
  localparam logic [1:0] PH_FRACTION = 2'd3;

  localparam logic [1:0] FT_NONE      = 2'd0;
  localparam logic [1:0] FT_SIGN      = 2'd1;
  localparam logic [1:0] FT_EXPONENT  = 2'd2;
  localparam logic [1:0] FT_MALFORMED = 2'd3;

  typedef struct packed {
    logic [1:0]  phase;
    logic [1:0]  fault;
    logic [31:0] acc;        // every digit so far, trailing zeros included
    logic [6:0]  acc_high;   // bits above 31 of the last sum
    logic        acc_over;   // an earlier sum passed 2^32-1
    logic [31:0] kept;       // value up to the last significant digit
    logic [6:0]  kept_high;
    logic        kept_over;
    logic [3:0]  count;      // fraction digits so far, saturating at 10
    logic [3:0]  digits;     // fraction digits in kept
  } number_t;

  localparam number_t EMPTY = '0;

  number_t state, checkpoint, next;

  // DIGIT ARITHMETIC
  // The sums use carry-save rows ahead of one carry chain to keep the
  // accumulator loop short, and overflow is judged from the high bits later.
  logic        digit0, digit1, over;
  logic [3:0]  first_digit;
  logic [31:0] acc;
  logic [35:0] times_ten;
  logic [38:0] times_hundred;

  assign digit0      = digit[0];
  assign digit1      = digit[1];
  assign first_digit = (byte_valid[0] && digit0) ? value0 : value1;
  assign acc         = start ? 32'd0 : state.acc;
  assign over        = !start && (state.acc_over || state.acc_high != 0);

  function automatic logic [77:0] carry_save(input logic [38:0] x, input logic [38:0] y, input logic [38:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  always_comb begin
    logic [77:0] row0, row1, row2;
    row0 = carry_save({7'd0, acc} << 3, {7'd0, acc} << 1, {35'd0, first_digit});
    times_ten = 36'(row0[77:39] + row0[38:0]);
    row1 = carry_save({7'd0, acc} << 6, {7'd0, acc} << 5, {7'd0, acc} << 2);
    row2 = carry_save(row1[77:39], row1[38:0], {32'd0, pair});
    times_hundred = row2[77:39] + row2[38:0];
  end

  function automatic logic [1:0] char_fault(input logic is_minus, input logic is_exponent);
    if (is_minus)
      return FT_SIGN;
    if (is_exponent)
      return FT_EXPONENT;
    return FT_MALFORMED;
  endfunction

  function automatic logic [3:0] count_up(input logic [3:0] n);
    return (n >= 4'd10) ? 4'd10 : n + 4'd1;
  endfunction

  // TWO CHARACTERS IN ORDER
  // Each field takes one source picked by flags worked out from the two
  // characters, which keeps the sums out of long priority chains.
  localparam logic [1:0] SRC_HOLD    = 2'd0;
  localparam logic [1:0] SRC_NOW     = 2'd1;
  localparam logic [1:0] SRC_TEN     = 2'd2;
  localparam logic [1:0] SRC_HUNDRED = 2'd3;

  logic [1:0] base_phase, base_fault, phase0, fault0, phase1, fault1;
  logic       usable0, usable1, step0, step1, point0, point1, fraction0, fraction1, keep0, keep1;
  logic [3:0] count0, count1;
  logic [1:0] acc_source, kept_source;

  assign base_phase = start ? PH_EMPTY : state.phase;
  assign base_fault = start ? (start_bad ? FT_MALFORMED : FT_NONE) : state.fault;

  assign usable0   = byte_valid[0] && base_fault == FT_NONE;
  assign step0     = usable0 && digit0;
  assign point0    = usable0 && !digit0 && point[0] && base_phase == PH_INTEGER;
  assign fraction0 = step0 && (base_phase == PH_POINT || base_phase == PH_FRACTION);
  assign keep0     = fraction0 && value0 != 0;
  assign phase0    = step0  ? ((base_phase == PH_EMPTY || base_phase == PH_INTEGER) ? PH_INTEGER : PH_FRACTION) :
                     point0 ? PH_POINT : base_phase;
  assign fault0    = (usable0 && !step0 && !point0) ? char_fault(minus[0], exponent[0]) : base_fault;
  assign count0    = fraction0 ? count_up(start ? 4'd0 : state.count) : (start ? 4'd0 : state.count);

  assign usable1   = byte_valid[1] && fault0 == FT_NONE;
  assign step1     = usable1 && digit1;
  assign point1    = usable1 && !digit1 && point[1] && phase0 == PH_INTEGER;
  assign fraction1 = step1 && (phase0 == PH_POINT || phase0 == PH_FRACTION);
  assign keep1     = fraction1 && value1 != 0;
  assign phase1    = step1  ? ((phase0 == PH_EMPTY || phase0 == PH_INTEGER) ? PH_INTEGER : PH_FRACTION) :
                     point1 ? PH_POINT : phase0;
  assign fault1    = (usable1 && !step1 && !point1) ? char_fault(minus[1], exponent[1]) : fault0;
  assign count1    = fraction1 ? count_up(count0) : count0;

  assign acc_source  = (step0 && step1) ? SRC_HUNDRED : (step0 || step1) ? SRC_TEN : SRC_HOLD;
  assign kept_source = keep1  ? (step0 ? SRC_HUNDRED : SRC_TEN) :
                       point1 ? (step0 ? SRC_TEN : SRC_NOW) :
                       keep0  ? SRC_TEN :
                       point0 ? SRC_NOW : SRC_HOLD;

  always_comb begin
    next = '0;
    next.phase    = phase1;
    next.fault    = fault1;
    next.count    = count1;
    next.acc_over = over;

    case (acc_source)
      SRC_TEN:     {next.acc_high, next.acc} = {3'd0, times_ten};
      SRC_HUNDRED: {next.acc_high, next.acc} = times_hundred;
      default:     {next.acc_high, next.acc} = start ? 39'd0 : {state.acc_high, state.acc};
    endcase

    case (kept_source)
      SRC_NOW:     {next.kept_high, next.kept} = start ? 39'd0 : {state.acc_high, state.acc};
      SRC_TEN:     {next.kept_high, next.kept} = {3'd0, times_ten};
      SRC_HUNDRED: {next.kept_high, next.kept} = times_hundred;
      default:     {next.kept_high, next.kept} = start ? 39'd0 : {state.kept_high, state.kept};
    endcase

    next.kept_over = (kept_source == SRC_HOLD) ? (!start && state.kept_over) : over;
    next.digits    = keep1 ? count1 : point1 ? 4'd0 : keep0 ? count0 : point0 ? 4'd0 :
                     (start ? 4'd0 : state.digits);
  end

  // STATE AND CHECKPOINT
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      state      <= EMPTY;
      checkpoint <= EMPTY;
    end else if (enable) begin
      if (clear) begin
        state      <= EMPTY;
        checkpoint <= EMPTY;
      end else if (restore) begin
        state <= checkpoint;
      end else begin
        if (save)
          checkpoint <= state;
        state <= next;
      end
    end
  end

  // RESULT
  always_comb begin
    mantissa = state.kept;
    code     = state.digits;
    case (state.fault)
      FT_SIGN:      code = NF_SIGN;
      FT_EXPONENT:  code = NF_EXPONENT;
      FT_MALFORMED: code = NF_MALFORMED;
      default: begin
        if (state.phase == PH_EMPTY)
          code = NF_EMPTY;
        else if (state.phase == PH_POINT)
          code = NF_MALFORMED;
        else if (state.phase == PH_INTEGER) begin
          mantissa = state.acc;
          code     = (state.acc_over || state.acc_high != 0) ? NF_RANGE : 4'd0;
        end else if (state.digits > 4'd9)
          code = NF_FINER;
        else if (state.kept_over || state.kept_high != 0)
          code = NF_RANGE;
      end
    endcase
  end

endmodule
