// One word of a book side row: its block RAM pair, read stage, prefetch word and working-row word.
module book_slice
  import fh_pkg::*;
#(
  parameter int SIDE  = 0,                     // 0 bid, 1 ask
  parameter int INDEX = 0                      // level 0 to 23, or the floor word
) (
  input  logic                clk_core,

  // RAM
  input  logic                read_enable,
  input  logic [SYM_W-1:0]    read_address,
  input  logic                write_enable,
  input  logic [SYM_W-1:0]    write_address,

  // Prefetch and errors
  input  logic                stage,           // group copies, registered again here
  input  logic                prefetch_clear,
  input  logic                pending_clear,   // group copies
  input  logic                pending_clear_all,
  input  logic [4:0]          fix_index,
  output logic                pending,
  output logic [7:0]          syndrome,

  // Compare stage
  input  logic [PRICE_W-1:0]  head_price,
  input  logic                op_better,       // op word in the update stage against the head price
  input  logic                op_same,
  input  logic                better_raw_reach,
  input  logic                better_raw_equal,
  input  logic                better_raw_better,
  input  logic                better_raw_same,
  input  logic                worse_raw_reach,
  input  logic                worse_raw_equal,
  output logic                raw_reach,
  output logic                raw_equal,
  output logic                raw_better,
  output logic                raw_same,
  output logic                compare_reach,
  output logic                compare_equal,
  output logic                compare_full,    // level 23 only
  output logic                compare_refused, // floor only

  // Select stage
  input  logic                compare_valid,
  input  logic                compare_set,
  input  logic                compare_delete,
  input  logic                compare_clear,
  input  logic [PRICE_W-1:0]  compare_price,   // floor only
  input  logic                refused,         // from the floor slice
  input  logic                full,            // from level 23, floor only
  input  logic                better_compare_reach,
  input  logic                load,
  input  logic                zero,
  input  logic                equal_found,
  input  logic                fix_swap,
  input  logic                fix_xor,
  input  logic [3:0]          fix_tap,
  input  logic                fix_from_better, // the word to fix sits just above its tap
  input  logic                fix_from_worse,  // just below it

  // Update stage
  input  logic [71:0]         op_word,
  input  logic [71:0]         better_word,
  input  logic                better_used,
  input  logic [71:0]         worse_word,
  input  logic                worse_used,
  output logic [71:0]         row_word,
  output logic                row_used
);

  localparam int  WORD_W   = 72;
  localparam int  COPIES   = 2;                 // select copies, one per half word
  localparam int  HALF_W   = WORD_W / COPIES;
  localparam bit  IS_FLOOR = INDEX == ROW_WORDS - 1;
  localparam bit  IS_TAP   = INDEX % 3 == 0;
  localparam bit  IS_WORST = INDEX == LEVELS - 1;

  function automatic logic at_or_better(logic [PRICE_W-1:0] a, logic [PRICE_W-1:0] b);
    return (SIDE == 0) ? (a >= b) : (a <= b);
  endfunction

  // ---------------------------------------------------------------------------
  // BOOK RAM AND READ STAGE
  // ---------------------------------------------------------------------------
  // The control never reads and writes one symbol on the same edge, so the
  // RAM needs no collision logic.
  (* no_rw_check *)
  logic [WORD_W-1:0] ram [NUM_SYMBOLS];

  logic [WORD_W-1:0] ram_word;
  logic [WORD_W-1:0] read_stage;
  logic [WORD_W-1:0] prefetch_word;
  logic              prefetch_used;
  logic [7:0]        check_bits;

  always_ff @(posedge clk_core) begin
    if (write_enable)
      ram[write_address] <= row_word;
  end

  always_ff @(posedge clk_core) begin
    if (read_enable)
      ram_word <= ram[read_address];
  end

  always_ff @(posedge clk_core) read_stage <= ram_word;

  // verilator lint_off PINCONNECTEMPTY
  secded72 encoder (
    .data         (read_stage[63:0]),
    .check        (check_bits),
    .read_data    (64'd0),
    .syndrome     (8'd0),
    .corrected    (),
    .single_error (),
    .double_error ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Prefetch word, staged and cleared per half word
  for (genvar c = 0; c < COPIES; c++) begin : g_prefetch
    logic stage_here;
    logic clear_here;

    (* keep *)
    always_ff @(posedge clk_core) begin
      stage_here <= stage;
      clear_here <= prefetch_clear;
    end

    always_ff @(posedge clk_core) begin
      if (clear_here)
        prefetch_word[c*HALF_W +: HALF_W] <= '0;
      else if (stage_here)
        prefetch_word[c*HALF_W +: HALF_W] <= read_stage[c*HALF_W +: HALF_W];
    end

    if (c == 0) begin : g_used
      always_ff @(posedge clk_core) begin
        if (clear_here)
          prefetch_used <= 1'b0;
        else if (stage_here)
          prefetch_used <= read_stage[31:0] != '0;
      end
    end else begin : g_syndrome
      // The syndrome and its flag outlive the prefetch word: they stay
      // until the word is fixed, after the load has cleared the prefetch.
      always_ff @(posedge clk_core) begin
        if (stage_here)
          syndrome <= check_bits ^ read_stage[71:64];

        if (pending_clear_all || (pending_clear && fix_index == 5'(INDEX)))
          pending <= 1'b0;
        else if (stage_here)
          pending <= (check_bits ^ read_stage[71:64]) != 8'h00;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // COMPARE STAGE
  // ---------------------------------------------------------------------------

  logic [COPIES-1:0] take_op;
  logic [COPIES-1:0] take_better;
  logic [COPIES-1:0] take_worse;
  logic [COPIES-1:0] word_enable;
  logic              drop_from_row;           // floor takes level 23, not the op price

  logic [PRICE_W-1:0] row_price;

  assign row_price  = row_word[63:32];
  assign raw_better = at_or_better(head_price, row_price);
  assign raw_same   = head_price == row_price;
  assign raw_reach  = !row_used || raw_better;
  assign raw_equal  = row_used && raw_same;

  // Flags of the word this level is about to receive in the update stage
  logic next_reach;
  logic next_equal;

  assign next_reach = take_op[0]     ? op_better
                    : take_better[0] ? better_raw_reach
                    : take_worse[0]  ? worse_raw_reach
                    : word_enable[0] ? 1'b1
                    : raw_reach;
  assign next_equal = take_op[0]     ? op_same
                    : take_better[0] ? better_raw_equal
                    : take_worse[0]  ? worse_raw_equal
                    : !word_enable[0] && raw_equal;

  always_ff @(posedge clk_core) begin
    compare_reach <= next_reach;
    compare_equal <= next_equal;
  end

  if (IS_WORST) begin : g_full
    always_ff @(posedge clk_core)
      compare_full <= take_op[0] || (take_better[0] ? better_used : !word_enable[0] && row_used);
  end else begin : g_not_full
    assign compare_full = 1'b0;
  end

  // The floor after the update is level 23 or the op price when one drops,
  // empty after a clear, and otherwise the floor as it stands.
  if (IS_FLOOR) begin : g_refused
    logic floor_beats;

    assign floor_beats = at_or_better(row_price, head_price);

    always_ff @(posedge clk_core)
      compare_refused <= take_op[0] ? (drop_from_row ? !better_raw_better || better_raw_same
                                                     : !op_better || op_same)
                       : !word_enable[0] && row_used && floor_beats;
  end else begin : g_not_refused
    assign compare_refused = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // SELECT STAGE
  // ---------------------------------------------------------------------------

  logic setting;
  logic clearing;
  logic row_zero;
  logic swap_better_next;                     // take the better neighbour for a fix swap
  logic swap_worse_next;
  logic xor_next;
  logic hold_op_next;
  logic shift_down_next;
  logic shift_up_next;
  logic hold_enable_next;

  assign setting  = compare_valid && compare_set && !refused;
  assign clearing = compare_valid && compare_clear;
  assign row_zero = zero || clearing;

  // Fix swaps between a tap and the word on either side of it
  if (IS_TAP) begin : g_tap_swap
    assign swap_better_next = fix_swap && fix_tap == 4'(INDEX / 3) && fix_from_better;
    assign swap_worse_next  = fix_swap && fix_tap == 4'(INDEX / 3) && fix_from_worse;
    assign xor_next         = fix_xor && fix_tap == 4'(INDEX / 3);
  end else if (INDEX % 3 == 1) begin : g_below_tap
    assign swap_better_next = fix_swap && fix_tap == 4'(INDEX / 3) && fix_from_worse;
    assign swap_worse_next  = 1'b0;
    assign xor_next         = 1'b0;
  end else begin : g_above_tap
    assign swap_better_next = 1'b0;
    assign swap_worse_next  = fix_swap && fix_tap == 4'(INDEX / 3 + 1) && fix_from_better;
    assign xor_next         = 1'b0;
  end

  if (IS_FLOOR) begin : g_floor_select
    assign hold_op_next    = 1'b0;
    assign shift_down_next = setting && full;
    assign shift_up_next   = 1'b0;
  end else begin : g_level_select
    assign hold_op_next    = setting && compare_reach && !better_compare_reach;
    assign shift_down_next = setting && better_compare_reach;
    assign shift_up_next   = compare_valid && compare_delete && compare_reach;
  end

  assign hold_enable_next = hold_op_next || swap_better_next || swap_worse_next || xor_next || load || row_zero;

  logic [COPIES-1:0] take_xor;
  logic [COPIES-1:0] empty_word;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic empty_here;
    logic hold_op;
    logic hold_better;
    logic hold_worse;
    logic hold_xor;
    logic hold_enable;
    logic shift_down;
    logic shift_up;

    (* keep *)
    always_ff @(posedge clk_core) begin
      empty_here  <= zero;
      hold_enable <= hold_enable_next;
      hold_op     <= hold_op_next && !row_zero;
      hold_better <= swap_better_next && !row_zero;
      hold_worse  <= swap_worse_next && !row_zero;
      hold_xor    <= xor_next && !row_zero;
      shift_down  <= shift_down_next && !row_zero;
      shift_up    <= shift_up_next && !row_zero;
    end

    assign take_xor[c]   = hold_xor;
    assign empty_word[c] = empty_here;

    if (IS_FLOOR) begin : g_floor
      assign take_op[c]     = hold_op || (shift_down && !equal_found);
      assign take_better[c] = hold_better;
      assign take_worse[c]  = 1'b0;
      assign word_enable[c] = hold_enable || (shift_down && !equal_found);
    end else begin : g_level
      assign take_op[c]     = hold_op;
      assign take_better[c] = hold_better || (shift_down && !equal_found);
      assign take_worse[c]  = hold_worse || (shift_up && equal_found && !IS_WORST);
      assign word_enable[c] = hold_enable || (shift_down && !equal_found) || (shift_up && equal_found);
    end
  end

  // Op word of this slice: the floor takes the word that drops out of a full side
  logic [WORD_W-1:0] source_word;
  logic              source_used;

  if (IS_FLOOR) begin : g_floor_op
    logic [PRICE_W-1:0] dropped_price;
    logic [7:0]         dropped_check;

    // A level that drops out of a full side is always better than the old
    // floor, so the floor takes it without a compare.
    assign dropped_price = better_compare_reach ? better_word[63:32] : compare_price;

    // verilator lint_off PINCONNECTEMPTY
    secded72 drop_check (
      .data         ({dropped_price, 32'd1}),
      .check        (dropped_check),
      .read_data    (64'd0),
      .syndrome     (8'd0),
      .corrected    (),
      .single_error (),
      .double_error ()
    );
    // verilator lint_on PINCONNECTEMPTY

    always_ff @(posedge clk_core) begin
      source_word   <= {dropped_check, dropped_price, 32'd1};
      drop_from_row <= better_compare_reach;
    end

    assign source_used = 1'b1;
  end else begin : g_level_op
    assign source_word   = op_word;
    assign source_used   = 1'b1;
    assign drop_from_row = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // UPDATE STAGE
  // ---------------------------------------------------------------------------
  // Each word is written from the op word, a neighbour or none, which empties
  // it, ORed with the prefetch word, which is zero unless a load is due. A tap
  // can also XOR the op word into its own word, which carries the flip mask
  // of a fix or an injection then.
  //
  // The zero flag also resets the word outright. After a core reset the
  // prefetch word can still hold a row staged by a decision of the cycle
  // before, and its clear arrives a cycle after the zero flag, too late for
  // the first sweep write.
  logic [WORD_W-1:0] xor_word;
  logic              xor_used;

  if (IS_TAP) begin : g_xor
    assign xor_word = row_word ^ op_word;
    assign xor_used = xor_word[31:0] != '0;
  end else begin : g_no_xor
    assign xor_word = '0;
    assign xor_used = 1'b0;
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_update
    // Kept as a net so that each bit maps to two LUTs, one for the
    // neighbours and one for the op word and the prefetch word.
    (* keep *) logic [HALF_W-1:0] neighbour_word;

    assign neighbour_word = ({HALF_W{take_better[c]}} & better_word[c*HALF_W +: HALF_W])
                          | ({HALF_W{take_worse[c]}} & worse_word[c*HALF_W +: HALF_W]);

    if (IS_TAP) begin : g_tap
      always_ff @(posedge clk_core) begin
        if (empty_word[c])
          row_word[c*HALF_W +: HALF_W] <= '0;
        else if (word_enable[c])
          row_word[c*HALF_W +: HALF_W] <= prefetch_word[c*HALF_W +: HALF_W]
                                        | ({HALF_W{take_op[c]}} & source_word[c*HALF_W +: HALF_W])
                                        | ({HALF_W{take_xor[c]}} & xor_word[c*HALF_W +: HALF_W])
                                        | neighbour_word;
      end
    end else begin : g_plain
      always_ff @(posedge clk_core) begin
        if (empty_word[c])
          row_word[c*HALF_W +: HALF_W] <= '0;
        else if (word_enable[c])
          row_word[c*HALF_W +: HALF_W] <= prefetch_word[c*HALF_W +: HALF_W]
                                        | ({HALF_W{take_op[c]}} & source_word[c*HALF_W +: HALF_W])
                                        | neighbour_word;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (empty_word[0])
      row_used <= 1'b0;
    else if (word_enable[0])
      row_used <= prefetch_used || (take_op[0] && source_used) || (take_xor[0] && xor_used)
                || (take_better[0] && better_used) || (take_worse[0] && worse_used);
  end

  // Ports that only some slices use
  logic unused_ports;

  assign unused_ports = &{1'b0, better_raw_better, better_raw_same, compare_price, full, drop_from_row, fix_xor,
                          fix_from_better, fix_from_worse, compare_delete, take_xor, xor_word, g_copy[0].hold_worse,
                          g_copy[1].hold_worse, g_copy[0].shift_up, g_copy[1].shift_up};

endmodule
