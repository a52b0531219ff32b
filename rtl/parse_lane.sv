// JSON parse lane: input FIFO, tokenizer, key match, field capture and output buffer.
module parse_lane
  import fh_pkg::*;
  import lane_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core,

  input  logic [35:0]  li_data,
  input  logic         li_valid,
  output logic         li_ready,

  output logic [75:0]  it_data,
  output logic         it_valid,
  input  logic         it_ready,

  output logic         hd_valid,
  output logic         hd_sym_valid,
  output logic [127:0] hd_sym_name,
  output logic [4:0]   hd_sym_len,
  output logic [9:0]   hd_sym_hash,
  output logic         hd_type_valid,
  output logic         hd_snapshot,

  output logic                 kt_read,
  output logic [KT_SLOT_W-1:0] kt_slot,
  input  key_row_t             kt_row,
  input  logic                 kt_hold,

  input  logic [1:0]   price_pos,
  input  logic [1:0]   qty_pos,

  output logic         cnt_units,
  output logic         cnt_rollbacks,
  output logic         drained       // nothing in the lane for a pipeline's length of run cycles
);

  // ENABLE COPIES
  // The lane's enable reaches every stage flop, so the stall behind it is
  // registered in one copy per stage, worked out a cycle early by the output
  // stage. The copies are scalars of their own generate block, because
  // synthesis merges the entries of an unpacked array of flops whatever their
  // keep attribute. The key table's hold is a single flop in the table with one
  // load per stage, set in every cycle in which the table writer uses the lane's
  // port.
  localparam int RUN_INPUT   = 0;
  localparam int RUN_SCANNER = 1;
  localparam int RUN_TOKENS  = 2;
  localparam int RUN_KEYS    = 3;
  localparam int RUN_NESTING = 4;
  localparam int RUN_FIELDS  = 5;
  localparam int RUN_PRICE   = 6;
  localparam int RUN_QTY     = 7;
  localparam int RUN_LATE    = 8;
  localparam int RUN_SYMBOL  = 9;
  localparam int RUN_OUTPUT  = 10;
  localparam int RUN_COPIES  = 11;

  logic                  stall_next;
  logic [RUN_COPIES-1:0] run;

  for (genvar c = 0; c < RUN_COPIES; c++) begin : g_run
    logic stall;

    (* keep *)
    always_ff @(posedge clk_core)
      stall <= stall_next;

    assign run[c] = !stall && !kt_hold;
  end

  // INPUT FIFO
  localparam int INPUT_DEPTH = 512;

  logic [35:0] input_words [INPUT_DEPTH];
  logic [9:0]  input_write, input_read;
  logic [35:0] raw, word;
  logic        staged, word_valid, consume, input_fetch, input_load;

  assign li_ready = (input_write - input_read) < 10'(INPUT_DEPTH);

  always_ff @(posedge clk_core) begin
    if (li_valid && li_ready)
      input_words[input_write[8:0]] <= li_data;
  end

  // The word is copied out of the block RAM before it is split and classified,
  // because the RAM clock-to-output time takes half the cycle.
  assign input_load  = staged && (!word_valid || consume);
  assign input_fetch = input_read != input_write && (!staged || input_load);

  always_ff @(posedge clk_core) begin
    if (input_fetch)
      raw <= input_words[input_read[8:0]];
  end

  always_ff @(posedge clk_core) begin
    if (input_load)
      word <= raw;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      input_write <= '0;
      input_read  <= '0;
      staged      <= 1'b0;
      word_valid  <= 1'b0;
    end else begin
      if (li_valid && li_ready)
        input_write <= input_write + 10'd1;
      if (input_fetch) begin
        input_read <= input_read + 10'd1;
        staged     <= 1'b1;
      end else if (input_load)
        staged <= 1'b0;
      if (input_load)
        word_valid <= 1'b1;
      else if (consume)
        word_valid <= 1'b0;
    end
  end

  // BYTE PAIRS
  // A data word of three or four bytes takes two steps, every other word one.
  function automatic byte_class_t classify(input logic [7:0] c);
    byte_class_t k;
    logic digit;
    digit = c[7:4] == 4'h3 && c[3:0] <= 4'd9;
    k = '0;
    k.space        = c == 8'h20 || c == 8'h09 || c == 8'h0A || c == 8'h0D;
    k.quote        = c == "\"";
    k.backslash    = c == "\\";
    k.open_object  = c == "{";
    k.close_object = c == "}";
    k.open_array   = c == "[";
    k.close_array  = c == "]";
    k.colon        = c == ":";
    k.comma        = c == ",";
    k.number_part  = digit || c == "-" || c == "+" || c == "." || c == "e" || c == "E";
    k.letter       = c[7:6] == 2'b01 && c[4:0] != 5'd0 && c[4:0] <= 5'd26;
    k.control      = c[7:5] == 3'b000;
    k.letter_u     = c == "u";
    case (c)
      "t": k.literal = LT_T;
      "f": k.literal = LT_F;
      "n": k.literal = LT_N;
      default: k.literal = 4'd0;
    endcase
    k.spelling[SP_R] = c == "r";
    k.spelling[SP_U] = c == "u";
    k.spelling[SP_E] = c == "e";
    k.spelling[SP_A] = c == "a";
    k.spelling[SP_L] = c == "l";
    k.spelling[SP_S] = c == "s";
    return k;
  endfunction

  logic        half;
  logic        word_data, long_word;
  logic [2:0]  word_bytes;
  logic [15:0] pair;
  logic [1:0]  pair_valid;

  assign word_data  = word[35:32] <= 4'd3;
  assign word_bytes = {1'b0, word[33:32]} + 3'd1;
  assign long_word  = word_data && word_bytes > 3'd2;
  assign consume    = run[RUN_INPUT] && word_valid && (!long_word || half);
  assign pair       = half ? word[15:0] : word[31:16];
  assign pair_valid = !word_data ? 2'b00 :
                      half       ? {word_bytes == 3'd4, 1'b1} :
                                   {word_bytes >= 3'd2, 1'b1};

  logic        s0_valid, s0_control;
  logic [3:0]  s0_ctl;
  logic [31:0] s0_word;
  logic [1:0]  s0_byte_valid;
  logic [15:0] s0_data;
  byte_class_t [1:0] s0_class;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      half          <= 1'b0;
      s0_valid      <= 1'b0;
      s0_control    <= 1'b0;
      s0_ctl        <= '0;
      s0_word       <= '0;
      s0_byte_valid <= '0;
      s0_data       <= '0;
      s0_class      <= '0;
    end else if (run[RUN_INPUT]) begin
      if (word_valid && long_word)
        half <= !half;
      s0_valid      <= word_valid;
      s0_control    <= !word_data;
      s0_ctl        <= word[35:32];
      s0_word       <= word[31:0];
      s0_byte_valid <= word_valid ? pair_valid : 2'b00;
      s0_data       <= pair;
      s0_class[0]   <= classify(pair[15:8]);
      s0_class[1]   <= classify(pair[7:0]);
    end
  end

  // TOKENS, KEYS AND FIELDS
  lexed_t  lexed;
  step_t   tokens, keyed;
  logic [1:0][EV_COUNT-1:0] keyed_events;
  logic [1:0]               keyed_at_top;
  marked_t marked;
  route_t  fields;

  lane_scanner scanner (
    .clk_core, .rst_core, .enable(run[RUN_SCANNER]),
    .in_valid(s0_valid), .in_control(s0_control), .in_ctl(s0_ctl), .in_word(s0_word),
    .in_byte_valid(s0_byte_valid), .in_data(s0_data), .in_class(s0_class),
    .out(lexed)
  );

  lane_tokenizer tokenizer (
    .clk_core, .rst_core, .enable(run[RUN_TOKENS]),
    .in(lexed), .out(tokens)
  );

  logic lexed_data, lexed_control;

  assign lexed_data    = lexed.valid && !lexed.control;
  assign lexed_control = lexed.valid && lexed.control;

  lane_key_match key_match (
    .clk_core, .rst_core, .enable(run[RUN_KEYS]),
    .ahead_save(lexed_control && lexed.ctl == LI_FRAME_START), .ahead_restore(lexed_control && lexed.ctl == LI_FRAME_DROP),
    .ahead_open({lexed_data && lexed.slot[1].token[LX_QUOTE_OPEN], lexed_data && lexed.slot[0].token[LX_QUOTE_OPEN]}),
    .ahead_byte({lexed_data && lexed.slot[1].token[LX_STRING_BYTE], lexed_data && lexed.slot[0].token[LX_STRING_BYTE]}),
    .ahead_data({lexed.slot[0].data, lexed.slot[1].data}), .in(tokens), .out(keyed), .out_events(keyed_events), .out_at_top(keyed_at_top),
    .table_read(kt_read), .table_slot(kt_slot), .table_row(kt_row)
  );

  lane_structure structure (
    .clk_core, .rst_core, .enable(run[RUN_NESTING]),
    .in(keyed), .in_events(keyed_events), .in_at_top(keyed_at_top), .price_pos, .qty_pos,
    .out(marked)
  );

  logic ahead_symbol_ok, ahead_type_settled, ahead_snapshot;

  lane_fields field_capture (
    .clk_core, .rst_core, .enable(run[RUN_FIELDS]),
    .in(marked), .out(fields),
    .ahead_symbol_ok, .ahead_type_settled, .ahead_snapshot
  );

  // NUMBERS AND SYMBOL
  // The converters plan each step a cycle ahead of their state, so the symbol
  // capture and the output stage take the step one cycle later to stay in line.
  logic message_start, frame_start, frame_drop;
  logic [3:0]   price_code, qty_code;
  logic [31:0]  price_mantissa, qty_mantissa;
  logic [127:0] symbol_name;
  logic [4:0]   symbol_length;
  logic [9:0]   symbol_hash;

  assign message_start = fields.valid && fields.control && fields.ctl == LI_MSG_START;
  assign frame_start   = fields.valid && fields.control && fields.ctl == LI_FRAME_START;
  assign frame_drop    = fields.valid && fields.control && fields.ctl == LI_FRAME_DROP;

  number_conv price_conv (
    .clk_core, .rst_core, .enable(run[RUN_PRICE]),
    .clear(message_start), .save(frame_start), .restore(frame_drop),
    .start(fields.price_start), .start_bad(fields.price_bad),
    .byte_valid(fields.price_byte), .value0(fields.data0[3:0]), .value1(fields.data1[3:0]),
    .digit(fields.digit), .point(fields.point), .minus(fields.minus), .exponent(fields.exponent),
    .pair(fields.pair),
    .code(price_code), .mantissa(price_mantissa)
  );

  number_conv qty_conv (
    .clk_core, .rst_core, .enable(run[RUN_QTY]),
    .clear(message_start), .save(frame_start), .restore(frame_drop),
    .start(fields.qty_start), .start_bad(fields.qty_bad),
    .byte_valid(fields.qty_byte), .value0(fields.data0[3:0]), .value1(fields.data1[3:0]),
    .digit(fields.digit), .point(fields.point), .minus(fields.minus), .exponent(fields.exponent),
    .pair(fields.pair),
    .code(qty_code), .mantissa(qty_mantissa)
  );

  route_t late;
  logic   late_message_start, late_frame_start, late_frame_drop;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      late               <= '0;
      late_message_start <= 1'b0;
      late_frame_start   <= 1'b0;
      late_frame_drop    <= 1'b0;
    end else if (run[RUN_LATE]) begin
      late               <= fields;
      late_message_start <= message_start;
      late_frame_start   <= frame_start;
      late_frame_drop    <= frame_drop;
    end
  end

  lane_symbol symbol (
    .clk_core, .rst_core, .enable(run[RUN_SYMBOL]),
    .clear(late_message_start), .save(late_frame_start), .restore(late_frame_drop),
    .start(late.symbol_start), .byte_valid(late.symbol_byte),
    .data0(late.data0), .data1(late.data1),
    .index0(late.index0), .index1(late.index1),
    .name(symbol_name), .length(symbol_length), .hash(symbol_hash)
  );

  // OUTPUT
  // A frame end that comes right behind its two sequence words has its header
  // written as it leaves the key match. The words ahead of it carry no byte, so
  // the field state is final for it, and the symbol capture shows the last step
  // that carries bytes as that step enters it.
  logic early_end;

  assign early_end = keyed.valid && keyed.control && keyed.ctl == LI_FRAME_END
                  && marked.valid && marked.control && marked.ctl == LI_SEQ_LO
                  && fields.valid && fields.control && fields.ctl == LI_SEQ_HI;

  logic output_empty;

  lane_output output_buffer (
    .clk_core, .rst_core, .enable(run[RUN_OUTPUT]),
    .next_in(late),
    .early_end, .early_symbol_ok(ahead_symbol_ok),
    .early_type_settled(ahead_type_settled || keyed.word[0]), .early_snapshot(ahead_snapshot),
    .price_code, .price_mantissa, .qty_code, .qty_mantissa,
    .symbol_name, .symbol_length, .symbol_hash,
    .stall_next,
    .it_data, .it_valid, .it_ready,
    .hd_valid, .hd_sym_valid, .hd_sym_name, .hd_sym_len, .hd_sym_hash,
    .hd_type_valid, .hd_snapshot,
    .cnt_units, .cnt_rollbacks,
    .empty(output_empty)
  );

  // DRAIN WATCH
  // Counts run cycles since the input last held a word. Every stage moves on each run cycle, so
  // 31 of them flush the pipeline into the output buffer, which must then be empty as well.
  logic [4:0] quiet_runs;

  always_ff @(posedge clk_core) begin
    if (rst_core || li_valid || input_read != input_write || staged || word_valid)
      quiet_runs <= '0;
    else if (run[RUN_INPUT] && quiet_runs != 5'd31)
      quiet_runs <= quiet_runs + 5'd1;
  end

  assign drained = quiet_runs == 5'd31 && output_empty;

endmodule
