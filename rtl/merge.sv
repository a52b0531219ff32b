// In-order merge of the four lanes into book side operations and publisher tokens.
module merge
  import fh_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core,
  input  logic                          por_core,

  // LANES
  input  logic [NUM_LANES*ITEM_W-1:0]   it_data,
  input  logic [NUM_LANES-1:0]          it_valid,
  output logic [NUM_LANES-1:0]          it_ready,
  input  logic [NUM_LANES-1:0]          hd_valid,
  input  logic [NUM_LANES-1:0]          hd_sym_valid,
  input  logic [NUM_LANES*128-1:0]      hd_sym_name,
  input  logic [NUM_LANES*5-1:0]        hd_sym_len,
  input  logic [NUM_LANES*10-1:0]       hd_sym_hash,
  input  logic [NUM_LANES-1:0]          hd_type_valid,
  input  logic [NUM_LANES-1:0]          hd_snapshot,
  input  logic [NUM_LANES-1:0]          lane_skip,      // the lane's next unit is empty and never enters it
  output logic [NUM_LANES-1:0]          skip_pending,

  // BID SIDE
  output logic                          bid_op_valid,
  input  logic                          bid_op_ready,
  output logic [2:0]                    bid_op_code,
  output logic [SYM_W-1:0]              bid_op_sym,
  output logic [PRICE_W-1:0]            bid_op_price,
  output logic [QTY_W-1:0]              bid_op_qty,
  input  logic                          bid_scrub_dbe_valid,
  output logic                          bid_scrub_dbe_ready,
  input  logic [SYM_W-1:0]              bid_scrub_dbe_sym,

  // ASK SIDE
  output logic                          ask_op_valid,
  input  logic                          ask_op_ready,
  output logic [2:0]                    ask_op_code,
  output logic [SYM_W-1:0]              ask_op_sym,
  output logic [PRICE_W-1:0]            ask_op_price,
  output logic [QTY_W-1:0]              ask_op_qty,
  input  logic                          ask_scrub_dbe_valid,
  output logic                          ask_scrub_dbe_ready,
  input  logic [SYM_W-1:0]              ask_scrub_dbe_sym,

  // PUBLISHER
  output logic                          tk_valid,
  input  logic                          tk_ready,
  output logic [3:0]                    tk_kind,
  output logic [SYM_W-1:0]              tk_sym,
  output logic [SEQ_W-1:0]              tk_seq,
  output logic                          tk_bid,
  output logic                          tk_ask,
  output logic [NUM_SYMBOLS-1:0]        sym_enable,

  // REGISTER BUS
  input  logic                          rg_valid,
  input  logic                          rg_write,
  input  logic [15:0]                   rg_addr,
  input  logic [31:0]                   rg_wdata,
  output logic                          rg_ack,
  output logic [31:0]                   rg_rdata
);

  localparam int QUEUE_DEPTH = 4;
  localparam int BID = 0;
  localparam int ASK = 1;

  // COUNTER OFFSETS FROM 0x10
  localparam logic [4:0] CN_APPLIED_UPDATES   = 5'h00;
  localparam logic [4:0] CN_APPLIED_SNAPSHOTS = 5'h01;
  localparam logic [4:0] CN_NO_SYMBOL         = 5'h02;
  localparam logic [4:0] CN_UNKNOWN_SYMBOL    = 5'h03;
  localparam logic [4:0] CN_DISABLED_SYMBOL   = 5'h04;
  localparam logic [4:0] CN_OTHER_TYPE        = 5'h05;
  localparam logic [4:0] CN_REJECT_FINER      = 5'h06;
  localparam logic [4:0] CN_REJECT_JSON       = 5'h0C;
  localparam logic [4:0] CN_REJECT_BAD_LEVEL  = 5'h0D;
  localparam logic [4:0] CN_REJECT_TWICE      = 5'h0E;
  localparam logic [4:0] CN_REJECT_LONG       = 5'h0F;
  localparam logic [4:0] CN_ABANDONED         = 5'h10;
  localparam logic [4:0] CN_BUFFER_FULL       = 5'h11;
  localparam logic [4:0] CN_GAP_MARKERS       = 5'h12;
  localparam logic [4:0] CN_SCRUB_CLEARS      = 5'h13;
  localparam logic [4:0] CN_LEVELS_APPLIED    = 5'h14;
  localparam int         NUM_COUNTERS         = 21;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_NO_SYMBOL,
    ST_LOOKUP,
    ST_OPEN_BOTH,
    ST_CLEAR_BOTH,
    ST_APPLY,
    ST_SKIP,
    ST_DRAIN,
    ST_ENABLE_OPEN,
    ST_ENABLE_CLEAR,
    ST_ENABLE_COMMIT,
    ST_SCRUB_OPEN,
    ST_SCRUB_COMMIT
  } state_t;

  state_t state;
  state_t state_next;

  // CURRENT LANE
  logic [1:0]        lane;
  logic [ITEM_W-1:0] lane_item;
  logic              lane_valid;
  logic              lane_end;
  logic              head_sym;
  logic              head_type;

  assign lane_item  = it_data[lane * ITEM_W +: ITEM_W];
  assign lane_valid = it_valid[lane];
  assign lane_end   = lane_valid && lane_item[75:72] == IT_END;
  assign head_sym   = hd_valid[lane] && hd_sym_valid[lane];
  assign head_type  = hd_type_valid[lane];

  // EMPTY UNITS
  // An empty unit stands for a frame that the arbiter took on the other port. Its end item
  // is popped straight from the lane in one idle cycle, from a flag registered per lane, so
  // the lane multiplexer stays off the pop. A flag is dropped in the cycle its item is popped.
  // An empty unit that the arbiter gave an idle lane comes here as a flag instead, and goes
  // before anything the lane holds later.
  // The empty unit's end item is popped from its lane a cycle after the skip, from a flop, so
  // the state machine stays off the lanes' ready and their stall logic behind it. The merge
  // has moved to the next lane by then and comes back three lanes later at the earliest.
  logic [NUM_LANES-1:0] empty_head, empty_pop;
  logic                 skip_empty, skip_flag;

  assign skip_flag = skip_pending[lane];

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < NUM_LANES; k++) begin
      empty_pop[k]  <= !rst_core && skip_empty && !skip_flag && lane == 2'(k);
      empty_head[k] <= !rst_core && it_valid[k] && it_data[k * ITEM_W + 72 +: 4] == IT_END
                       && it_data[k * ITEM_W + 68 +: 4] == MS_EMPTY
                       && !(skip_empty && !skip_flag && lane == 2'(k)) && !empty_pop[k];
      if (rst_core)
        skip_pending[k] <= 1'b0;
      else if (lane_skip[k])
        skip_pending[k] <= 1'b1;
      else if (skip_empty && skip_flag && lane == 2'(k))
        skip_pending[k] <= 1'b0;
    end
  end

  // RANGE BITS
  // Bit k is set when m x 10^k stays within 32 bits, that is m <= floor((2^32-1) / 10^k),
  // so no product is ever formed wider than 32 bits. Bit 10 marks a zero mantissa.
  // Each limit is compared over its own width only, behind a chained test that the bits
  // above that width are zero, which keeps every carry chain short.
  function automatic logic [10:0] range_bits(input logic [31:0] m);
    logic [9:1] narrow;
    narrow[1] = m[31:29] == '0;
    narrow[2] = narrow[1] && m[28:26] == '0;
    narrow[3] = narrow[2] && m[25:23] == '0;
    narrow[4] = narrow[3] && m[22:19] == '0;
    narrow[5] = narrow[4] && m[18:16] == '0;
    narrow[6] = narrow[5] && m[15:13] == '0;
    narrow[7] = narrow[6] && m[12:9] == '0;
    narrow[8] = narrow[7] && m[8:6] == '0;
    narrow[9] = narrow[8] && m[5:3] == '0;

    range_bits[0]  = 1'b1;
    range_bits[1]  = narrow[1] && m[28:0] <= 29'd429496729;
    range_bits[2]  = narrow[2] && m[25:0] <= 26'd42949672;
    range_bits[3]  = narrow[3] && m[22:0] <= 23'd4294967;
    range_bits[4]  = narrow[4] && m[18:0] <= 19'd429496;
    range_bits[5]  = narrow[5] && m[15:0] <= 16'd42949;
    range_bits[6]  = narrow[6] && m[12:0] <= 13'd4294;
    range_bits[7]  = narrow[7] && m[8:0] <= 9'd429;
    range_bits[8]  = narrow[8] && m[5:0] <= 6'd42;
    range_bits[9]  = narrow[9] && m[2:0] <= 3'd4;
    range_bits[10] = narrow[9] && m[2:0] == 3'd0;
  endfunction

  // ITEM BUFFER
  // Two entries, so the lane is popped from a register. An END item is taken only once
  // the message has started, because the lane's head fields move on when it is popped,
  // and nothing more is taken from the lane until that END retires.
  // Each entry carries the range bits of its price and quantity above the item.
  localparam int ENTRY_W = ITEM_W + 22;

  logic [ENTRY_W-1:0] buffer [2];
  logic [ENTRY_W-1:0] lane_entry;
  logic [1:0]         buffer_count;
  logic               end_taken;
  logic               started;
  logic               take;
  logic               pop;
  logic               retire;
  logic               buffer_level;
  logic               buffer_side;

  assign started = state == ST_NO_SYMBOL || state == ST_OPEN_BOTH || state == ST_CLEAR_BOTH
                   || state == ST_APPLY || state == ST_SKIP || state == ST_DRAIN;
  assign take    = !rst_core && lane_valid && buffer_count != 2'd2 && !end_taken && !skip_flag
                   && (started || !lane_end);

  assign lane_entry   = {range_bits(lane_item[67:36]), range_bits(lane_item[31:0]), lane_item};
  assign buffer_level = buffer[0][75:72] == IT_BID || buffer[0][75:72] == IT_ASK;
  assign buffer_side  = buffer[0][75:72] == IT_ASK;

  always_comb begin
    it_ready = '0;
    it_ready[lane] = take;
    it_ready       = it_ready | empty_pop;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      buffer_count <= '0;
      end_taken    <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {1'b0, take} - {1'b0, pop};
      if (take && lane_end) end_taken <= 1'b1;
      else if (retire)      end_taken <= 1'b0;
    end
  end

  // A free entry is loaded from the lane whether or not the item is taken, so the lane
  // decision stays off the enables of the buffer flops. The second entry is loaded in
  // every cycle that it may take an item, which keeps pop off its enables as well.
  always_ff @(posedge clk_core) begin
    if (buffer_count == 2'd0 || pop) buffer[0] <= (buffer_count == 2'd2) ? buffer[1] : lane_entry;
    if (buffer_count != 2'd2)        buffer[1] <= lane_entry;
  end

  // MESSAGE STATE
  logic [SYM_W-1:0]  unit_sym;
  logic              unit_snapshot;
  logic              scrub_side;
  logic [3:0]        price_scale;
  logic [3:0]        qty_scale;
  logic [1:0]        opened;
  logic [SEQ_W-1:0]  last_seq;

  // CHECK STAGE
  // Items reach the check register only after the symbol's scales are latched. The
  // price is checked ahead of the quantity when both are rejected.
  logic              check_valid;
  logic [67:0]       check_item;         // item without its kind and the END detail field
  logic              check_level;
  logic              check_side;
  logic              check_end;
  logic              check_stay;         // a gap marker follows this end item in its lane
  logic              check_rejected;
  logic [3:0]        check_cause;
  logic [3:0]        reject_cause;
  logic              consume;
  logic [3:0]        price_shift;
  logic [3:0]        qty_shift;
  logic              price_fits;
  logic              qty_fits;
  logic [3:0]        price_cause;
  logic [3:0]        qty_cause;
  logic [31:0]       price_value;
  logic [31:0]       qty_value;

  function automatic logic [3:0] number_cause(input logic [3:0] fraction, input logic [3:0] scale,
                                              input logic fits);
    if (fraction >= NF_FINER) return fraction;
    if (fraction > scale)     return NF_FINER;
    if (!fits)                return NF_RANGE;
    return 4'd0;
  endfunction

  assign pop         = buffer_count != 2'd0 && started && (!check_valid || consume);
  assign price_shift = price_scale - buffer[0][71:68];
  assign qty_shift   = qty_scale - buffer[0][35:32];
  assign price_cause = number_cause(buffer[0][71:68], price_scale, price_fits);
  assign qty_cause   = number_cause(buffer[0][35:32], qty_scale, qty_fits);
  assign reject_cause = (price_cause != 4'd0) ? price_cause : qty_cause;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      check_valid <= 1'b0;
    end else if (pop) begin
      check_valid <= 1'b1;
    end else if (consume) begin
      check_valid <= 1'b0;
    end
    // The kind and the reject are decoded here, ahead of the register, so the control
    // decision that pops the next item starts from flops.
    if (pop) begin
      check_item     <= {buffer[0][71:36], buffer[0][31:0]};
      check_level    <= buffer_level;
      check_side     <= buffer_side;
      check_end      <= buffer[0][75:72] == IT_END;
      check_stay     <= buffer[0][75:72] == IT_END && buffer[0][35:32] == AB_GAP_HERE;
      check_rejected <= price_cause != 4'd0 || qty_cause != 4'd0;
      check_cause    <= reject_cause;
    end
  end

  scaler price_scaler (
    .clk_core (clk_core),
    .load     (pop),
    .mantissa (buffer[0][67:36]),
    .range    (buffer[0][ENTRY_W-1 -: 11]),
    .shift    (price_shift),
    .fits     (price_fits),
    .value    (price_value)
  );

  scaler qty_scaler (
    .clk_core (clk_core),
    .load     (pop),
    .mantissa (buffer[0][31:0]),
    .range    (buffer[0][ITEM_W +: 11]),
    .shift    (qty_shift),
    .fits     (qty_fits),
    .value    (qty_value)
  );

  // HEAD ITEM
  logic              item_valid;
  logic              item_level;
  logic              item_side;
  logic              item_delete;
  logic [3:0]        end_status;
  logic [SEQ_W-1:0]  end_seq;

  assign item_valid  = check_valid;
  assign item_level  = check_level;
  assign item_side   = check_side;
  assign item_delete = check_item[31:0] == 32'd0;
  assign end_status  = check_item[67:64];
  assign end_seq     = check_item[63:0];

  // SYMBOL TABLE
  logic             lookup_request;
  logic             lookup_done;
  logic             lookup_found;
  logic [SYM_W-1:0] lookup_index;
  logic             lookup_enable;
  logic [3:0]       lookup_price_scale;
  logic [3:0]       lookup_qty_scale;
  logic             enable_valid;
  logic             enable_ready;
  logic [SYM_W-1:0] enable_sym;
  logic             table_ack;
  logic [31:0]      table_rdata;

  symbol_table table_unit (
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .por_core           (por_core),
    .lookup_request     (lookup_request),
    .lookup_hash        (hd_sym_hash[lane * 10 +: 10]),
    .lookup_name        (hd_sym_name[lane * 128 +: 128]),
    .lookup_length      (hd_sym_len[lane * 5 +: 5]),
    .lookup_done        (lookup_done),
    .lookup_found       (lookup_found),
    .lookup_index       (lookup_index),
    .lookup_enable      (lookup_enable),
    .lookup_price_scale (lookup_price_scale),
    .lookup_qty_scale   (lookup_qty_scale),
    .enable_valid       (enable_valid),
    .enable_ready       (enable_ready),
    .enable_sym         (enable_sym),
    .sym_enable         (sym_enable),
    .rg_valid           (rg_valid),
    .rg_write           (rg_write),
    .rg_addr            (rg_addr),
    .rg_wdata           (rg_wdata),
    .rg_ack             (table_ack),
    .rg_rdata           (table_rdata)
  );

  // SIDE QUEUES AND SCALER PIPELINE
  // Every operation passes the last two scaler stages, so each side sees its operations
  // in issue order. A control operation leaves after the first stage when the second
  // holds nothing for its side, which brings an OPEN to the side a cycle sooner.
  logic [1:0]       issue_to;
  logic [2:0]       issue_code;
  logic [SYM_W-1:0] issue_sym;
  logic [1:0]       stage_to [2];
  logic             stage_skip;
  logic [2:0]       stage_code [2];
  logic [SYM_W-1:0] stage_sym [2];
  logic [1:0]       queue_free;
  logic [1:0]       queue_push;
  logic [2:0]       push_code [2];
  logic [SYM_W-1:0] push_sym [2];
  logic [31:0]      push_price [2];
  logic [31:0]      push_qty [2];
  logic [1:0]       skip_to;

  assign skip_to = stage_skip ? stage_to[0] : 2'b00;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      stage_to[0] <= '0;
      stage_to[1] <= '0;
      stage_skip  <= 1'b0;
    end else begin
      stage_to[0] <= issue_to;
      stage_to[1] <= stage_to[0] & ~skip_to;
      stage_skip  <= issue_code != OP_SET && issue_code != OP_DELETE
                     && ((stage_to[0] & ~skip_to) & issue_to) == 2'b00;
    end
    stage_code[0] <= issue_code;
    stage_sym[0]  <= issue_sym;
    stage_code[1] <= stage_code[0];
    stage_sym[1]  <= stage_sym[0];
  end

  // SIDE CREDITS
  logic [1:0] side_pop;

  assign side_pop = {ask_op_valid && ask_op_ready, bid_op_valid && bid_op_ready};

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic [2:0] credits;
    logic [2:0] credits_next;
    logic       from_stage;

    // The free flag is registered from the next count, so the issue decision reads a flop.
    assign credits_next = credits - {2'd0, issue_to[s]} + {2'd0, side_pop[s]};

    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        credits       <= 3'(QUEUE_DEPTH);
        queue_free[s] <= 1'b1;
      end else begin
        credits       <= credits_next;
        queue_free[s] <= credits_next != 3'd0;
      end
    end

    assign from_stage    = stage_to[1][s];
    assign queue_push[s] = from_stage || skip_to[s];
    assign push_code[s]  = from_stage ? stage_code[1] : stage_code[0];
    assign push_sym[s]   = from_stage ? stage_sym[1] : stage_sym[0];
    assign push_price[s] = price_value;
    assign push_qty[s]   = qty_value;
  end

  merge_op_queue #(.DEPTH(QUEUE_DEPTH)) bid_queue (
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .push       (queue_push[BID]),
    .push_code  (push_code[BID]),
    .push_sym   (push_sym[BID]),
    .push_price (push_price[BID]),
    .push_qty   (push_qty[BID]),
    .op_valid   (bid_op_valid),
    .op_ready   (bid_op_ready),
    .op_code    (bid_op_code),
    .op_sym     (bid_op_sym),
    .op_price   (bid_op_price),
    .op_qty     (bid_op_qty)
  );

  merge_op_queue #(.DEPTH(QUEUE_DEPTH)) ask_queue (
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .push       (queue_push[ASK]),
    .push_code  (push_code[ASK]),
    .push_sym   (push_sym[ASK]),
    .push_price (push_price[ASK]),
    .push_qty   (push_qty[ASK]),
    .op_valid   (ask_op_valid),
    .op_ready   (ask_op_ready),
    .op_code    (ask_op_code),
    .op_sym     (ask_op_sym),
    .op_price   (ask_op_price),
    .op_qty     (ask_op_qty)
  );

  // TOKEN REGISTER
  logic             token_free;
  logic             token_issue;
  logic [3:0]       token_kind;
  logic [SYM_W-1:0] token_sym;
  logic [SEQ_W-1:0] token_seq;
  logic [1:0]       token_sides;

  logic             token_valid;

  assign tk_valid   = token_valid && !rst_core;
  assign token_free = !token_valid || tk_ready;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      token_valid <= 1'b0;
    end else if (token_issue) begin
      token_valid <= 1'b1;
      tk_kind  <= token_kind;
      tk_sym   <= token_sym;
      tk_seq   <= token_seq;
      tk_bid   <= token_sides[BID];
      tk_ask   <= token_sides[ASK];
    end else if (tk_ready) begin
      token_valid <= 1'b0;
    end
  end

  // END STATUS COUNTERS
  function automatic logic [4:0] status_counter(input logic [3:0] status);
    case (status)
      MS_OK:           return CN_NO_SYMBOL;
      MS_BAD_LEVEL:    return CN_REJECT_BAD_LEVEL;
      MS_SYMBOL_TWICE: return CN_REJECT_TWICE;
      MS_ABANDONED:    return CN_ABANDONED;
      MS_GAP:          return CN_GAP_MARKERS;
      MS_BUFFER_FULL:  return CN_BUFFER_FULL;
      MS_OTHER_TYPE:   return CN_OTHER_TYPE;
      MS_LONG_SYMBOL:  return CN_REJECT_LONG;
      default:         return CN_REJECT_JSON;   // MS_JSON and codes the lanes never send
    endcase
  endfunction

  // CONTROL
  logic             counters_clearing;
  logic             count_event;
  logic [4:0]       count_offset;
  logic             latch_message;
  logic             latch_enable;
  logic             latch_scrub;
  logic             open_side;
  logic             first_open;
  logic             count_level;
  logic [1:0]       scrub_valid;
  logic [1:0]       scrub_ready;

  assign scrub_valid         = {ask_scrub_dbe_valid, bid_scrub_dbe_valid};
  assign bid_scrub_dbe_ready = scrub_ready[BID];
  assign ask_scrub_dbe_ready = scrub_ready[ASK];


  always_comb begin
    state_next     = state;
    issue_to       = 2'b00;
    issue_code     = OP_OPEN;
    issue_sym      = unit_sym;
    consume        = 1'b0;
    retire         = 1'b0;
    token_issue    = 1'b0;
    token_kind     = TK_UPDATE;
    token_sym      = unit_sym;
    token_seq      = last_seq;
    token_sides    = 2'b00;
    count_event    = 1'b0;
    count_offset   = CN_NO_SYMBOL;
    count_level    = 1'b0;
    lookup_request = 1'b0;
    latch_message  = 1'b0;
    latch_enable   = 1'b0;
    latch_scrub    = 1'b0;
    open_side      = 1'b0;
    first_open     = 1'b0;
    enable_ready   = 1'b0;
    scrub_ready    = 2'b00;
    skip_empty     = 1'b0;

    if (!rst_core && !counters_clearing) begin
      case (state)
        ST_IDLE: begin
          if (enable_valid) begin
            enable_ready = 1'b1;
            latch_enable = 1'b1;
            state_next   = ST_ENABLE_OPEN;
          end else if (scrub_valid != 2'b00) begin
            scrub_ready  = scrub_valid[BID] ? 2'b01 : 2'b10;
            latch_scrub  = 1'b1;
            state_next   = ST_SCRUB_OPEN;
          end else if ((skip_flag || empty_head[lane]) && buffer_count == 2'd0 && !check_valid && !end_taken) begin
            skip_empty = 1'b1;
          end else if (head_sym && (head_type || (buffer_count == 2'd0 && lane_end))) begin
            lookup_request = 1'b1;
            state_next     = ST_LOOKUP;
          end else if (!head_sym && buffer_count == 2'd0 && lane_end) begin
            state_next = ST_NO_SYMBOL;
          end
        end

        ST_NO_SYMBOL: begin
          if (item_valid && token_free) begin
            consume      = 1'b1;
            retire       = 1'b1;
            count_event  = end_status != MS_EMPTY;
            count_offset = status_counter(end_status);
            token_issue  = end_status == MS_GAP;
            token_kind   = TK_GAP;
            token_seq    = end_seq;
            state_next   = ST_IDLE;
          end
        end

        ST_LOOKUP: begin
          lookup_request = 1'b1;
          if (lookup_done) begin
            if (enable_valid) begin
              // An enable written during the lookup goes first, and the lookup is redone.
              state_next = ST_IDLE;
            end else if (!lookup_found) begin
              count_event  = 1'b1;
              count_offset = CN_UNKNOWN_SYMBOL;
              state_next   = ST_SKIP;
            end else if (!lookup_enable) begin
              count_event  = 1'b1;
              count_offset = CN_DISABLED_SYMBOL;
              state_next   = ST_SKIP;
            end else begin
              // The first OPEN leaves with the lookup result when the side is already
              // known, for both sides of a snapshot or the side of the first level.
              latch_message = 1'b1;
              issue_sym     = lookup_index;
              if (unit_snapshot)
                state_next = ST_OPEN_BOTH;
              else
                state_next = ST_APPLY;
              if (unit_snapshot && queue_free == 2'b11) begin
                issue_to   = 2'b11;
                state_next = ST_CLEAR_BOTH;
              end else if (!unit_snapshot && buffer_count != 2'd0 && buffer_level
                           && queue_free[buffer_side]) begin
                issue_to[buffer_side] = 1'b1;
                first_open            = 1'b1;
              end
            end
          end
        end

        ST_OPEN_BOTH, ST_ENABLE_OPEN: begin
          if (queue_free == 2'b11) begin
            issue_to   = 2'b11;
            issue_code = OP_OPEN;
            if (state == ST_OPEN_BOTH)
              state_next = ST_CLEAR_BOTH;
            else
              state_next = ST_ENABLE_CLEAR;
          end
        end

        ST_CLEAR_BOTH, ST_ENABLE_CLEAR: begin
          if (queue_free == 2'b11) begin
            issue_to   = 2'b11;
            issue_code = OP_CLEAR;
            if (state == ST_CLEAR_BOTH)
              state_next = ST_APPLY;
            else
              state_next = ST_ENABLE_COMMIT;
          end
        end

        ST_ENABLE_COMMIT: begin
          if (queue_free == 2'b11 && token_free) begin
            issue_to    = 2'b11;
            issue_code  = OP_COMMIT;
            token_issue = 1'b1;
            token_kind  = TK_ENABLE;
            token_sides = 2'b11;
            state_next  = ST_IDLE;
          end
        end

        ST_SCRUB_OPEN: begin
          if (queue_free[scrub_side]) begin
            issue_to[scrub_side] = 1'b1;
            issue_code           = OP_OPEN;
            state_next           = ST_SCRUB_COMMIT;
          end
        end

        ST_SCRUB_COMMIT: begin
          if (queue_free[scrub_side] && token_free) begin
            issue_to[scrub_side]    = 1'b1;
            issue_code              = OP_COMMIT;
            token_issue             = 1'b1;
            token_kind              = TK_SCRUB_CLEAR;
            token_sides[scrub_side] = 1'b1;
            count_event             = 1'b1;
            count_offset            = CN_SCRUB_CLEARS;
            state_next              = ST_IDLE;
          end
        end

        ST_APPLY: begin
          if (item_valid && item_level) begin
            if (!opened[item_side]) begin
              if (queue_free[item_side]) begin
                issue_to[item_side] = 1'b1;
                issue_code          = OP_OPEN;
                open_side           = 1'b1;
              end
            end else if (check_rejected) begin
              if ((queue_free | ~opened) == 2'b11) begin
                issue_to     = opened;
                issue_code   = OP_ABORT;
                count_event  = 1'b1;
                count_offset = CN_REJECT_FINER + 5'(check_cause - NF_FINER);
                state_next   = ST_DRAIN;
              end
            end else if (queue_free[item_side]) begin
              issue_to[item_side] = 1'b1;
              issue_code          = item_delete ? OP_DELETE : OP_SET;
              consume             = 1'b1;
              count_level         = 1'b1;
            end
          end else if (item_valid && check_end) begin
            if ((queue_free | ~opened) == 2'b11 && token_free) begin
              consume     = 1'b1;
              retire  = 1'b1;
              issue_to = opened;
              if (end_status == MS_OK) begin
                issue_code   = OP_COMMIT;
                token_issue  = opened != 2'b00;
                token_kind   = unit_snapshot ? TK_SNAPSHOT : TK_UPDATE;
                token_seq    = end_seq;
                token_sides  = opened;
                count_event  = 1'b1;
                count_offset = unit_snapshot ? CN_APPLIED_SNAPSHOTS : CN_APPLIED_UPDATES;
              end else if (end_status == MS_OTHER_TYPE) begin
                issue_code   = OP_ABORT;
                count_event  = 1'b1;
                count_offset = CN_OTHER_TYPE;
              end else begin
                issue_code   = OP_ABORT;
                token_issue  = 1'b1;
                token_kind   = TK_REJECTED;
                token_seq    = end_seq;
                count_event  = 1'b1;
                count_offset = status_counter(end_status);
              end
              state_next = ST_IDLE;
            end
          end else if (item_valid) begin
            consume = 1'b1;
          end
        end

        ST_SKIP: begin
          if (item_valid) begin
            consume = 1'b1;
            if (check_end) begin
              retire     = 1'b1;
              state_next = ST_IDLE;
            end
          end
        end

        ST_DRAIN: begin
          if (item_valid) begin
            if (!check_end) begin
              consume = 1'b1;
            end else if (token_free) begin
              consume         = 1'b1;
              retire      = 1'b1;
              token_issue = 1'b1;
              token_kind  = TK_REJECTED;
              token_seq   = end_seq;
              state_next  = ST_IDLE;
            end
          end
        end

        default: state_next = ST_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      state    <= ST_IDLE;
      lane     <= '0;
      last_seq <= '0;
      opened   <= '0;
    end else begin
      state <= state_next;

      if (state == ST_IDLE && state_next == ST_LOOKUP) unit_snapshot <= head_type && hd_snapshot[lane];

      if (latch_message) begin
        unit_sym    <= lookup_index;
        price_scale <= lookup_price_scale;
        qty_scale   <= lookup_qty_scale;
        opened      <= unit_snapshot ? 2'b11 : {first_open && buffer_side, first_open && !buffer_side};
      end

      if (latch_enable) unit_sym <= enable_sym;

      if (latch_scrub) begin
        scrub_side <= !scrub_valid[BID];
        unit_sym   <= scrub_valid[BID] ? bid_scrub_dbe_sym : ask_scrub_dbe_sym;
      end

      if (open_side)   opened[item_side] <= 1'b1;

      if ((retire && !check_stay) || skip_empty) lane <= lane + 1'b1;
      if (retire && !(state == ST_NO_SYMBOL && (end_status == MS_GAP || end_status == MS_EMPTY)))
        last_seq <= end_seq;
    end
  end

  // MERGE COUNTERS
  // The counters are held in one block RAM. An event reads its counter the cycle after it
  // is counted, the word is registered behind the RAM, and it is written back one higher
  // in the third cycle, so two events must be at least three cycles apart. A counting
  // state always leads to IDLE, SKIP or DRAIN, none of which counts, and every path from
  // there to the next count takes two more cycles. The assertion below checks the spacing.
  // A core reset clears the counter RAM by a sweep, and no unit starts until it ends.
  (* ram_style = "block", no_rw_check *) logic [31:0] counter_ram [32];
  logic [4:0]  clear_index;
  logic        event_valid;
  logic [4:0]  event_offset;
  logic        fetched;                   // counter word out of the RAM
  logic        increment;                 // counter word registered, written back now
  logic [4:0]  fetched_offset;
  logic [4:0]  increment_offset;
  logic [4:0]  read_offset;
  logic [31:0] ram_q;
  logic [31:0] counter_q;
  logic [31:0] levels_applied;
  logic        host_pending;
  logic [4:0]  host_offset;
  logic        host_read;
  logic        host_fetched;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      counters_clearing <= 1'b1;
      clear_index       <= '0;
      event_valid       <= 1'b0;
      fetched           <= 1'b0;
      increment         <= 1'b0;
      levels_applied    <= '0;
    end else begin
      if (counters_clearing) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == 5'(NUM_COUNTERS - 1)) counters_clearing <= 1'b0;
      end
      event_valid  <= count_event;
      event_offset <= count_offset;
      fetched      <= event_valid;
      increment    <= fetched;
      if (count_level) levels_applied <= levels_applied + 1'b1;
    end
    fetched_offset   <= event_offset;
    increment_offset <= fetched_offset;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_core)
    if (!rst_core)
      assert (!(count_event && (event_valid || fetched)))
      else $fatal(1, "merge: counter events less than three cycles apart");
`endif

  // A host read takes the read port only when no event reads it and no counter is being
  // written, which keeps it clear of a write to the word it reads.
  assign host_read   = host_pending && !event_valid && !increment;
  assign read_offset = event_valid ? event_offset : host_offset;

  // The RAM output is registered before the adder, because it leaves the block late.
  // During the sweep the register is held at all ones, so the adder writes the zeros.
  always_ff @(posedge clk_core) begin
    ram_q <= counter_ram[read_offset];
    if (rst_core || counters_clearing) counter_q <= '1;
    else                               counter_q <= ram_q;
  end

  always_ff @(posedge clk_core)
    if (counters_clearing || increment)
      counter_ram[counters_clearing ? clear_index : increment_offset] <= counter_q + 1'b1;

  // HOST READS
  // Writes, reads during the sweep and the levels counter are answered the next cycle,
  // and a counter in the RAM three cycles after its read is issued.
  logic        counter_ack;
  logic [31:0] counter_rdata;
  logic [7:0]  counter_offset;
  logic        counter_listed;
  logic        counter_hit;
  logic        host_answer;

  assign counter_offset = rg_addr[7:0] - 8'h10;
  assign counter_listed = rg_addr[15:8] == 8'h06 && rg_addr[7:0] >= 8'h10 && counter_offset < 8'(NUM_COUNTERS);
  assign counter_hit    = rg_valid && !rg_write && counter_listed && !counters_clearing
                          && counter_offset[4:0] != CN_LEVELS_APPLIED;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      host_pending  <= 1'b0;
      host_fetched  <= 1'b0;
      host_answer   <= 1'b0;
      counter_ack   <= 1'b0;
      counter_rdata <= '0;
    end else begin
      if (counter_hit)    host_pending <= 1'b1;
      else if (host_read) host_pending <= 1'b0;
      host_fetched  <= host_read;
      host_answer   <= host_fetched;
      counter_ack   <= (rg_valid && counter_listed && !counter_hit) || host_answer;
      counter_rdata <= '0;
      if (host_answer)
        counter_rdata <= counter_q;
      else if (rg_valid && !rg_write && counter_listed && !counters_clearing
               && counter_offset[4:0] == CN_LEVELS_APPLIED)
        counter_rdata <= levels_applied;
    end
    if (counter_hit) host_offset <= counter_offset[4:0];
  end

  assign rg_ack   = counter_ack | table_ack;
  assign rg_rdata = counter_rdata | table_rdata;

endmodule
