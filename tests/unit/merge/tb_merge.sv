`timescale 1ns / 1ps

module tb_merge;
  import fh_pkg::*;

  // CLOCK AND RESETS
  logic clk_core = 1'b0;
  logic por_core = 1'b1;
  logic rst_core = 1'b1;
  longint cycle = 0;

  always #5 clk_core = ~clk_core;
  always @(posedge clk_core) cycle <= cycle + 1;

  // DUT PORTS
  logic [NUM_LANES*ITEM_W-1:0] it_data;
  logic [NUM_LANES-1:0]        it_valid;
  logic [NUM_LANES-1:0]        it_ready;
  logic [NUM_LANES-1:0]        hd_valid;
  logic [NUM_LANES-1:0]        hd_sym_valid;
  logic [NUM_LANES*128-1:0]    hd_sym_name;
  logic [NUM_LANES*5-1:0]      hd_sym_len;
  logic [NUM_LANES*10-1:0]     hd_sym_hash;
  logic [NUM_LANES-1:0]        hd_type_valid;
  logic [NUM_LANES-1:0]        hd_snapshot;

  logic [1:0]        op_valid;
  logic [1:0]        op_ready;
  logic [2:0]        op_code [2];
  logic [SYM_W-1:0]  op_sym [2];
  logic [31:0]       op_price [2];
  logic [31:0]       op_qty [2];
  logic [1:0]        scrub_valid;
  logic [1:0]        scrub_ready;
  logic [SYM_W-1:0]  scrub_sym [2];

  logic              tk_valid;
  logic              tk_ready;
  logic [3:0]        tk_kind;
  logic [SYM_W-1:0]  tk_sym;
  logic [SEQ_W-1:0]  tk_seq;
  logic              tk_bid;
  logic              tk_ask;
  logic [NUM_SYMBOLS-1:0] sym_enable;

  logic        rg_valid = 1'b0;
  logic        rg_write = 1'b0;
  logic [15:0] rg_addr = '0;
  logic [31:0] rg_wdata = '0;
  logic        rg_ack;
  logic [31:0] rg_rdata;

  merge dut (
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .por_core            (por_core),
    .it_data             (it_data),
    .it_valid            (it_valid),
    .it_ready            (it_ready),
    .lane_skip           ('0),
    .skip_pending        (),
    .hd_valid            (hd_valid),
    .hd_sym_valid        (hd_sym_valid),
    .hd_sym_name         (hd_sym_name),
    .hd_sym_len          (hd_sym_len),
    .hd_sym_hash         (hd_sym_hash),
    .hd_type_valid       (hd_type_valid),
    .hd_snapshot         (hd_snapshot),
    .bid_op_valid        (op_valid[0]),
    .bid_op_ready        (op_ready[0]),
    .bid_op_code         (op_code[0]),
    .bid_op_sym          (op_sym[0]),
    .bid_op_price        (op_price[0]),
    .bid_op_qty          (op_qty[0]),
    .bid_scrub_dbe_valid (scrub_valid[0]),
    .bid_scrub_dbe_ready (scrub_ready[0]),
    .bid_scrub_dbe_sym   (scrub_sym[0]),
    .ask_op_valid        (op_valid[1]),
    .ask_op_ready        (op_ready[1]),
    .ask_op_code         (op_code[1]),
    .ask_op_sym          (op_sym[1]),
    .ask_op_price        (op_price[1]),
    .ask_op_qty          (op_qty[1]),
    .ask_scrub_dbe_valid (scrub_valid[1]),
    .ask_scrub_dbe_ready (scrub_ready[1]),
    .ask_scrub_dbe_sym   (scrub_sym[1]),
    .tk_valid            (tk_valid),
    .tk_ready            (tk_ready),
    .tk_kind             (tk_kind),
    .tk_sym              (tk_sym),
    .tk_seq              (tk_seq),
    .tk_bid              (tk_bid),
    .tk_ask              (tk_ask),
    .sym_enable          (sym_enable),
    .rg_valid            (rg_valid),
    .rg_write            (rg_write),
    .rg_addr             (rg_addr),
    .rg_wdata            (rg_wdata),
    .rg_ack              (rg_ack),
    .rg_rdata            (rg_rdata)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  // SYMBOLS
  localparam int NUM_TB_SYMBOLS = 16;
  localparam int RATE_MESSAGES  = 40;

  typedef struct {
    logic [127:0]     name;
    logic [4:0]       length;
    logic [9:0]       hash;
    bit               in_table;
    logic [SYM_W-1:0] index;
    logic [3:0]       price_scale;
    logic [3:0]       qty_scale;
  } symbol_t;

  symbol_t symbols [NUM_TB_SYMBOLS];
  int      num_symbols = 0;
  bit      model_enable [NUM_SYMBOLS];
  bit      slot_used [SYMTAB_SLOTS];
  int      symbol_slot [NUM_TB_SYMBOLS];

  function automatic logic [15:0] crc16(input logic [127:0] name, input int length);
    automatic logic [15:0] crc = 16'hFFFF;
    for (int i = 0; i < length; i++) begin
      crc = crc ^ {name[127 - 8*i -: 8], 8'h00};
      for (int b = 0; b < 8; b++) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  // No slot from h to h+3 can be taken by a name already added.
  function automatic bit clear_of_others(input int h);
    for (int s = 0; s < num_symbols; s++)
      for (int p = 0; p < SYMTAB_PROBES; p++)
        for (int q = 0; q < SYMTAB_PROBES; q++)
          if ((int'(symbols[s].hash) + p) % SYMTAB_SLOTS == (h + q) % SYMTAB_SLOTS) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [127:0] pack_name(input string text);
    automatic logic [127:0] name = '0;
    for (int i = 0; i < text.len(); i++) name[127 - 8*i -: 8] = text[i];
    return name;
  endfunction

  function automatic int add_symbol(input string text, input bit in_table, input int index,
                                    input int price_scale, input int qty_scale);
    symbol_t s;
    s.name        = pack_name(text);
    s.length      = 5'(text.len());
    s.hash        = crc16(s.name, text.len()) & 16'h03FF;
    s.in_table    = in_table;
    s.index       = SYM_W'(index);
    s.price_scale = 4'(price_scale);
    s.qty_scale   = 4'(qty_scale);
    symbols[num_symbols] = s;
    num_symbols++;
    return num_symbols - 1;
  endfunction

  // LANE MODEL
  // Units go to the lanes round-robin, except that the unit behind an abandon with cause
  // AB_GAP_HERE goes to the abandon's own lane, as the arbiter places a gap marker behind a
  // dropped start. Items become visible a few at a time, as committed frames would, and the
  // symbol can be held back to the end.
  typedef struct {
    int  sym;             // -1 when the message carries no symbol
    bit  snapshot;
    int  sym_after;       // visible items before hd_sym_valid
    int  type_after;      // visible items before hd_type_valid
    int  hold;            // idle cycles before the unit appears
    int  first_item;
    int  item_count;
    int  lane;
    longint ready_cycle;  // first cycle with the head ready
  } unit_t;

  unit_t       units [$];
  logic [75:0] items [$];
  int          lane_units [NUM_LANES][$];
  int          fill_lane = 0;        // lane of the next unit added
  int          lane_slot [NUM_LANES];
  int          lane_visible [NUM_LANES];
  int          lane_popped [NUM_LANES];
  int          lane_wait [NUM_LANES];
  int          visible_percent = 60;
  int          retired_units = 0;
  int          retire_order [$];     // units in the order their end items leave the lanes

  function automatic int lane_unit(input int lane);
    return lane_slot[lane] < lane_units[lane].size() ? lane_units[lane][lane_slot[lane]] : -1;
  endfunction

  always @(posedge clk_core) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      automatic int u = lane_unit(l);
      if (it_valid[l] && it_ready[l]) begin
        if (items[units[u].first_item + lane_popped[l]][75:72] == IT_END) begin
          lane_slot[l]++;
          lane_visible[l] = 0;
          lane_popped[l]  = 0;
          lane_wait[l]    = 0;
          retired_units++;
          retire_order.push_back(u);
        end else begin
          lane_popped[l]++;
        end
      end
      u = lane_unit(l);
      if (u >= 0) begin
        if (lane_wait[l] < units[u].hold) lane_wait[l]++;
        else if (lane_visible[l] < units[u].item_count && $urandom_range(99) < visible_percent)
          lane_visible[l]++;
      end
    end

    for (int l = 0; l < NUM_LANES; l++) begin
      automatic int u = lane_unit(l);
      automatic bit present = u >= 0 && lane_wait[l] >= units[u].hold;
      automatic int s = present ? units[u].sym : -1;
      automatic bit sym_known = present && s >= 0 && lane_visible[l] >= units[u].sym_after;
      automatic bit type_known = present && lane_visible[l] >= units[u].type_after;
      if (sym_known && type_known && units[u].ready_cycle < 0) units[u].ready_cycle = cycle;
      hd_valid[l]      <= present;
      hd_sym_valid[l]  <= sym_known;
      hd_type_valid[l] <= type_known;
      hd_snapshot[l]   <= present && units[u].snapshot;
      hd_sym_name[l*128 +: 128] <= (s >= 0) ? symbols[s].name : '0;
      hd_sym_len[l*5 +: 5]      <= (s >= 0) ? symbols[s].length : '0;
      hd_sym_hash[l*10 +: 10]   <= (s >= 0) ? symbols[s].hash : '0;
      it_valid[l] <= present && lane_popped[l] < lane_visible[l];
      it_data[l*ITEM_W +: ITEM_W] <= (present && lane_popped[l] < lane_visible[l])
                                     ? items[units[u].first_item + lane_popped[l]] : '0;
    end
  end

  // BOOK SIDE MODELS
  // A side accepts at most one operation every two cycles, and stalls at random when
  // side_stall_percent is nonzero.
  logic [75:0] seen_ops [2][$];
  longint      seen_op_cycle [2][$];
  int          scrub_raised_sym [2][$];
  int          side_stall_percent = 0;
  bit          side_every_cycle = 1'b0;
  int          scrub_per_mille = 0;
  bit          accepted_last [2];

  always @(posedge clk_core) begin
    for (int s = 0; s < 2; s++) begin
      if (op_valid[s] && op_ready[s]) begin
        seen_ops[s].push_back({op_code[s], op_sym[s], op_price[s], op_qty[s]});
        seen_op_cycle[s].push_back(cycle);
        accepted_last[s] = 1'b1;
      end else begin
        accepted_last[s] = 1'b0;
      end
      op_ready[s] <= side_every_cycle || (!accepted_last[s] && $urandom_range(99) >= side_stall_percent);

      // The book sides share the core reset, so a pending report is dropped with it.
      if ((scrub_valid[s] && scrub_ready[s]) || rst_core) begin
        scrub_valid[s] <= 1'b0;
      end else if (!scrub_valid[s] && !rst_core && $urandom_range(999) < scrub_per_mille) begin
        automatic int sym = $urandom_range(NUM_SYMBOLS - 1);
        scrub_valid[s] <= 1'b1;
        scrub_sym[s]   <= SYM_W'(sym);
        scrub_raised_sym[s].push_back(sym);
      end
    end
  end

  // PUBLISHER MODEL
  logic [78:0] seen_tokens [$];
  int          token_stall_percent = 0;

  always @(posedge clk_core) begin
    if (tk_valid && tk_ready) seen_tokens.push_back({tk_kind, tk_sym, tk_seq, tk_bid, tk_ask});
    tk_ready <= $urandom_range(99) >= token_stall_percent;
  end

  // RESET QUIET CHECK
  int quiet_errors = 0;

  always @(posedge clk_core) begin
    if (rst_core && !por_core && (op_valid != 0 || tk_valid || it_ready != 0 || scrub_ready != 0))
      quiet_errors++;
  end

  // REGISTER BUS
  bit          ack_seen;
  logic [31:0] ack_data;

  always @(posedge clk_core) begin
    if (rg_ack) begin
      ack_seen = 1'b1;
      ack_data = rg_rdata;
    end
  end

  task automatic bus_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    @(posedge clk_core);
    ack_seen = 1'b0;
    rg_valid <= 1'b1;
    rg_write <= write;
    rg_addr  <= addr;
    rg_wdata <= wdata;
    @(posedge clk_core);
    rg_valid <= 1'b0;
    for (int i = 0; i < 64 && !ack_seen; i++) @(posedge clk_core);
    acked = ack_seen;
    rdata = ack_seen ? ack_data : '0;
  endtask

  task automatic bus_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit acked;
    bus_access(1'b1, addr, wdata, rdata, acked);
    check(acked, $sformatf("write to 0x%04h acknowledged", addr));
  endtask

  task automatic bus_read(input logic [15:0] addr, output logic [31:0] rdata);
    bit acked;
    bus_access(1'b0, addr, '0, rdata, acked);
    check(acked, $sformatf("read of 0x%04h acknowledged", addr));
  endtask

  task automatic load_symbol(input int s);
    automatic int slot = -1;
    for (int p = 0; p < SYMTAB_PROBES && slot < 0; p++) begin
      automatic int candidate = (symbols[s].hash + p) % SYMTAB_SLOTS;
      if (!slot_used[candidate]) slot = candidate;
    end
    if (slot < 0) $fatal(1, "no free slot for symbol %0d", s);
    slot_used[slot] = 1'b1;
    symbol_slot[s] = slot;
    for (int w = 0; w < 4; w++) bus_write(16'h2000 + 16'(8 * slot + w), symbols[s].name[127 - 32*w -: 32]);
    bus_write(16'h2000 + 16'(8 * slot + 4), {1'b1, 10'd0, symbols[s].length, 7'd0, symbols[s].index});
  endtask

  task automatic configure(input int s, input bit enable);
    bus_write(16'h4000 + 16'(symbols[s].index),
              {20'd0, symbols[s].qty_scale, symbols[s].price_scale, 3'd0, enable});
  endtask

  // STIMULUS BUILDERS
  longint next_seq = 64'h0000_0001_0000_0000;

  function automatic logic [75:0] level(input bit ask, input logic [3:0] price_f, input logic [31:0] price_m,
                                        input logic [3:0] qty_f, input logic [31:0] qty_m);
    return {ask ? IT_ASK : IT_BID, price_f, price_m, qty_f, qty_m};
  endfunction

  function automatic logic [75:0] end_item(input logic [3:0] status, input logic [63:0] seq,
                                           input logic [3:0] detail);
    return {IT_END, status, seq[63:32], detail, seq[31:0]};
  endfunction

  function automatic int add_unit(input int sym, input bit snapshot, input logic [75:0] levels [$],
                                  input logic [3:0] status, input bit symbol_last,
                                  input logic [3:0] detail = 4'd0);
    unit_t u;
    u.sym         = sym;
    u.snapshot    = snapshot;
    u.first_item  = items.size();
    u.item_count  = levels.size() + 1;
    u.sym_after   = symbol_last ? u.item_count : $urandom_range(levels.size());
    u.type_after  = snapshot ? 0 : 1;
    u.hold        = 0;
    u.lane        = fill_lane;
    u.ready_cycle = -1;
    foreach (levels[i]) items.push_back(levels[i]);
    items.push_back(end_item(status, next_seq, detail));
    next_seq += $urandom_range(1, 3);
    units.push_back(u);
    lane_units[u.lane].push_back(units.size() - 1);
    if (!(status == MS_ABANDONED && detail == AB_GAP_HERE)) fill_lane = (fill_lane + 1) % NUM_LANES;
    return units.size() - 1;
  endfunction

  function automatic logic [63:0] unit_seq(input int u);
    automatic logic [75:0] last = items[units[u].first_item + units[u].item_count - 1];
    return {last[67:36], last[31:0]};
  endfunction

  function automatic longint power_of_ten(input int n);
    automatic longint p = 1;
    for (int i = 0; i < n; i++) p *= 10;
    return p;
  endfunction

  // Random number for scale s, rejected one time in reject_in
  function automatic logic [35:0] random_number(input int s, input int reject_in, input bit allow_zero);
    int f;
    longint limit;
    longint m;
    if (reject_in > 0 && $urandom_range(reject_in - 1) == 0) begin
      case ($urandom_range(2))
        0: return {4'($urandom_range(10, 15)), 32'($urandom)};
        1: if (s < 9) return {4'($urandom_range(s + 1, 9)), 32'($urandom_range(1, 99999))};
        default: if (s > 0) begin
          f = $urandom_range(s - 1);
          limit = 64'hFFFF_FFFF / power_of_ten(s - f);
          return {4'(f), 32'(limit + 1 + $urandom_range(1000))};
        end
      endcase
      return {4'd15, 32'd0};
    end
    if (allow_zero && $urandom_range(9) == 0) return {4'd0, 32'd0};
    f = $urandom_range(s);
    limit = 64'hFFFF_FFFF / power_of_ten(s - f);
    case ($urandom_range(2))
      0: m = $urandom_range(1, 999);
      1: m = $urandom_range(1, 9999999);
      default: m = longint'($urandom) % (limit + 1);
    endcase
    if (m > limit) m = limit;
    if (m == 0) m = 1;
    return {4'(f), 32'(m)};
  endfunction

  function automatic void random_levels(input int s, input int count, input int reject_in,
                                        ref logic [75:0] levels [$]);
    levels = {};
    for (int i = 0; i < count; i++) begin
      automatic logic [35:0] price = random_number(symbols[s].price_scale, reject_in, 1'b0);
      logic [35:0] qty   = random_number(symbols[s].qty_scale, reject_in, 1'b1);
      levels.push_back({$urandom_range(1) ? IT_ASK : IT_BID, price, qty});
    end
  endfunction

  // REFERENCE MODEL AND CHECKER
  // Scrub-clear and enable units can sit between any two messages. A message without a
  // token has no operations in these tests, so its place relative to them is not seen,
  // and the checker takes such units whenever their token is next.
  localparam int NUM_COUNTERS = 21;
  longint model_counters [NUM_COUNTERS];
  longint model_last_seq;
  int     check_bid;
  int     check_ask;
  int     check_token;
  int     enable_order [$];
  int     scrub_checked [2];
  longint unit_first_open_cycle [$];
  longint unit_first_set_cycle [2][$];
  longint unit_last_set_cycle [2][$];

  function automatic int status_counter(input logic [3:0] status);
    case (status)
      MS_OK:           return 8'h12 - 8'h10;
      MS_BAD_LEVEL:    return 8'h1D - 8'h10;
      MS_SYMBOL_TWICE: return 8'h1E - 8'h10;
      MS_ABANDONED:    return 8'h20 - 8'h10;
      MS_GAP:          return 8'h22 - 8'h10;
      MS_BUFFER_FULL:  return 8'h21 - 8'h10;
      MS_OTHER_TYPE:   return 8'h15 - 8'h10;
      MS_LONG_SYMBOL:  return 8'h1F - 8'h10;
      default:         return 8'h1C - 8'h10;
    endcase
  endfunction

  function automatic logic [3:0] model_cause(input logic [3:0] f, input logic [31:0] m, input logic [3:0] s);
    if (f >= NF_FINER) return f;
    if (f > s) return NF_FINER;
    if (longint'(m) * power_of_ten(s - f) > 64'hFFFF_FFFF) return NF_RANGE;
    return 4'd0;
  endfunction

  function automatic logic [75:0] model_op(input logic [2:0] code, input int sym,
                                           input logic [31:0] price, input logic [31:0] qty);
    return {code, SYM_W'(sym), price, qty};
  endfunction

  function automatic string op_text(input logic [75:0] op);
    return $sformatf("code %0d sym %0d price %0d qty %0d", op[75:73], op[72:64], op[63:32], op[31:0]);
  endfunction

  function automatic void expect_op(input int side, input logic [75:0] op_expected, input string where);
    logic [75:0] op = op_expected;
    automatic int index = side ? check_ask : check_bid;
    if (index >= seen_ops[side].size()) begin
      check(0, $sformatf("%s: %s op missing (%s)", where, side ? "ask" : "bid", op_text(op)));
      return;
    end
    // Only SET and DELETE carry a price and a quantity.
    if (op[75:73] != OP_SET && op[75:73] != OP_DELETE) op[63:0] = seen_ops[side][index][63:0];
    check(seen_ops[side][index] == op,
          $sformatf("%s: %s op %0d is %s, expected %s", where, side ? "ask" : "bid", index,
                    op_text(seen_ops[side][index]), op_text(op)));
    if (side) check_ask++;
    else check_bid++;
  endfunction

  function automatic void expect_token(input logic [3:0] kind, input int sym, input logic [63:0] seq,
                                       input bit bid, input bit ask, input string where);
    automatic logic [78:0] token = {kind, SYM_W'(sym), seq, bid, ask};
    if (check_token >= seen_tokens.size()) begin
      check(0, $sformatf("%s: token kind %0d missing", where, kind));
      return;
    end
    if (kind == TK_GAP) token[74:66] = seen_tokens[check_token][74:66];
    check(seen_tokens[check_token] == token,
          $sformatf("%s: token %0d is kind %0d sym %0d seq %0h sides %b, expected kind %0d sym %0d seq %0h sides %b",
                    where, check_token, seen_tokens[check_token][78:75], seen_tokens[check_token][74:66],
                    seen_tokens[check_token][65:2], seen_tokens[check_token][1:0], kind, sym, seq, {bid, ask}));
    check_token++;
  endfunction

  function automatic void take_insertions();
    while (check_token < seen_tokens.size()) begin
      automatic logic [3:0] kind = seen_tokens[check_token][78:75];
      automatic int sym = int'(seen_tokens[check_token][74:66]);
      // A unit without a token still moves the last sequence, so an insertion whose
      // sequence is not yet reached belongs after the next such unit.
      if ((kind == TK_SCRUB_CLEAR || kind == TK_ENABLE) && seen_tokens[check_token][65:2] != model_last_seq) break;
      if (kind == TK_SCRUB_CLEAR) begin
        automatic int side = seen_tokens[check_token][0] ? 1 : 0;
        automatic int raised = scrub_checked[side] < scrub_raised_sym[side].size()
                     ? scrub_raised_sym[side][scrub_checked[side]] : -1;
        check(sym == raised, $sformatf("scrub clear on side %0d for symbol %0d, raised %0d", side, sym, raised));
        scrub_checked[side]++;
        expect_op(side, model_op(OP_OPEN, sym, 0, 0), "scrub clear");
        expect_op(side, model_op(OP_COMMIT, sym, 0, 0), "scrub clear");
        expect_token(TK_SCRUB_CLEAR, sym, model_last_seq, side == 0, side == 1, "scrub clear");
        model_counters[8'h23 - 8'h10]++;
      end else if (kind == TK_ENABLE) begin
        check(enable_order.size() > 0 && symbols[enable_order[0]].index == sym,
              $sformatf("enable token for symbol %0d", sym));
        if (enable_order.size() > 0) begin
          model_enable[symbols[enable_order[0]].index] = 1'b1;
          void'(enable_order.pop_front());
        end
        for (int side = 0; side < 2; side++) begin
          expect_op(side, model_op(OP_OPEN, sym, 0, 0), "enable");
          expect_op(side, model_op(OP_CLEAR, sym, 0, 0), "enable");
          expect_op(side, model_op(OP_COMMIT, sym, 0, 0), "enable");
        end
        expect_token(TK_ENABLE, sym, model_last_seq, 1'b1, 1'b1, "enable");
      end else begin
        break;
      end
    end
  endfunction

  function automatic void model_unit(input int u);
    unit_t       unit = units[u];
    string       where = $sformatf("unit %0d", u);
    automatic logic [75:0] last = items[unit.first_item + unit.item_count - 1];
    logic [3:0]  status = last[71:68];
    automatic logic [63:0] seq = {last[67:36], last[31:0]};
    int          sym;
    bit [1:0]    opened = 2'b00;
    logic [3:0]  cause = 4'd0;
    int          bid_before = check_bid;
    int          ask_before = check_ask;

    take_insertions();

    // An empty unit is retired with no count and leaves the last sequence alone.
    if (status == MS_EMPTY) return;

    if (unit.sym < 0) begin
      model_counters[status_counter(status)]++;
      if (status == MS_GAP) expect_token(TK_GAP, 0, seq, 1'b0, 1'b0, where);
      else model_last_seq = seq;
      return;
    end

    model_last_seq = seq;
    if (!symbols[unit.sym].in_table) begin
      model_counters[8'h13 - 8'h10]++;
      return;
    end
    sym = symbols[unit.sym].index;
    if (!model_enable[sym]) begin
      model_counters[8'h14 - 8'h10]++;
      return;
    end

    if (unit.snapshot) begin
      for (int side = 0; side < 2; side++) begin
        expect_op(side, model_op(OP_OPEN, sym, 0, 0), where);
        expect_op(side, model_op(OP_CLEAR, sym, 0, 0), where);
      end
      opened = 2'b11;
    end

    for (int i = 0; i < unit.item_count - 1 && cause == 0; i++) begin
      automatic logic [75:0] item = items[unit.first_item + i];
      automatic int side = item[75:72] == IT_ASK;
      cause = model_cause(item[71:68], item[67:36], symbols[unit.sym].price_scale);
      if (cause == 0) cause = model_cause(item[35:32], item[31:0], symbols[unit.sym].qty_scale);
      // A side opens at its first level, before the level's numbers are checked.
      if (!opened[side]) begin
        expect_op(side, model_op(OP_OPEN, sym, 0, 0), where);
        opened[side] = 1'b1;
      end
      if (cause != 0) begin
        for (int s = 0; s < 2; s++) if (opened[s]) expect_op(s, model_op(OP_ABORT, sym, 0, 0), where);
        model_counters[8'h16 - 8'h10 + int'(cause) - 10]++;
        expect_token(TK_REJECTED, sym, seq, 1'b0, 1'b0, where);
      end else begin
        automatic longint price = longint'(item[67:36]) * power_of_ten(symbols[unit.sym].price_scale - item[71:68]);
        longint qty   = longint'(item[31:0]) * power_of_ten(symbols[unit.sym].qty_scale - item[35:32]);
        if (qty == 0) expect_op(side, model_op(OP_DELETE, sym, 32'(price), 0), where);
        else expect_op(side, model_op(OP_SET, sym, 32'(price), 32'(qty)), where);
        // Levels of a message rejected later still count.
        model_counters[8'h24 - 8'h10]++;
      end
    end

    if (cause == 0) begin
      if (status == MS_OK) begin
        for (int s = 0; s < 2; s++) if (opened[s]) expect_op(s, model_op(OP_COMMIT, sym, 0, 0), where);
        if (opened != 0) expect_token(unit.snapshot ? TK_SNAPSHOT : TK_UPDATE, sym, seq, opened[0], opened[1], where);
        model_counters[unit.snapshot ? 1 : 0]++;
      end else if (status == MS_OTHER_TYPE) begin
        for (int s = 0; s < 2; s++) if (opened[s]) expect_op(s, model_op(OP_ABORT, sym, 0, 0), where);
        model_counters[8'h15 - 8'h10]++;
      end else begin
        for (int s = 0; s < 2; s++) if (opened[s]) expect_op(s, model_op(OP_ABORT, sym, 0, 0), where);
        expect_token(TK_REJECTED, sym, seq, 1'b0, 1'b0, where);
        model_counters[status_counter(status)]++;
      end
    end

    // Cycle marks
    unit_first_open_cycle[u] = -1;
    for (int s = 0; s < 2; s++) begin
      automatic int first = s ? ask_before : bid_before;
      int stop  = s ? check_ask : check_bid;
      unit_first_set_cycle[s][u] = -1;
      unit_last_set_cycle[s][u]  = -1;
      for (int k = first; k < stop && k < seen_ops[s].size(); k++) begin
        automatic logic [2:0] code = seen_ops[s][k][75:73];
        if (code == OP_OPEN && (unit_first_open_cycle[u] < 0 || seen_op_cycle[s][k] < unit_first_open_cycle[u]))
          unit_first_open_cycle[u] = seen_op_cycle[s][k];
        if (code == OP_SET || code == OP_DELETE) begin
          if (unit_first_set_cycle[s][u] < 0) unit_first_set_cycle[s][u] = seen_op_cycle[s][k];
          unit_last_set_cycle[s][u] = seen_op_cycle[s][k];
        end
      end
    end
  endfunction

  function automatic void check_segment(input int first, input int stop);
    for (int s = 0; s < 2; s++) begin
      unit_first_set_cycle[s] = {};
      unit_last_set_cycle[s]  = {};
    end
    unit_first_open_cycle = {};
    for (int u = 0; u < stop; u++) begin
      unit_first_open_cycle.push_back(-1);
      for (int s = 0; s < 2; s++) begin
        unit_first_set_cycle[s].push_back(-1);
        unit_last_set_cycle[s].push_back(-1);
      end
    end
    for (int u = first; u < stop; u++) model_unit(u);
    take_insertions();
    check(check_bid == seen_ops[0].size(), $sformatf("bid ops all expected (%0d of %0d)", check_bid, seen_ops[0].size()));
    check(check_ask == seen_ops[1].size(), $sformatf("ask ops all expected (%0d of %0d)", check_ask, seen_ops[1].size()));
    check(check_token == seen_tokens.size(), $sformatf("tokens all expected (%0d of %0d)", check_token, seen_tokens.size()));
  endfunction

  task automatic check_counters(input string where);
    logic [31:0] value;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      bus_read(16'h0610 + 16'(i), value);
      check(value == 32'(model_counters[i]),
            $sformatf("%s: counter 0x%02h is %0d, expected %0d", where, 8'h10 + i, value, model_counters[i]));
    end
  endtask

  task automatic wait_retired(input int count, input int limit);
    automatic int waited = 0;
    while (retired_units < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    check(retired_units >= count, $sformatf("units retired (%0d of %0d)", retired_units, count));
    repeat (40) @(posedge clk_core);
  endtask

  function automatic void reset_checker(input bit counters_cleared);
    seen_ops[0] = {};
    seen_ops[1] = {};
    seen_op_cycle[0] = {};
    seen_op_cycle[1] = {};
    seen_tokens = {};
    scrub_raised_sym[0] = {};
    scrub_raised_sym[1] = {};
    scrub_checked = '{0, 0};
    check_bid = 0;
    check_ask = 0;
    check_token = 0;
    if (counters_cleared) begin
      model_last_seq = 0;
      foreach (model_counters[i]) model_counters[i] = 0;
    end
  endfunction

  function automatic void random_traffic(input int count, input int symbol_pool [$], input int reject_in);
    logic [75:0] levels [$];
    for (int n = 0; n < count; n++) begin
      automatic int pick = $urandom_range(99);
      int u;
      if (pick < 4) begin
        levels = {};
        void'(add_unit(-1, 1'b0, levels, $urandom_range(1) ? MS_GAP : MS_OK, 1'b0));
      end else begin
        automatic int s = symbol_pool[$urandom_range(symbol_pool.size() - 1)];
        automatic bit snapshot = $urandom_range(9) == 0;
        automatic logic [3:0] status = MS_OK;
        random_levels(s, $urandom_range(snapshot ? 12 : 6), reject_in, levels);
        if ($urandom_range(29) == 0) status = 4'($urandom_range(MS_JSON, MS_BUFFER_FULL));
        if (status == MS_GAP) status = MS_JSON;
        u = add_unit(s, snapshot, levels, status, $urandom_range(3) == 0);
      end
    end
  endfunction

  // GAP MARKER BEHIND AN ABANDON
  // A dropped start that a gap abandons sits in lane L, and its gap marker follows in lane L
  // with cause AB_GAP_HERE or in lane L + 1 with cause AB_GAP. The marker shows up
  // marker_hold cycles after it reaches the head of its lane, while the messages in the
  // lanes behind it are ready, so a merge that leaves lane L too early takes one of them first.
  task automatic gap_behind_abandon(input logic [3:0] cause, input int lane, input int marker_hold);
    logic [75:0] levels [$];
    logic [75:0] none [$];
    logic [31:0] abandoned_before, markers_before, value;
    int first, marker, next_message, gap_token, next_token;
    bit in_order;
    string where, expected, seen;

    where = $sformatf("cause %0d in lane %0d, marker after %0d cycles", cause, lane, marker_hold);
    reset_checker(0);
    bus_read(16'h0620, abandoned_before);
    bus_read(16'h0622, markers_before);
    first = units.size();
    none = {};

    // Messages up to lane L
    while (fill_lane != lane) begin
      levels = {level(0, 0, 32'(7000 + units.size()), 0, 1)};
      void'(add_unit(eth, 0, levels, MS_OK, 0));
    end

    // Dropped start and its marker
    void'(add_unit(-1, 0, none, MS_ABANDONED, 0, cause));
    marker = add_unit(-1, 0, none, MS_GAP, 0);
    units[marker].hold = marker_hold;

    // Messages and an empty unit behind them
    levels = {level(0, 2, 4300100, 5, 20), level(1, 2, 4300250, 5, 7)};
    next_message = add_unit(btc, 0, levels, MS_OK, 0);
    void'(add_unit(-1, 0, none, MS_EMPTY, 0));
    levels = {level(1, 1, 25001, 2, 300)};
    void'(add_unit(eth, 0, levels, MS_OK, 1));
    levels = {level(0, 0, 42999, 0, 0), level(1, 2, 4300300, 3, 5)};
    void'(add_unit(btc, 0, levels, MS_OK, 0));
    levels = {level(0, 2, 250000, 4, 15000), level(1, 2, 250100, 4, 9000)};
    void'(add_unit(eth, 1, levels, MS_OK, 0));

    wait_retired(units.size(), 4000);
    check_segment(first, units.size());

    // Marker token ahead of the next message
    gap_token  = -1;
    next_token = -1;
    foreach (seen_tokens[i]) begin
      if (gap_token < 0 && seen_tokens[i][78:75] == TK_GAP && seen_tokens[i][65:2] == unit_seq(marker))
        gap_token = i;
      if (next_token < 0 && seen_tokens[i][78:75] == TK_UPDATE && seen_tokens[i][65:2] == unit_seq(next_message))
        next_token = i;
    end
    check(gap_token >= 0 && next_token >= 0 && gap_token < next_token,
          $sformatf("%s: gap token for %0h is token %0d and the next message's token is %0d, expected the gap first",
                    where, unit_seq(marker), gap_token, next_token));

    // Counts
    bus_read(16'h0620, value);
    check(value - abandoned_before == 1, $sformatf("%s: ABANDONED counts %0d units", where, value - abandoned_before));
    bus_read(16'h0622, value);
    check(value - markers_before == 1, $sformatf("%s: GAP_MARKERS counts %0d units", where, value - markers_before));

    // Lane order
    in_order = retire_order.size() >= units.size();
    expected = "";
    seen     = "";
    for (int u = first; u < units.size(); u++) begin
      expected = {expected, $sformatf(" %0d", units[u].lane)};
      if (u < retire_order.size()) begin
        seen = {seen, $sformatf(" %0d", units[retire_order[u]].lane)};
        in_order &= retire_order[u] == u;
      end else begin
        seen = {seen, " -"};
      end
    end
    check(in_order, $sformatf("%s: units leave lanes%s, expected lanes%s", where, seen, expected));
  endtask

  // TEST SEQUENCE
  int btc, eth, unknown, disabled, late, wrap_low, wrap_high, collide [5], second [4];
  int latency_unit, same_side_unit, alternate_unit;

  initial begin
    logic [75:0] levels [$];
    logic [31:0] value;
    int pool [$];
    int first;
    bit acked;

    it_valid = '0;
    hd_valid = '0;
    hd_sym_valid = '0;
    hd_type_valid = '0;
    hd_snapshot = '0;
    op_ready = '0;
    scrub_valid = '0;
    tk_ready = 1'b0;
    foreach (lane_slot[l]) begin
      lane_slot[l] = 0;
      lane_visible[l] = 0;
      lane_popped[l] = 0;
      lane_wait[l] = 0;
    end
    if (!$value$plusargs("seed=%d", first)) first = 1;
    void'($urandom(first));

    // Shared hashes and a wrap past slot 1023
    btc      = add_symbol("BTCUSD", 1, 5, 2, 5);
    eth      = add_symbol("ETHUSD", 1, 7, 2, 4);
    unknown  = add_symbol("NOPE", 0, 0, 0, 0);
    disabled = add_symbol("DOGEUSD", 1, 9, 3, 0);
    late     = add_symbol("SOLUSD", 1, 11, 3, 2);
    begin
      int count [SYMTAB_SLOTS];
      automatic int target = -1;
      automatic int found = 0;
      automatic int wraps = 0;
      foreach (count[i]) count[i] = 0;
      for (int i = 0; i < 4096; i++) begin
        automatic string text = $sformatf("C%04d", i);
        automatic int h = crc16(pack_name(text), text.len()) & 16'h03FF;
        count[h]++;
        if (target < 0 && count[h] == 5 && h < 1000) target = h;
      end
      for (int i = 0; i < 4096 && found < 5; i++) begin
        automatic string text = $sformatf("C%04d", i);
        if ((crc16(pack_name(text), text.len()) & 16'h03FF) == target) begin
          collide[found] = add_symbol(text, found < 4, (found == 0) ? 0 : (found == 3) ? 511 : 20 + found,
                                      $urandom_range(9), $urandom_range(9));
          found++;
        end
      end
      for (int i = 0; i < 200000 && wraps < 2; i++) begin
        automatic string text = $sformatf("W%06d", i);
        if ((crc16(pack_name(text), text.len()) & 16'h03FF) == 10'd1023) begin
          if (wraps == 0) wrap_low = add_symbol(text, 1, 30, 0, 0);
          else wrap_high = add_symbol(text, 1, 31, 9, 9);
          wraps++;
        end
      end
      check(found == 5 && wraps == 2, "hash collisions found for the probe tests");

      // A second group of four names on four free slots, for a second fourth-probe name
      found = 0;
      foreach (count[i]) count[i] = 0;
      target = -1;
      for (int i = 0; i < 4096 && target < 0; i++) begin
        automatic string text = $sformatf("D%04d", i);
        automatic int h = crc16(pack_name(text), text.len()) & 16'h03FF;
        count[h]++;
        if (count[h] == 4 && clear_of_others(h)) target = h;
      end
      for (int i = 0; i < 4096 && found < 4; i++) begin
        automatic string text = $sformatf("D%04d", i);
        if ((crc16(pack_name(text), text.len()) & 16'h03FF) == target) begin
          second[found] = add_symbol(text, 1, 40 + found, 2, 2);
          found++;
        end
      end
      check(found == 4, "second group of four names found");
    end

    repeat (4) @(posedge clk_core);
    por_core <= 1'b0;
    repeat (4) @(posedge clk_core);
    rst_core <= 1'b0;

    // Write held by the power-on sweep
    bus_access(1'b1, 16'h4000, 32'h0, value, acked);
    check(!acked, "no answer during the power-on sweep");
    repeat (1100) @(posedge clk_core);

    // TABLE LOAD
    for (int s = 0; s < num_symbols; s++) begin
      if (symbols[s].in_table) begin
        load_symbol(s);
        configure(s, s != disabled && s != late);
        model_enable[symbols[s].index] = s != disabled && s != late;
      end
    end
    check(symbol_slot[wrap_high] != int'(symbols[wrap_high].hash), "second name with hash 1023 placed past slot 1023");
    bus_read(16'h2000 + 16'(8 * symbol_slot[wrap_high] + 4), value);
    check(value == {1'b1, 10'd0, symbols[wrap_high].length, 7'd0, symbols[wrap_high].index},
          $sformatf("wrapped slot word 4 reads back (%08h)", value));
    bus_read(16'h4000 + 16'(symbols[btc].index), value);
    check(value == 32'h0000_0521, $sformatf("BTC configuration reads back (%08h)", value));
    bus_read(16'h4000 + 16'(symbols[late].index), value);
    check(value == 32'h0000_0230, $sformatf("disabled configuration reads back (%08h)", value));
    check(sym_enable[5] && !sym_enable[9] && !sym_enable[11], "sym_enable follows the configuration");

    // DIRECTED UNITS
    reset_checker(1);
    first = units.size();

    // BTC at "43000.12" for "0.00012", ask "43001.5" for "1.5"
    levels = {level(0, 2, 4300012, 5, 12), level(1, 1, 430015, 1, 15)};
    void'(add_unit(btc, 1, levels, MS_OK, 0));
    // update, symbol last, with a delete
    levels = {level(0, 2, 4300012, 0, 0), level(0, 0, 42999, 3, 2500), level(1, 2, 4300200, 5, 100000)};
    void'(add_unit(btc, 0, levels, MS_OK, 1));
    // "43000.123" finer than the price scale
    levels = {level(0, 1, 430001, 5, 1), level(0, 3, 43000123, 5, 1), level(1, 0, 1, 0, 1)};
    void'(add_unit(btc, 0, levels, MS_OK, 0));
    // quantity and price above 2^32-1 after scaling
    levels = {level(1, 2, 4300012, 0, 50000)};
    void'(add_unit(btc, 0, levels, MS_OK, 1));
    levels = {level(0, 0, 50000000, 0, 1)};
    void'(add_unit(btc, 0, levels, MS_OK, 0));
    // largest values in range
    levels = {level(0, 0, 42949672, 0, 42949), level(1, 2, 32'hFFFF_FFFF, 5, 32'hFFFF_FFFF)};
    void'(add_unit(btc, 0, levels, MS_OK, 0));
    // lane reject codes
    for (int code = NF_FINER; code <= NF_MALFORMED; code++) begin
      levels = {level(1, 1, 10, 4'(code), 7)};
      void'(add_unit(eth, 0, levels, MS_OK, 0));
      levels = {level(0, 4'(code), 10, 0, 7)};
      void'(add_unit(btc, 1, levels, MS_OK, 0));
    end
    // price cause counted ahead of quantity cause
    levels = {level(0, NF_SIGN, 10, NF_EMPTY, 7)};
    void'(add_unit(btc, 0, levels, MS_OK, 0));
    // unknown, disabled, no symbol, gap
    levels = {level(0, 0, 1, 0, 1), level(1, 0, 2, 0, 1)};
    void'(add_unit(unknown, 0, levels, MS_OK, 0));
    void'(add_unit(collide[4], 0, levels, MS_OK, 1));
    void'(add_unit(disabled, 1, levels, MS_OK, 0));
    void'(add_unit(late, 0, levels, MS_OK, 1));
    levels = {};
    for (int status = MS_OK; status <= MS_LONG_SYMBOL; status++)
      void'(add_unit(-1, 0, levels, 4'(status), 0));
    // end statuses on a known symbol
    for (int status = MS_JSON; status <= MS_LONG_SYMBOL; status++) begin
      if (status == MS_GAP) continue;
      levels = {};
      if (status != MS_OTHER_TYPE) levels = {level(0, 0, 7, 0, 1)};
      void'(add_unit(eth, 0, levels, 4'(status), 0));
    end
    // empty update, empty snapshot, rejected snapshot
    levels = {};
    void'(add_unit(eth, 0, levels, MS_OK, 0));
    void'(add_unit(eth, 1, levels, MS_OK, 1));
    levels = {level(1, 0, 5, 0, 1), level(0, 0, 4, 0, 1), level(1, 0, 6, NF_SIGN, 1)};
    void'(add_unit(eth, 1, levels, MS_OK, 0));
    // every probe position
    for (int c = 0; c < 4; c++) begin
      levels = {level(c[0], 0, 100 + c, 0, 3)};
      void'(add_unit(collide[c], 0, levels, MS_OK, c[1]));
    end
    // every shift at the range edge
    for (int shift = 0; shift <= 9; shift++) begin
      automatic longint limit = 64'hFFFF_FFFF / power_of_ten(shift);
      levels = {level(shift[0], 4'(9 - shift), 32'(limit), 4'(9 - shift), 32'(limit))};
      void'(add_unit(wrap_high, 0, levels, MS_OK, 0));
      if (shift > 0) begin
        levels = {level(0, 4'(9 - shift), 32'(limit + 1), 9, 1)};
        void'(add_unit(wrap_high, 0, levels, MS_OK, 0));
        levels = {level(1, 9, 1, 4'(9 - shift), 32'(limit + 1))};
        void'(add_unit(wrap_high, 0, levels, MS_OK, 0));
      end
    end
    levels = {level(0, 0, 1, 0, 1)};
    void'(add_unit(wrap_low, 0, levels, MS_OK, 0));
    levels = {level(1, 0, 4, 0, 1)};
    void'(add_unit(wrap_high, 0, levels, MS_OK, 0));

    visible_percent = 60;
    wait_retired(units.size(), 20000);

    // LATENCY FROM AN IDLE MERGE
    visible_percent = 100;
    levels = {level(0, 2, 4300012, 5, 12), level(0, 2, 4300011, 5, 13)};
    latency_unit = add_unit(btc, 0, levels, MS_OK, 1);
    units[latency_unit].hold = 30;
    wait_retired(units.size(), 2000);

    // RATE
    levels = {};
    for (int i = 0; i < 40; i++) levels.push_back(level(0, 0, 1000 - i, 0, i + 1));
    same_side_unit = add_unit(eth, 0, levels, MS_OK, 1);
    units[same_side_unit].hold = 30;
    levels = {};
    for (int i = 0; i < 40; i++) levels.push_back(level(i[0], 0, 2000 + i, 0, i + 1));
    alternate_unit = add_unit(eth, 0, levels, MS_OK, 1);
    units[alternate_unit].hold = 30;
    wait_retired(units.size(), 4000);

    check_segment(first, units.size());
    check_counters("directed");
    begin
      automatic longint head_to_open = unit_first_open_cycle[latency_unit] - units[latency_unit].ready_cycle;
      automatic longint same_span = unit_last_set_cycle[0][same_side_unit] - unit_first_set_cycle[0][same_side_unit];
      automatic longint alt_bid = unit_last_set_cycle[0][alternate_unit] - unit_first_set_cycle[0][alternate_unit];
      automatic longint alt_ask = unit_last_set_cycle[1][alternate_unit] - unit_first_set_cycle[1][alternate_unit];
      automatic longint alt_span = unit_last_set_cycle[1][alternate_unit] - unit_first_set_cycle[0][alternate_unit];
      $display("head ready to first OPEN taken: %0d cycles, to first SET taken: %0d cycles", head_to_open,
               unit_first_set_cycle[0][latency_unit] - units[latency_unit].ready_cycle);
      $display("40 levels on one side: %0d cycles from first to last level", same_span);
      $display("40 alternating levels: bid %0d, ask %0d, both %0d cycles", alt_bid, alt_ask, alt_span);
      check(head_to_open >= 0 && head_to_open <= 6, "OPEN taken within 6 cycles of the head becoming ready");
      check(same_span == 78, "one side receives a level every two cycles");
      check(alt_bid <= 40 && alt_ask <= 40 && alt_span <= 42, "both sides busy when levels alternate");
    end

    // GAP MARKER BEHIND AN ABANDON
    visible_percent = 100;
    gap_behind_abandon(AB_GAP_HERE, 3, 0);
    gap_behind_abandon(AB_GAP_HERE, 1, 24);
    gap_behind_abandon(AB_GAP, 2, 24);
    check_counters("gap behind an abandon");

    // MERGE RATE
    // The sides take an op in every cycle here, so the merge alone sets the pace of
    // single-level messages on alternating symbols, against the merge's own rate in the
    // specification (Rates): 7 cycles with first-probe names and 10 with fourth-probe names.
    check(symbol_slot[second[3]] == (symbols[second[3]].hash + 3) % SYMTAB_SLOTS
          && symbol_slot[collide[3]] == (symbols[collide[3]].hash + 3) % SYMTAB_SLOTS,
          "rate names found at their fourth probe");
    reset_checker(0);
    side_every_cycle = 1'b1;
    visible_percent  = 100;
    begin
      int pairs [2][2];
      real per_message [2];
      pairs[0] = '{btc, eth};
      pairs[1] = '{collide[3], second[3]};
      for (int p = 0; p < 2; p++) begin
        automatic int start_unit = units.size();
        first = start_unit;
        for (int i = 0; i < RATE_MESSAGES; i++) begin
          levels = {level(0, 0, 32'(5000 + i), 0, 32'(i + 1))};
          void'(add_unit(pairs[p][i % 2], 0, levels, MS_OK, 0));
        end
        wait_retired(units.size(), 4000);
        check_segment(first, units.size());
        per_message[p] = real'(unit_first_open_cycle[units.size() - 1] - unit_first_open_cycle[start_unit + 8])
                         / real'(RATE_MESSAGES - 9);
        reset_checker(0);
      end
      $display("merge rate, single-level messages on alternating symbols: %0.2f cycles each with first-probe names, %0.2f with fourth-probe names",
               per_message[0], per_message[1]);
      check(per_message[0] <= 7.0, $sformatf("merge rate with first-probe names (%0.2f) within 7 cycles", per_message[0]));
      check(per_message[1] <= 10.0, $sformatf("merge rate with fourth-probe names (%0.2f) within 10 cycles", per_message[1]));
    end
    side_every_cycle = 1'b0;

    // RANDOM TRAFFIC, STALLS, SCRUBS AND AN ENABLE DURING TRAFFIC
    reset_checker(0);
    first = units.size();
    visible_percent = 50;
    side_stall_percent = 30;
    token_stall_percent = 20;
    scrub_per_mille = 4;
    pool = {btc, eth, collide[0], collide[1], collide[2], collide[3], wrap_low, wrap_high,
            btc, eth, unknown, disabled};
    random_traffic(300, pool, 25);
    wait_retired(first + 120, 20000);
    enable_order.push_back(late);
    configure(late, 1'b1);
    check(sym_enable[11], "enable bit set by the write");
    wait_retired(units.size(), 40000);
    pool.push_back(late);
    pool.push_back(late);
    random_traffic(200, pool, 25);
    wait_retired(units.size(), 40000);
    scrub_per_mille = 0;
    repeat (100) @(posedge clk_core);
    check_segment(first, units.size());
    check(enable_order.size() == 0, "enable unit seen");
    check(scrub_checked[0] == scrub_raised_sym[0].size() && scrub_checked[1] == scrub_raised_sym[1].size(),
          $sformatf("every scrub report cleared (%0d, %0d)", scrub_checked[0], scrub_checked[1]));
    check_counters("random");

    // CORE RESET IN MID-TRAFFIC
    random_traffic(200, pool, 25);
    scrub_per_mille = 4;
    wait_retired(retired_units + 60, 20000);
    rst_core <= 1'b1;
    repeat (6) @(posedge clk_core);
    units = units[0:retired_units - 1];
    fill_lane = 0;
    foreach (lane_slot[l]) begin
      lane_units[l] = {};
      lane_slot[l] = 0;
      lane_visible[l] = 0;
      lane_popped[l] = 0;
      lane_wait[l] = 0;
    end
    scrub_per_mille = 0;
    repeat (4) @(posedge clk_core);
    reset_checker(1);
    // The first cycle after the reset ends carries a counter read.
    @(posedge clk_core);
    rst_core <= 1'b0;
    ack_seen = 1'b0;
    rg_valid <= 1'b1;
    rg_write <= 1'b0;
    rg_addr  <= 16'h0610;
    @(posedge clk_core);
    rg_valid <= 1'b0;
    for (int i = 0; i < 64 && !ack_seen; i++) @(posedge clk_core);
    check(ack_seen && ack_data == 0, "counter read in the first cycle after the core reset");
    bus_read(16'h4000 + 16'(symbols[btc].index), value);
    check(value == 32'h0000_0521, "configuration kept through the core reset");
    check(quiet_errors == 0, $sformatf("no transfer offered during the core reset (%0d)", quiet_errors));
    check(sym_enable[11] && sym_enable[5], "configuration kept through the core reset");

    first = units.size();
    scrub_per_mille = 4;
    random_traffic(150, pool, 25);
    wait_retired(units.size(), 40000);
    scrub_per_mille = 0;
    repeat (100) @(posedge clk_core);
    check_segment(first, units.size());
    check_counters("after reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "merge unit test failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "merge unit test timed out");
  end

endmodule
