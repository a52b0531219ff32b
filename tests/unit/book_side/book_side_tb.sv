module book_side_tb
  import fh_pkg::*;
#(
  parameter int SIDE = 0
);

  localparam logic [15:0] REG_BASE   = (SIDE == 0) ? 16'h0800 : 16'h0900;
  localparam logic [15:0] OTHER_BASE = (SIDE == 0) ? 16'h0900 : 16'h0800;

  // REGISTER OFFSETS
  localparam logic [7:0] REG_SETS          = 8'h10;
  localparam logic [7:0] REG_DELETES       = 8'h11;
  localparam logic [7:0] REG_DELETE_ABSENT = 8'h12;
  localparam logic [7:0] REG_DROPPED       = 8'h13;
  localparam logic [7:0] REG_REFUSED       = 8'h14;
  localparam logic [7:0] REG_CORRECTED     = 8'h15;
  localparam logic [7:0] REG_DOUBLE_ERRORS = 8'h16;
  localparam logic [7:0] REG_SCRUBS        = 8'h17;
  localparam logic [7:0] REG_INJECT_WORD   = 8'h20;
  localparam logic [7:0] REG_INJECT_HI     = 8'h21;
  localparam logic [7:0] REG_INJECT_MID    = 8'h22;
  localparam logic [7:0] REG_INJECT_LO     = 8'h23;

  localparam int NUM_COUNTERS = 7;       // SETS to DOUBLE_ERRORS
  localparam int SCRUB_PERIOD = 64;
  localparam int SETTLE_CYCLES = 128;     // ops still in the side queue after the last handshake
  localparam int INJECT_LEAD  = 2;        // an arm written in cycle c goes to a COMMIT leaving the head from c+2

  // RESULT CATEGORIES
  localparam int CAT_TRAFFIC = 0;
  localparam int CAT_FORWARD = 1;
  localparam int CAT_ABORT   = 2;
  localparam int CAT_ECC     = 3;
  localparam int CAT_DR1     = 4;
  localparam int CAT_RESET   = 5;
  localparam int CAT_RATE    = 6;

  // DUT
  logic                         clk_core = 1'b0;
  logic                         rst_core = 1'b1;
  logic                         por_core = 1'b1;
  logic                         op_valid = 1'b0;
  logic                         op_ready;
  logic [2:0]                   op_code = '0;
  logic [SYM_W-1:0]             op_sym = '0;
  logic [PRICE_W-1:0]           op_price = '0;
  logic [QTY_W-1:0]             op_qty = '0;
  logic                         res_valid;
  logic                         res_ready = 1'b0;
  logic [SYM_W-1:0]             res_sym;
  logic [PUB_LEVELS*64-1:0]     res_levels;
  logic [4:0]                   res_count;
  logic                         res_truncated;
  logic                         res_short;
  logic                         res_corrected;
  logic                         res_dbe;
  logic                         scrub_dbe_valid;
  logic                         scrub_dbe_ready = 1'b1;
  logic [SYM_W-1:0]             scrub_dbe_sym;
  logic                         rg_valid = 1'b0;
  logic                         rg_write = 1'b0;
  logic [15:0]                  rg_addr = '0;
  logic [31:0]                  rg_wdata = '0;
  logic                         rg_ack;
  logic [31:0]                  rg_rdata;
  logic                         mon_wr_en;
  logic [SYM_W-1:0]             mon_wr_sym;
  logic [ROW_WORDS*72-1:0]      mon_wr_words;

  book_side #(.SIDE(SIDE), .REG_BASE(REG_BASE)) dut (.*);

  always #5 clk_core = ~clk_core;

  // PROBES
  // The side is read inside only to time its queue head, to count its RAM
  // writes, to see a scrub given up during a fix and to plant RAM errors.
  logic             probe_pop;              // head op leaves the queue
  logic [2:0]       probe_head_code;
  logic [SYM_W-1:0] probe_head_sym;
  logic             probe_ram_write;        // any book RAM write, commit, write-back or scrub
  logic [SYM_W-1:0] probe_ram_addr;
  logic             probe_scrub_abandon;
  logic             probe_fixing;           // a loaded row not yet known clean

  assign probe_pop           = dut.pop;
  assign probe_head_code     = dut.head_code;
  assign probe_head_sym      = dut.head_sym;
  assign probe_ram_write     = dut.write_valid;
  assign probe_ram_addr      = dut.write_addr;
  assign probe_scrub_abandon = dut.scrub_abandon;
  assign probe_fixing        = dut.fix_active;

  // Planted errors are XORed into a slice's RAM at a falling edge.
  bit          flip_due [ROW_WORDS];
  int unsigned flip_sym;
  bit [71:0]   flip_mask;

  for (genvar w = 0; w < ROW_WORDS; w++) begin : g_flip
    always @(negedge clk_core)
      if (flip_due[w]) begin
        dut.g_slice[w].slice.ram[flip_sym] = dut.g_slice[w].slice.ram[flip_sym] ^ flip_mask;
        flip_due[w] = 1'b0;
      end
  end

  // TYPES
  typedef struct {
    int unsigned             count;
    bit                      floor_set;
    bit [31:0]               floor_price;
    bit [31:0]               price [LEVELS];
    bit [31:0]               qty [LEVELS];
  } row_t;

  typedef struct {
    bit [2:0]    code;
    bit [8:0]    sym;
    bit [31:0]   price;
    bit [31:0]   qty;
    int unsigned gap;
    int          category;
    bit          scrub_clear;
    bit          unit_strict;            // the scrub-clear unit must load with the double-bit flag
  } op_t;

  typedef struct {
    bit [8:0]                 sym;
    bit [63:0]                level [PUB_LEVELS];
    bit [4:0]                 count;
    bit                       truncated;
    bit                       short_side;
    bit                       corrected;
    bit                       dbe;
    bit                       dbe_either;
    int                       ecc_cause;
    int                       category;
    bit [31:0]                message;
  } result_t;

  typedef struct {
    bit [8:0]   sym;
    row_t       row;
    bit         injected;
    bit [4:0]   inject_word;
    bit [71:0]  inject_mask;
    int         category;
    bit [31:0]  message;
    bit         sweep;                   // the arm sweep decides which commit took the injection
  } commit_t;

  typedef struct packed {
    bit [31:0] cycle;
    bit [2:0]  code;
    bit [8:0]  sym;
  } accept_t;

  typedef struct packed {
    bit [31:0] cycle;
    bit [2:0]  code;
    bit [8:0]  sym;
  } pop_t;

  typedef struct {
    int unsigned price_low;
    int unsigned price_span;             // 0 for full 32-bit prices
    int unsigned max_ops;
    int unsigned percent_set;
    int unsigned percent_delete;         // the rest are CLEAR
    int unsigned percent_abort;
    int unsigned percent_gap;
    int unsigned percent_idle;           // idle stretch before the OPEN
  } mix_t;

  // RUN CONTROL
  longint unsigned rng_state;
  int unsigned     seed = 1;
  string           perturb = "";
  int unsigned     cycle_count = 0;
  int unsigned     pass_count [string];
  int unsigned     fail_count [string];
  bit              silent_used [string];
  op_t             history [$];
  int unsigned     history_cycle [$];

  // MODEL STATE
  row_t        book [NUM_SYMBOLS];
  row_t        book_before [NUM_SYMBOLS];
  int          ram_error [NUM_SYMBOLS];   // 0 none, 1 single-bit, 2 double-bit waiting in RAM
  int unsigned ram_singles [NUM_SYMBOLS]; // words holding a single-bit error
  bit          scrub_clear_due [NUM_SYMBOLS];
  bit          abort_report_due [NUM_SYMBOLS];
  int unsigned open_dbe_cycle [NUM_SYMBOLS];
  row_t        work;
  bit [8:0]    work_sym;
  bit          row_open;
  bit          work_corrected;
  bit          work_dbe;
  bit          work_dbe_either;
  int          work_ecc_cause;
  int          last_commit_sym = -1;
  bit          inject_armed;
  bit [4:0]    inject_word;
  bit [71:0]   inject_mask;
  int unsigned expected_counter [NUM_COUNTERS];
  int unsigned message_count = 0;
  int unsigned result_count = 0;
  int unsigned commit_seen = 0;
  int unsigned nonzero_words = 0;
  int unsigned floor_results = 0;
  int unsigned short_results = 0;
  int unsigned full_results = 0;

  result_t     result_queue [$];
  commit_t     commit_queue [$];
  int unsigned scrub_reports [$];

  // DRIVER STATE
  op_t         op_queue [$];
  bit          op_presented;
  int unsigned res_percent = 100;
  bit          res_hold;
  int unsigned res_stall_left;
  bit          rg_pending;
  bit          rg_outstanding;
  bit          rg_done;
  bit          rg_timed_out;
  bit          rg_req_write;
  bit [15:0]   rg_req_addr;
  bit [31:0]   rg_req_wdata;
  bit [31:0]   rg_result;
  int unsigned rg_wait;
  int unsigned reset_cycles;
  bit          logging;
  accept_t     accept_log [$];

  // HEAD TIMING
  int unsigned commit_pop_cycles [$];
  int unsigned inject_delay_min = 32'hFFFF_FFFF;
  int unsigned inject_delay_max = 0;
  int          timing_state = 0;           // 0 off, 1 OPEN awaited, 2 next pop awaited, 3 measured
  int unsigned timing_sym;
  int unsigned timing_close_sym;           // its commit write ends the write-back count
  int unsigned timing_start;
  int unsigned timing_latency;
  int unsigned timing_writebacks;
  bit          timing_window = 1'b0;
  int          watch_sym = -1;             // OPEN timed from its acceptance to its load
  int unsigned watch_accept;
  int unsigned watch_load;
  int unsigned abandons_fixing = 0;

  // ARM SWEEP AND REPORT STORE
  bit          sweep_active = 1'b0;
  int unsigned sweep_word;
  bit [71:0]   sweep_mask;
  int unsigned sweep_takers [$];
  int unsigned sweep_arm_cycle;
  bit          sweep_arm_seen;
  int unsigned reports_of [NUM_SYMBOLS];
  bit          pop_logging = 1'b0;
  pop_t        pop_log [$];

  // CODE LEARNED FROM THE WRITES
  bit [71:0]   basis [64];
  bit          basis_valid [64];
  int unsigned basis_rank = 0;

  // ---------------------------------------------------------------------------
  // CHECK BOOKKEEPING
  // ---------------------------------------------------------------------------

  function automatic void count_pass(string kind);
    pass_count[kind] = pass_count.exists(kind) ? pass_count[kind] + 1 : 1;
  endfunction

  function automatic void print_history();
    $display("  last accepted operations (cycle code sym price qty):");
    foreach (history[i])
      $display("    %0d %s %0d 0x%08h 0x%08h", history_cycle[i], op_name(history[i].code),
               history[i].sym, history[i].price, history[i].qty);
  endfunction

  function automatic void check(string kind, bit ok, string detail);
    if (ok) begin
      count_pass(kind);
      return;
    end
    fail_count[kind] = fail_count.exists(kind) ? fail_count[kind] + 1 : 1;
    if (fail_count[kind] <= 5) begin
      $display("FAIL %s: cycle %0d seed %0d side %0d: %s", kind, cycle_count, seed, SIDE, detail);
      if (fail_count[kind] == 1) print_history();
    end
  endfunction

  // Per-cycle checks count only their failures and one pass per kind at the end.
  function automatic void check_every_cycle(string kind, bit ok, string detail);
    silent_used[kind] = 1'b1;
    if (!ok) check(kind, 1'b0, detail);
  endfunction

  function automatic string op_name(bit [2:0] code);
    case (code)
      OP_OPEN:   return "OPEN";
      OP_SET:    return "SET";
      OP_DELETE: return "DELETE";
      OP_CLEAR:  return "CLEAR";
      OP_COMMIT: return "COMMIT";
      OP_ABORT:  return "ABORT";
      default:   return "BAD";
    endcase
  endfunction

  function automatic string ecc_cause_text(int cause);
    case (cause)
      1:       return "of a row with a single-bit error in RAM";
      2:       return "of a row with a double-bit error in RAM";
      3:       return "after a double-bit report and before the scrub-clear unit";
      4:       return "of the scrub-clear unit";
      default: return "of a clean row";
    endcase
  endfunction

  function automatic string category_kind(int category);
    case (category)
      CAT_FORWARD: return "forward";
      CAT_ABORT:   return "abort";
      CAT_ECC:     return "ecc";
      CAT_DR1:     return "dr1";
      CAT_RESET:   return "reset";
      default:     return "result";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // RANDOM NUMBERS
  // ---------------------------------------------------------------------------

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int unsigned rand_below(int unsigned limit);
    return (limit == 0) ? 0 : rand32() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return rand_below(100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // ROW MODEL
  // ---------------------------------------------------------------------------

  function automatic bit better(bit [31:0] a, bit [31:0] b);
    return (SIDE == 0) ? (a > b) : (a < b);
  endfunction

  function automatic row_t drop_price(row_t r, bit [31:0] price);
    if (!r.floor_set || better(price, r.floor_price)) begin
      r.floor_set   = 1'b1;
      r.floor_price = price;
    end
    expected_counter[REG_DROPPED - REG_SETS]++;
    return r;
  endfunction

  function automatic row_t row_set(row_t r, bit [31:0] price, bit [31:0] qty);
    int position;
    expected_counter[REG_SETS - REG_SETS]++;

    // refuse at or beyond the floor
    if (r.floor_set && !better(price, r.floor_price) && perturb != "floor") begin
      expected_counter[REG_REFUSED - REG_SETS]++;
      return r;
    end

    // replace
    for (int i = 0; i < int'(r.count); i++)
      if (r.price[i] == price) begin
        r.qty[i] = qty;
        return r;
      end

    // insert in order
    position = r.count;
    for (int i = 0; i < int'(r.count); i++)
      if (better(price, r.price[i])) begin
        position = i;
        break;
      end
    if (position == LEVELS)
      return drop_price(r, price);
    if (r.count == LEVELS) begin
      r = drop_price(r, r.price[LEVELS-1]);
      r.count = r.count - 1;
    end
    for (int i = LEVELS - 1; i > position; i--) begin
      r.price[i] = r.price[i-1];
      r.qty[i]   = r.qty[i-1];
    end
    r.price[position] = price;
    r.qty[position]   = qty;
    r.count = r.count + 1;
    for (int i = int'(r.count); i < LEVELS; i++) begin
      r.price[i] = '0;
      r.qty[i]   = '0;
    end
    return r;
  endfunction

  function automatic row_t row_delete(row_t r, bit [31:0] price);
    expected_counter[REG_DELETES - REG_SETS]++;
    for (int i = 0; i < int'(r.count); i++)
      if (r.price[i] == price) begin
        for (int j = i; j < LEVELS - 1; j++) begin
          r.price[j] = r.price[j+1];
          r.qty[j]   = r.qty[j+1];
        end
        r.price[LEVELS-1] = '0;
        r.qty[LEVELS-1]   = '0;
        r.count = r.count - 1;
        return r;
      end
    expected_counter[REG_DELETE_ABSENT - REG_SETS]++;
    return r;
  endfunction

  function automatic bit [63:0] word_data(row_t r, int index);
    if (index == LEVELS)
      return r.floor_set ? {r.floor_price, 32'd1} : 64'd0;
    return (index < int'(r.count)) ? {r.price[index], r.qty[index]} : 64'd0;
  endfunction

  function automatic row_t empty_row();
    row_t r;
    r.count       = 0;
    r.floor_set   = 1'b0;
    r.floor_price = '0;
    foreach (r.price[i]) begin
      r.price[i] = '0;
      r.qty[i]   = '0;
    end
    return r;
  endfunction

  function automatic string row_text(row_t r);
    string text;
    text = $sformatf("count %0d floor %0s", r.count,
                     r.floor_set ? $sformatf("%0d", r.floor_price) : "none");
    for (int i = 0; i < int'(r.count); i++)
      text = {text, $sformatf(" %0d:%0d", r.price[i], r.qty[i])};
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // CODE WORD CHECK
  // ---------------------------------------------------------------------------

  // Hsiao (72,64) as specified: data bits 0 to 55 take the weight-3 columns in
  // increasing order, bits 56 to 63 take 8'h1F rotated left by 0 to 7.
  function automatic bit [7:0] spec_column(int bit_index);
    int seen = 0;
    if (bit_index >= 56) return 8'((16'h1F1F << (bit_index - 56)) >> 8);
    /* verilator unroll_disable */ for (int value = 0; value < 256; value++)
      if ($countones(value) == 3) begin
        if (seen == bit_index) return 8'(value);
        seen++;
      end
    return 8'h00;
  endfunction

  bit [7:0] spec_columns [64];

  initial begin
    /* verilator unroll_disable */ for (int j = 0; j < 64; j++) spec_columns[j] = spec_column(j);
  end

  function automatic bit [71:0] encode(bit [63:0] data);
    bit [7:0] check_bits = '0;
    /* verilator unroll_disable */ for (int j = 0; j < 64; j++)
      if (data[j]) check_bits ^= spec_columns[j];
    return {check_bits, data};
  endfunction

  // Loops from here on carry unroll_disable. Verilator otherwise copies every
  // inlined stimulus call into each iteration, and the C++ grows past 600 MB.

  // The check-bit matrix is learned from the written words by elimination over
  // GF(2), so a word whose data is a sum of earlier words must carry the same sum
  // of their check bits.
  function automatic bit code_consistent(bit [71:0] word);
    bit [71:0] v = word;
    /* verilator unroll_disable */ for (int b = 63; b >= 0; b--)
      if (v[b] && basis_valid[b]) v ^= basis[b];
    if (v[63:0] == '0) return v[71:64] == '0;
    /* verilator unroll_disable */ for (int b = 63; b >= 0; b--)
      if (v[b]) begin
        basis[b] = v;
        basis_valid[b] = 1'b1;
        basis_rank++;
        break;
      end
    return 1'b1;
  endfunction

  function automatic bit [7:0] learned_column(int bit_index);
    bit [71:0] v = '0;
    v[bit_index] = 1'b1;
    /* verilator unroll_disable */ for (int b = 63; b >= 0; b--)
      if (v[b] && basis_valid[b]) v ^= basis[b];
    return v[71:64];
  endfunction

  task automatic check_code_matrix();
    bit [7:0]    column [64];
    int unsigned ones = 8;
    int unsigned row_weight [8];
    int unsigned required = (perturb == "matrix") ? 215 : 216;
    bit          columns_ok = 1'b1;
    string       weights = "";
    check("code_matrix", basis_rank == 64,
          $sformatf("only %0d independent data words were written", basis_rank));
    if (basis_rank != 64) return;
    /* verilator unroll_disable */ foreach (row_weight[r]) row_weight[r] = 1;
    /* verilator unroll_disable */ for (int j = 0; j < 64; j++) begin
      column[j] = learned_column(j);
      ones += $countones(column[j]);
      /* verilator unroll_disable */ for (int r = 0; r < 8; r++) row_weight[r] += column[j][r];
      if ($countones(column[j]) % 2 == 0 || $countones(column[j]) < 3) columns_ok = 1'b0;
      /* verilator unroll_disable */ for (int k = 0; k < j; k++)
        if (column[k] == column[j]) columns_ok = 1'b0;
    end
    /* verilator unroll_disable */ foreach (row_weight[r]) weights = {weights, $sformatf(" %0d", row_weight[r])};
    check("code_matrix", columns_ok, "data columns must be distinct, of odd weight and at least 3");
    check("code_matrix", ones == required,
          $sformatf("check matrix has %0d ones, expected %0d", ones, required));
    $display("code: check matrix learned from %0d words, %0d ones, row weights%s",
             nonzero_words, ones, weights);
  endtask

  // ---------------------------------------------------------------------------
  // MODEL STEPS
  // ---------------------------------------------------------------------------

  function automatic void model_reset();
    /* verilator unroll_disable */ for (int s = 0; s < NUM_SYMBOLS; s++) begin
      if (perturb != "reset") book[s] = empty_row();
      book_before[s]     = book[s];
      ram_error[s]        = 0;
      ram_singles[s]      = 0;
      scrub_clear_due[s]  = 1'b0;
      abort_report_due[s] = 1'b0;
    end
    /* verilator unroll_disable */ foreach (expected_counter[i]) expected_counter[i] = 0;
    result_queue.delete();
    commit_queue.delete();
    commit_pop_cycles.delete();
    scrub_reports.delete();
    row_open        = 1'b0;
    inject_armed    = 1'b0;
    last_commit_sym = -1;
  endfunction

  function automatic void model_apply(op_t op);
    result_t expected;
    commit_t written;

    history.push_back(op);
    history_cycle.push_back(cycle_count);
    if (history.size() > 24) begin
      void'(history.pop_front());
      void'(history_cycle.pop_front());
    end

    if (op.code != OP_OPEN && (!row_open || op.sym != work_sym))
      $fatal(1, "testbench sent %s for symbol %0d with no matching open row", op_name(op.code), op.sym);

    case (op.code)
      OP_OPEN: begin
        row_open        = 1'b1;
        work_sym        = op.sym;
        work            = book[op.sym];
        work_corrected  = 1'b0;
        work_dbe        = 1'b0;
        work_dbe_either = 1'b0;
        work_ecc_cause  = 0;
        if (perturb == "forward" && int'(op.sym) == last_commit_sym)
          work = book_before[op.sym];
        if (ram_error[op.sym] == 1) begin
          work_corrected = (perturb != "ecc_single");
          work_ecc_cause = 1;
          expected_counter[REG_CORRECTED - REG_SETS] += ram_singles[op.sym];
        end else if (ram_error[op.sym] == 2) begin
          work_dbe = 1'b1;
          work_ecc_cause = 2;
          if (perturb != "ecc_double") work = empty_row();
          book[op.sym] = work;   // written back cleared
          open_dbe_cycle[op.sym] = cycle_count;
          expected_counter[REG_DOUBLE_ERRORS - REG_SETS]++;
        end
        ram_error[op.sym]   = 0;
        ram_singles[op.sym] = 0;
        // the report is held from the ABORT that raised it to its scrub-clear unit
        if (scrub_clear_due[op.sym] || abort_report_due[op.sym]) begin
          work_dbe = 1'b1;
          work_ecc_cause = 3;
        end
        if (op.scrub_clear) begin
          work_dbe_either         = !op.unit_strict;
          work_ecc_cause          = 4;
          scrub_clear_due[op.sym] = 1'b0;
        end
      end
      OP_SET:    work = row_set(work, op.price, op.qty);
      OP_DELETE: work = row_delete(work, op.price);
      OP_CLEAR:  work = empty_row();
      OP_ABORT: begin
        row_open = 1'b0;
        if (perturb == "abort") book[op.sym] = work;
        if (work_ecc_cause == 2) abort_report_due[op.sym] = 1'b1;
      end
      OP_COMMIT: begin
        row_open = 1'b0;
        book_before[op.sym] = book[op.sym];
        book[op.sym]        = work;
        last_commit_sym     = op.sym;

        expected.sym        = op.sym;
        expected.count      = work.count;
        expected.truncated  = work.floor_set;
        expected.short_side = work.floor_set && work.count < PUB_LEVELS;
        expected.corrected  = work_corrected;
        expected.dbe        = work_dbe;
        expected.dbe_either = work_dbe_either;
        expected.ecc_cause  = work_ecc_cause;
        expected.category   = op.category;
        expected.message    = message_count;
        /* verilator unroll_disable */ for (int i = 0; i < PUB_LEVELS; i++)
          expected.level[i] = word_data(work, i);
        result_queue.push_back(expected);

        written.sym         = op.sym;
        written.row         = work;
        written.category    = op.category;
        written.message     = message_count;
        written.injected    = 1'b0;
        written.inject_word = '0;
        written.inject_mask = '0;
        written.sweep       = sweep_active;
        if (inject_armed) begin
          written.injected    = 1'b1;
          written.inject_word = inject_word;
          written.inject_mask = inject_mask;
          ram_error[op.sym]   = (inject_word > 5'(LEVELS) || inject_mask == '0) ? 0
                              : ($countones(inject_mask) == 1) ? 1 : 2;
          ram_singles[op.sym] = (ram_error[op.sym] == 1) ? 1 : 0;
          inject_armed        = 1'b0;
        end
        commit_queue.push_back(written);

        if (work.floor_set) floor_results++;
        if (work.floor_set && work.count < PUB_LEVELS) short_results++;
        if (work.count == LEVELS) full_results++;
      end
      default: ;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // SAMPLING, AT THE FALLING EDGE BEFORE THE EDGE THAT TAKES THE TRANSFERS
  // ---------------------------------------------------------------------------

  function automatic void check_result();
    result_t     expected;
    string       kind;
    string       differences = "";
    bit          flags_ok;
    if (result_queue.size() == 0) begin
      check("result", 1'b0, $sformatf("result for symbol %0d with no COMMIT outstanding", res_sym));
      return;
    end
    expected = result_queue.pop_front();
    result_count++;
    if (perturb == "result" && result_count == 100) expected.count = expected.count + 1;
    if (perturb == "flags" && result_count == 100) expected.truncated = !expected.truncated;
    if (perturb == "dr1" && expected.category == CAT_DR1) expected.level[0] ^= 64'h1;
    kind = category_kind(expected.category);

    if (res_sym != expected.sym)
      differences = {differences, $sformatf(" sym %0d/%0d", res_sym, expected.sym)};
    /* verilator unroll_disable */ for (int i = 0; i < PUB_LEVELS; i++)
      if (res_levels[64*i +: 64] != expected.level[i])
        differences = {differences, $sformatf(" level%0d %0d:%0d/%0d:%0d", i,
                       res_levels[64*i+32 +: 32], res_levels[64*i +: 32],
                       expected.level[i][63:32], expected.level[i][31:0])};
    if (res_count != expected.count)
      differences = {differences, $sformatf(" count %0d/%0d", res_count, expected.count)};
    if (res_truncated != expected.truncated)
      differences = {differences, $sformatf(" truncated %0d/%0d", res_truncated, expected.truncated)};
    if (res_short != expected.short_side)
      differences = {differences, $sformatf(" short %0d/%0d", res_short, expected.short_side)};
    check(kind, differences == "",
          $sformatf("message %0d result (got/expected):%s; model row %s", expected.message,
                    differences, row_text(book[expected.sym])));

    flags_ok = (res_corrected == expected.corrected) &&
               (expected.dbe_either || res_dbe == expected.dbe);
    if (expected.corrected || expected.dbe || res_corrected || res_dbe || expected.category == CAT_ECC)
      check("ecc", flags_ok,
            $sformatf("message %0d symbol %0d, OPEN %s: corrected %0d/%0d dbe %0d/%0d (got/expected)",
                      expected.message, expected.sym, ecc_cause_text(expected.ecc_cause), res_corrected,
                      expected.corrected, res_dbe, expected.dbe));
  endfunction

  function automatic void check_commit();
    commit_t   expected;
    string     kind;
    string     differences = "";
    bit [71:0] word;
    bit [63:0] data;
    if (commit_queue.size() == 0) begin
      check("mon_data", 1'b0, $sformatf("book RAM write of symbol %0d with no COMMIT outstanding",
                                        mon_wr_sym));
      return;
    end
    expected = commit_queue.pop_front();
    commit_seen++;
    kind = (expected.category == CAT_TRAFFIC || expected.category == CAT_RATE)
           ? "mon_data" : category_kind(expected.category);
    if (commit_pop_cycles.size() != 0) begin
      int unsigned delay = cycle_count - commit_pop_cycles.pop_front();
      if (expected.injected) begin
        inject_delay_min = (delay < inject_delay_min) ? delay : inject_delay_min;
        inject_delay_max = (delay > inject_delay_max) ? delay : inject_delay_max;
      end
    end

    if (mon_wr_sym != expected.sym)
      differences = {differences, $sformatf(" sym %0d/%0d", mon_wr_sym, expected.sym)};

    // Every word must be the exact code word, except the swept word, which
    // may carry the mask once.
    if (expected.sweep) begin
      bit flipped = 1'b0;
      /* verilator unroll_disable */ for (int i = 0; i < ROW_WORDS; i++) begin
        word = mon_wr_words[72*i +: 72];
        data = word_data(expected.row, i);
        if (i == int'(sweep_word) && word == (encode(data) ^ sweep_mask) && sweep_mask != '0)
          flipped = 1'b1;
        else if (word != encode(data))
          differences = {differences, $sformatf(" word%0d %h/%h", i, word, encode(data))};
      end
      if (flipped) sweep_takers.push_back(expected.sym);
      check("inject_arm", differences == "",
            $sformatf("message %0d commit write (got/expected):%s", expected.message, differences));
      return;
    end

    /* verilator unroll_disable */ for (int i = 0; i < ROW_WORDS; i++) begin
      word = mon_wr_words[72*i +: 72];
      data = word_data(expected.row, i);
      if (perturb == "mon" && commit_seen == 100 && i == 0) data[0] = !data[0];
      // An injected write must differ from the code word by the mask alone.
      if (expected.injected) begin
        bit [71:0] flip = (i == int'(expected.inject_word)) ? expected.inject_mask : '0;
        if (perturb == "inject_exact" && i == 0) flip[0] = !flip[0];
        check("inject_word", word == (encode(data) ^ flip),
              $sformatf("message %0d symbol %0d word %0d written %h, expected %h (INJECT_WORD %0d mask %h)",
                        expected.message, expected.sym, i, word, encode(data) ^ flip,
                        expected.inject_word, expected.inject_mask));
        if (i == int'(expected.inject_word)) continue;
      end
      if (word[63:0] != data)
        differences = {differences, $sformatf(" word%0d %h/%h", i, word[63:0], data)};
      if (word != '0) nonzero_words++;
      if (perturb == "code" && nonzero_words == 3000 && word != '0) word[64] = !word[64];
      check("mon_code", code_consistent(word),
            $sformatf("message %0d symbol %0d word %0d %h: check bits disagree with the code seen so far",
                      expected.message, expected.sym, i, word));
    end
    check(kind, differences == "",
          $sformatf("message %0d commit write (got/expected):%s", expected.message, differences));
  endfunction

  function automatic void check_scrub_report();
    int unsigned s = scrub_dbe_sym;
    reports_of[s]++;
    if (abort_report_due[s]) begin
      // double-bit error of an aborted OPEN, counted and cleared at that OPEN
      abort_report_due[s] = 1'b0;
      scrub_clear_due[s]  = 1'b1;
      scrub_reports.push_back(s);
      count_pass("double");
    end else if (ram_error[s] == 2) begin
      book[s]            = empty_row();
      ram_error[s]       = 0;
      scrub_clear_due[s] = 1'b1;
      expected_counter[REG_DOUBLE_ERRORS - REG_SETS]++;
      scrub_reports.push_back(s);
      count_pass("ecc");
    end else if (cycle_count - open_dbe_cycle[s] < 32) begin
      // the OPEN and the scrub met on this row, and the OPEN already took the error
      scrub_reports.push_back(s);
      count_pass("ecc");
    end else
      check("ecc", 1'b0, $sformatf("scrub double-bit report for symbol %0d, which holds no error", s));
  endfunction

  function automatic void note_pop();
    if (pop_logging) pop_log.push_back('{cycle_count, probe_head_code, probe_head_sym});
    if (probe_head_code == OP_COMMIT) commit_pop_cycles.push_back(cycle_count);
    if (probe_head_code == OP_OPEN && int'(probe_head_sym) == watch_sym) watch_load = cycle_count;
    if (timing_state == 2) begin
      timing_latency = cycle_count - timing_start;
      timing_state   = 3;
    end
    if (timing_state == 1 && probe_head_code == OP_OPEN && probe_head_sym == 9'(timing_sym)) begin
      timing_start      = cycle_count;
      timing_state      = 2;
      timing_window     = 1'b1;
      timing_writebacks = 0;
    end
  endfunction

  function automatic void sample();
    cycle_count++;

    if (rst_core) begin
      reset_cycles++;
      if (reset_cycles >= 2) begin
        check_every_cycle("reset", (perturb == "reset_ready") ? !op_valid : !op_ready,
                          "op_ready is high while rst_core is asserted");
        check_every_cycle("reset", !res_valid && !mon_wr_en && !scrub_dbe_valid,
                          "result, write monitor or scrub report active during reset");
      end
      return;
    end
    reset_cycles = 0;

    // operation accepted
    if (op_valid && op_ready) begin
      if (!op_presented) $fatal(1, "testbench drove op_valid with no operation queued");
      if (logging) accept_log.push_back('{cycle_count, op_queue[0].code, op_queue[0].sym});
      if (op_queue[0].code == OP_OPEN && int'(op_queue[0].sym) == watch_sym) watch_accept = cycle_count;
      model_apply(op_queue.pop_front());
      op_presented = 1'b0;
    end

    if (rg_valid && rg_write && rg_addr == REG_BASE + 16'(REG_INJECT_WORD) && rg_wdata[31]) begin
      sweep_arm_cycle = cycle_count;
      sweep_arm_seen  = 1'b1;
    end
    if (probe_pop) note_pop();
    if (timing_window && probe_ram_write && !mon_wr_en && probe_ram_addr == timing_sym) timing_writebacks++;
    if (timing_window && mon_wr_en && mon_wr_sym == timing_close_sym) timing_window = 1'b0;
    if (probe_scrub_abandon && probe_fixing) abandons_fixing++;

    if (res_valid && res_ready) check_result();
    if (mon_wr_en) check_commit();
    if (scrub_dbe_valid && scrub_dbe_ready) check_scrub_report();

    // register bus
    check_every_cycle("register", rg_ack || rg_rdata == '0, "rg_rdata is not zero without rg_ack");
    if (rg_ack) begin
      check_every_cycle("register", rg_outstanding, "rg_ack with no request outstanding");
      rg_outstanding = 1'b0;
      rg_done        = 1'b1;
      rg_result      = rg_rdata;
    end else if (rg_outstanding) begin
      rg_wait++;
      if (rg_wait > 64) begin
        rg_outstanding = 1'b0;
        rg_done        = 1'b1;
        rg_timed_out   = 1'b1;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // DRIVING, JUST AFTER THE RISING EDGE
  // ---------------------------------------------------------------------------

  function automatic void present_op();
    op_valid = 1'b0;
    if (op_presented) begin
      op_valid = 1'b1;
      return;
    end
    if (op_queue.size() != 0) begin
      op_t head = op_queue[0];
      if (head.gap != 0) begin
        head.gap    = head.gap - 1;
        op_queue[0] = head;
      end else begin
        op_valid     = 1'b1;
        op_code      = head.code;
        op_sym       = head.sym;
        op_price     = head.price;
        op_qty       = head.qty;
        op_presented = 1'b1;
        return;
      end
    end
    op_code  = 3'(rand32());
    op_sym   = 9'(rand32());
    op_price = rand32();
    op_qty   = rand32();
  endfunction

  function automatic void drive();
    present_op();

    if (res_hold) res_ready = 1'b0;
    else if (res_stall_left != 0) begin
      res_stall_left--;
      res_ready = 1'b0;
    end else if (res_percent < 100 && chance(1) && rand_below(4) == 0) begin
      res_stall_left = 20 + rand_below(200);
      res_ready = 1'b0;
    end else res_ready = chance(res_percent);

    rg_valid = 1'b0;
    if (rg_pending && !rg_outstanding) begin
      rg_valid       = 1'b1;
      rg_write       = rg_req_write;
      rg_addr        = rg_req_addr;
      rg_wdata       = rg_req_wdata;
      rg_pending     = 1'b0;
      rg_outstanding = 1'b1;
      rg_wait        = 0;
    end else begin
      rg_write = rand32() % 2 == 1;
      rg_addr  = 16'(rand32());
      rg_wdata = rand32();
    end
  endfunction

  // One process samples and drives, and the stimulus thread steps with it.
  event cycle_done;

  always begin
    @(negedge clk_core);
    sample();
    @(posedge clk_core);
    #1;
    drive();
    ->cycle_done;
  end

  task automatic cycle();
    @(cycle_done);
  endtask

  task automatic run_cycles(int unsigned count);
    /* verilator unroll_disable */ repeat (count) cycle();
  endtask

  // ---------------------------------------------------------------------------
  // STIMULUS HELPERS
  // ---------------------------------------------------------------------------

  function automatic op_t make_op(bit [2:0] code, int unsigned sym, bit [31:0] price, bit [31:0] qty,
                                  int unsigned gap, int category);
    op_t op;
    op.scrub_clear = 1'b0;
    op.unit_strict = 1'b0;
    op.code     = code;
    op.sym      = 9'(sym);
    op.price    = price;
    op.qty      = qty;
    op.gap      = gap;
    op.category = category;
    return op;
  endfunction

  function automatic void push_op(bit [2:0] code, int unsigned sym, bit [31:0] price = 0,
                                  bit [31:0] qty = 0, int unsigned gap = 0, int category = CAT_TRAFFIC);
    op_queue.push_back(make_op(code, sym, price, qty, gap, category));
  endfunction

  function automatic bit [31:0] random_price(mix_t mix);
    if (mix.price_span != 0) return mix.price_low + rand_below(mix.price_span);
    case (rand_below(16))
      0:       return 32'h0000_0000;
      1:       return 32'hFFFF_FFFF;
      2:       return 32'h0000_0001;
      3:       return 32'hFFFF_FFFE;
      default: return rand32();
    endcase
  endfunction

  function automatic bit [31:0] random_qty(mix_t mix);
    bit [31:0] qty;
    if (mix.price_span != 0) return 1 + rand_below(1000);
    qty = (rand_below(8) == 0) ? 32'hFFFF_FFFF : rand32();
    return (qty == 0) ? 32'd1 : qty;
  endfunction

  function automatic int unsigned random_gap(mix_t mix);
    if (!chance(mix.percent_gap)) return 0;
    return (rand_below(4) == 0) ? 4 + rand_below(9) : 1 + rand_below(3);
  endfunction

  function automatic void push_message(int unsigned sym, mix_t mix, int category = CAT_TRAFFIC);
    int unsigned ops = rand_below(mix.max_ops + 1);
    int unsigned gap = chance(mix.percent_idle) ? 64 + rand_below(240) : random_gap(mix);
    message_count++;
    push_op(OP_OPEN, sym, rand32(), rand32(), gap, category);
    /* verilator unroll_disable */ repeat (ops) begin
      int unsigned pick = rand_below(100);
      if (pick < mix.percent_set)
        push_op(OP_SET, sym, random_price(mix), random_qty(mix), random_gap(mix), category);
      else if (pick < mix.percent_set + mix.percent_delete)
        push_op(OP_DELETE, sym, random_price(mix), rand32(), random_gap(mix), category);
      else
        push_op(OP_CLEAR, sym, rand32(), rand32(), random_gap(mix), category);
    end
    push_op(chance(mix.percent_abort) ? OP_ABORT : OP_COMMIT, sym, rand32(), rand32(),
            random_gap(mix), category);
  endfunction

  function automatic mix_t narrow_mix();
    mix_t mix;
    mix.price_low      = 1000;
    mix.price_span     = 48;
    mix.max_ops        = 30;
    mix.percent_set    = 62;
    mix.percent_delete = 35;
    mix.percent_abort  = 15;
    mix.percent_gap    = 25;
    mix.percent_idle   = 3;
    return mix;
  endfunction

  task automatic finish_run();
    int unsigned passed = 0;
    int unsigned failed = 0;
    /* verilator unroll_disable */ foreach (silent_used[kind])
      if (!fail_count.exists(kind)) count_pass(kind);
    /* verilator unroll_disable */ foreach (pass_count[kind]) begin
      passed += pass_count[kind];
      if (!fail_count.exists(kind)) $display("check %s: %0d passed, 0 failed", kind, pass_count[kind]);
    end
    /* verilator unroll_disable */ foreach (fail_count[kind]) begin
      failed += fail_count[kind];
      $display("check %s: %0d passed, %0d failed", kind,
               pass_count.exists(kind) ? pass_count[kind] : 0, fail_count[kind]);
    end
    $display("side %0d seed %0d: %0d messages, %0d results, %0d cycles", SIDE, seed, message_count,
             result_count, cycle_count);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  task automatic wait_drained(string where, int unsigned limit = 200000);
    int unsigned waited = 0;
    while (op_queue.size() != 0 || op_presented || result_queue.size() != 0 || commit_queue.size() != 0) begin
      cycle();
      waited++;
      if (waited > limit) begin
        check("progress", 1'b0, $sformatf("%s: no progress in %0d cycles, %0d ops, %0d results, %0d writes outstanding",
                                          where, limit, op_queue.size(), result_queue.size(), commit_queue.size()));
        finish_run();
      end
    end
    count_pass("progress");
    run_cycles(SETTLE_CYCLES);
  endtask

  task automatic wait_ops_taken();
    int unsigned waited = 0;
    while (op_queue.size() != 0 || op_presented) begin
      cycle();
      waited++;
      if (waited > 100000) begin
        check("progress", 1'b0, "operations not taken");
        finish_run();
      end
    end
  endtask

  task automatic reg_access(bit write, bit [15:0] address, bit [31:0] data,
                            output bit [31:0] read_data, output bit acked);
    rg_pending   = 1'b1;
    rg_req_write = write;
    rg_req_addr  = address;
    rg_req_wdata = data;
    rg_done      = 1'b0;
    rg_timed_out = 1'b0;
    while (!rg_done) cycle();
    read_data = rg_result;
    acked     = !rg_timed_out;
  endtask

  task automatic reg_read(bit [7:0] offset, output bit [31:0] value);
    bit acked;
    reg_access(1'b0, REG_BASE + 16'(offset), '0, value, acked);
    check("register", acked, $sformatf("no rg_ack within 64 cycles for read of 0x%04h", REG_BASE + 16'(offset)));
  endtask

  task automatic reg_write(bit [7:0] offset, bit [31:0] value);
    bit [31:0] ignored;
    bit        acked;
    reg_access(1'b1, REG_BASE + 16'(offset), value, ignored, acked);
    check("register", acked, $sformatf("no rg_ack within 64 cycles for write of 0x%04h", REG_BASE + 16'(offset)));
  endtask

  task automatic compare_counters(string where);
    string names [NUM_COUNTERS] = '{"SETS", "DELETES", "DELETE_ABSENT", "DROPPED", "REFUSED",
                                    "CORRECTED", "DOUBLE_ERRORS"};
    bit [31:0] value;
    /* verilator unroll_disable */ for (int i = 0; i < NUM_COUNTERS; i++) begin
      int unsigned expected = expected_counter[i];
      if (perturb == "delete_absent" && i == REG_DELETE_ABSENT - REG_SETS) expected++;
      reg_read(REG_SETS + 8'(i), value);
      check("counters", value == expected,
            $sformatf("%s: %s reads %0d, expected %0d", where, names[i], value, expected));
    end
  endtask

  function automatic int unsigned other_symbol(int unsigned sym);
    int unsigned other;
    do other = rand_below(NUM_SYMBOLS); while (other == sym);
    return other;
  endfunction

  // ---------------------------------------------------------------------------
  // RESET
  // ---------------------------------------------------------------------------

  // Asserts rst_core for a few cycles with an OPEN held on the op port, then reads
  // SETS in the first cycle after the release.
  task automatic core_reset(int unsigned length, bit power_on, output int unsigned sweep_cycles);
    bit [31:0] value;
    int unsigned held_sym = rand_below(NUM_SYMBOLS);
    rst_core = 1'b1;
    por_core = power_on;
    model_reset();
    op_queue.delete();
    op_presented = 1'b0;
    rg_pending   = 1'b0;
    rg_outstanding = 1'b0;
    op_valid = 1'b0;
    message_count++;
    push_op(OP_OPEN, held_sym, 0, 0, 0, CAT_RESET);
    push_op(OP_SET, held_sym, 77, 5, 0, CAT_RESET);
    push_op(OP_COMMIT, held_sym, 0, 0, 0, CAT_RESET);
    run_cycles(length);

    rst_core = 1'b0;
    por_core = 1'b0;
    rg_pending   = 1'b1;
    rg_req_write = 1'b0;
    rg_req_addr  = REG_BASE + 16'(REG_SETS);
    rg_done      = 1'b0;
    rg_timed_out = 1'b0;
    drive();
    check("reset", rg_valid, "testbench did not present the first-cycle register read");
    sweep_cycles = 0;
    while (!rg_done || op_queue.size() == 3) begin
      cycle();
      if (op_queue.size() == 3) sweep_cycles++;
      if (sweep_cycles > 20000) begin
        check("reset", 1'b0, "op_ready never rose after the reset");
        finish_run();
      end
    end
    check("reset", !rg_timed_out && rg_result == 0,
          $sformatf("SETS read in the first cycle after reset: acked %0d value %0d", !rg_timed_out, rg_result));
    wait_drained("reset");
  endtask

  // ---------------------------------------------------------------------------
  // PHASES
  // ---------------------------------------------------------------------------

  task automatic phase_registers();
    bit [31:0] value;
    bit        acked;
    reg_access(1'b0, OTHER_BASE + 16'(REG_SETS), '0, value, acked);
    check("register", acked == (perturb == "register_window"),
          $sformatf("read of 0x%04h in the other side's window: answered %0d", OTHER_BASE + 16'(REG_SETS), acked));
    reg_write(REG_INJECT_HI, 32'h0000_00A5);
    reg_write(REG_INJECT_MID, 32'h1234_5678);
    reg_write(REG_INJECT_LO, 32'h9ABC_DEF0);
    reg_write(REG_INJECT_WORD, 32'd17);
    reg_read(REG_INJECT_HI, value);
    check("register", value[7:0] == 8'hA5, $sformatf("INJECT_MASK_HI reads 0x%08h", value));
    reg_read(REG_INJECT_MID, value);
    check("register", value == 32'h1234_5678, $sformatf("INJECT_MASK_MID reads 0x%08h", value));
    reg_read(REG_INJECT_LO, value);
    check("register", value == 32'h9ABC_DEF0, $sformatf("INJECT_MASK_LO reads 0x%08h", value));
    reg_read(REG_INJECT_WORD, value);
    check("register", value[31] == 1'b0 && value[4:0] == 5'd17,
          $sformatf("INJECT_WORD reads 0x%08h after a write of 17 unarmed", value));
    compare_counters("after power-on");
  endtask

  task automatic phase_traffic(string name, int unsigned messages, int unsigned symbols, mix_t mix,
                               int unsigned ready_percent);
    int unsigned pool [];
    pool = new[symbols];
    /* verilator unroll_disable */ foreach (pool[i]) pool[i] = (symbols == NUM_SYMBOLS) ? i : rand_below(NUM_SYMBOLS);
    if (symbols != NUM_SYMBOLS) begin
      pool[0] = 0;
      if (symbols > 1) pool[1] = NUM_SYMBOLS - 1;
    end
    res_percent = ready_percent;
    /* verilator unroll_disable */ for (int m = 0; m < int'(messages); m++) begin
      push_message(pool[rand_below(symbols)], mix);
      while (op_queue.size() > 64) cycle();
    end
    wait_drained(name);
    res_percent = 100;
    compare_counters(name);
  endtask

  // set-heavy and delete-heavy messages in turn, so floors form and sides run short
  task automatic phase_floor_churn();
    mix_t mix = narrow_mix();
    int unsigned x = rand_below(NUM_SYMBOLS);
    int unsigned y = other_symbol(x);
    res_percent = 80;
    /* verilator unroll_disable */ for (int m = 0; m < 1200; m++) begin
      int unsigned sym = chance(50) ? x : y;
      bit heavy_sets = chance(60);
      mix.percent_set    = heavy_sets ? 90 : 14;
      mix.percent_delete = heavy_sets ? 9 : 85;
      if (heavy_sets || m % 3 != 0) push_message(sym, mix);
      else begin
        // deletes of prices the row holds now
        wait_drained("floor churn deletes");
        message_count++;
        push_op(OP_OPEN, sym);
        /* verilator unroll_disable */ for (int i = 0; i < int'(book[sym].count); i++)
          if (chance(85)) push_op(OP_DELETE, sym, book[sym].price[i]);
        if (chance(50)) push_op(OP_SET, sym, random_price(mix), random_qty(mix));
        push_op(chance(80) ? OP_COMMIT : OP_ABORT, sym);
      end
      while (op_queue.size() > 64) cycle();
    end
    wait_drained("floor churn");
    res_percent = 100;
    compare_counters("floor churn");
  endtask

  // back-to-back messages on one symbol, on two alternating symbols, and ABORT between COMMITs
  task automatic phase_forwarding();
    mix_t mix = narrow_mix();
    mix.percent_gap  = 0;
    mix.percent_idle = 0;
    mix.max_ops      = 6;
    mix.percent_abort = 0;
    /* verilator unroll_disable */ for (int round = 0; round < 300; round++) begin
      int unsigned x = rand_below(NUM_SYMBOLS);
      int unsigned y = other_symbol(x);
      res_percent = chance(50) ? 100 : 40;
      case (round % 4)
        0: repeat (4) push_message(x, mix, CAT_FORWARD);
        1: repeat (3) begin
             push_message(x, mix, CAT_FORWARD);
             push_message(y, mix, CAT_FORWARD);
           end
        2: begin
             push_message(x, mix, CAT_FORWARD);
             mix.percent_abort = 100;
             push_message(x, mix, CAT_ABORT);
             mix.percent_abort = 0;
             push_message(x, mix, CAT_ABORT);
           end
        default: begin
             push_message(x, mix, CAT_FORWARD);
             push_message(y, mix, CAT_FORWARD);
             mix.percent_abort = 100;
             push_message(x, mix, CAT_ABORT);
             mix.percent_abort = 0;
             push_message(y, mix, CAT_ABORT);
             push_message(x, mix, CAT_ABORT);
           end
      endcase
      while (op_queue.size() > 64) cycle();
    end
    wait_drained("forwarding");
    res_percent = 100;
    compare_counters("forwarding");
  endtask

  // aborted messages with long pauses, each followed later by a plain re-OPEN
  task automatic phase_abort();
    mix_t mix = narrow_mix();
    mix.percent_abort = 100;
    mix.max_ops = 30;
    /* verilator unroll_disable */ for (int round = 0; round < 150; round++) begin
      int unsigned x = rand_below(NUM_SYMBOLS);
      mix.percent_abort = 0;
      push_message(x, mix, CAT_ABORT);
      mix.percent_abort = 100;
      push_message(x, mix, CAT_ABORT);
      if (chance(50)) push_message(other_symbol(x), mix, CAT_ABORT);
      message_count++;
      push_op(OP_OPEN, x, 0, 0, chance(30) ? 70 : 0, CAT_ABORT);
      push_op(OP_COMMIT, x, 0, 0, 0, CAT_ABORT);
      while (op_queue.size() > 64) cycle();
    end
    wait_drained("abort");
    compare_counters("abort");
  endtask

  // fills one row past 24 levels, then works the floor and CLEAR
  task automatic phase_book_rules();
    int unsigned x = rand_below(NUM_SYMBOLS);
    bit [31:0] best;
    bit [31:0] worst;
    message_count++;
    push_op(OP_OPEN, x);
    push_op(OP_CLEAR, x);
    /* verilator unroll_disable */ for (int i = 0; i < 30; i++) push_op(OP_SET, x, 5000 + 10 * i, 1 + i);
    push_op(OP_COMMIT, x);
    wait_drained("book rules fill");

    // floor probes around the model's floor
    best  = book[x].price[0];
    worst = book[x].floor_price;
    message_count++;
    push_op(OP_OPEN, x);
    push_op(OP_SET, x, worst, 9);
    push_op(OP_SET, x, (SIDE == 0) ? worst - 1 : worst + 1, 9);
    push_op(OP_SET, x, (SIDE == 0) ? worst + 1 : worst - 1, 9);
    push_op(OP_SET, x, best, 42);
    push_op(OP_DELETE, x, 1);
    push_op(OP_DELETE, x, best);
    push_op(OP_COMMIT, x);
    wait_drained("book rules floor");

    // delete down to a short side, then CLEAR and set the old floor price again
    message_count++;
    push_op(OP_OPEN, x);
    /* verilator unroll_disable */ for (int i = 0; i < LEVELS; i++) push_op(OP_DELETE, x, book[x].price[i]);
    push_op(OP_SET, x, 4000, 3);
    push_op(OP_COMMIT, x);
    message_count++;
    push_op(OP_OPEN, x);
    push_op(OP_CLEAR, x);
    push_op(OP_SET, x, worst, 4);
    push_op(OP_COMMIT, x);
    wait_drained("book rules clear");
    compare_counters("book rules");
  endtask

  // END must carry the message's own row whatever scrubs ran before the result left
  task automatic phase_dr1();
    bit [31:0] scrubs_start;
    bit [31:0] scrubs_end;
    mix_t mix = narrow_mix();
    mix.percent_abort = 0;
    mix.percent_gap = 0;
    mix.percent_idle = 0;

    // row held open: no scrub may run
    /* verilator unroll_disable */ for (int round = 0; round < 3; round++) begin
      int unsigned x = rand_below(NUM_SYMBOLS);
      message_count++;
      push_op(OP_OPEN, x, 0, 0, 0, CAT_DR1);
      /* verilator unroll_disable */ repeat (5) push_op(OP_SET, x, random_price(mix), random_qty(mix), 0, CAT_DR1);
      wait_ops_taken();
      run_cycles(16);
      reg_read(REG_SCRUBS, scrubs_start);
      run_cycles(400);
      reg_read(REG_SCRUBS, scrubs_end);
      check("scrub", scrubs_end == scrubs_start + ((perturb == "scrub") ? 1 : 0),
            $sformatf("SCRUBS moved from %0d to %0d while a row was open", scrubs_start, scrubs_end));
      push_op(OP_COMMIT, x, 0, 0, 0, CAT_DR1);
      wait_drained("dr1 open row");
    end

    // results held back while the side idles and scrubs
    /* verilator unroll_disable */ for (int round = 0; round < 4; round++) begin
      res_hold = 1'b1;
      push_message(rand_below(NUM_SYMBOLS), mix, CAT_DR1);
      wait_ops_taken();
      reg_read(REG_SCRUBS, scrubs_start);
      run_cycles(1000);
      reg_read(REG_SCRUBS, scrubs_end);
      check("scrub", scrubs_end - scrubs_start >= 1000 / SCRUB_PERIOD - 2,
            $sformatf("only %0d scrubs in 1000 idle cycles with results held", scrubs_end - scrubs_start));
      res_hold = 1'b0;
      wait_drained("dr1 held results");
    end

    // single-level messages with pauses around the scrub period
    /* verilator unroll_disable */ for (int round = 0; round < 200; round++) begin
      int unsigned x = rand_below(8);
      message_count++;
      push_op(OP_OPEN, x, 0, 0, 40 + rand_below(60), CAT_DR1);
      push_op(OP_SET, x, random_price(mix), random_qty(mix), 0, CAT_DR1);
      push_op(OP_COMMIT, x, 0, 0, rand_below(3), CAT_DR1);
      while (op_queue.size() > 16) cycle();
    end
    wait_drained("dr1 pauses");
    compare_counters("dr1");
  endtask

  task automatic phase_scrub_rate();
    bit [31:0]   scrubs_start;
    bit [31:0]   scrubs_end;
    int unsigned start;
    int unsigned span;
    int unsigned expected;
    start = cycle_count;
    reg_read(REG_SCRUBS, scrubs_start);
    run_cycles(6400);
    span = cycle_count - start;
    reg_read(REG_SCRUBS, scrubs_end);
    expected = span / SCRUB_PERIOD;
    check("scrub", scrubs_end - scrubs_start + 2 >= expected && scrubs_end - scrubs_start <= expected + 2,
          $sformatf("%0d scrubs in %0d idle cycles, expected %0d", scrubs_end - scrubs_start, span, expected));
    $display("scrub: %0d scrubs in %0d idle cycles", scrubs_end - scrubs_start, span);
  endtask

  // fills a row, arms an error while it is open and writes it at COMMIT
  task automatic write_with_error(int unsigned x, int unsigned bits, int unsigned word);
    bit [71:0] mask = '0;
    int unsigned levels = (word == LEVELS || chance(50)) ? 26 : 3 + rand_below(20);
    while ($countones(mask) < bits) mask[rand_below(72)] = 1'b1;
    inject_commit(x, word, mask, levels);
  endtask

  // fills a row with the given number of levels, 26 leaving a floor, and arms
  // the injection while it is open
  task automatic inject_commit(int unsigned x, int unsigned word, bit [71:0] mask, int unsigned levels);
    bit [31:0] value;
    mix_t mix = narrow_mix();
    message_count++;
    push_op(OP_OPEN, x, 0, 0, 0, CAT_ECC);
    push_op(OP_CLEAR, x, 0, 0, 0, CAT_ECC);
    /* verilator unroll_disable */ for (int i = 0; i < int'(levels); i++)
      push_op(OP_SET, x, 2000 + 3 * i + rand_below(3), random_qty(mix), 0, CAT_ECC);
    wait_ops_taken();
    run_cycles(12);

    reg_write(REG_INJECT_HI, {24'd0, mask[71:64]});
    reg_write(REG_INJECT_MID, mask[63:32]);
    reg_write(REG_INJECT_LO, mask[31:0]);
    reg_write(REG_INJECT_WORD, 32'h8000_0000 | word);
    inject_armed = 1'b1;
    inject_word  = 5'(word);
    inject_mask  = mask;
    reg_read(REG_INJECT_WORD, value);
    check("register", value[31] && value[4:0] == 5'(word),
          $sformatf("INJECT_WORD reads 0x%08h after arming word %0d", value, word));

    push_op(OP_COMMIT, x, 0, 0, 0, CAT_ECC);
    message_count++;
    begin
      int unsigned y = other_symbol(x);
      push_op(OP_OPEN, y, 0, 0, 0, CAT_ECC);
      push_op(OP_COMMIT, y, 0, 0, 0, CAT_ECC);
    end
  endtask

  task automatic check_inject_cleared();
    bit [31:0] value;
    reg_read(REG_INJECT_WORD, value);
    check("register", value[31] == (perturb == "inject"),
          $sformatf("INJECT_WORD reads 0x%08h after the armed write", value));
  endtask

  task automatic phase_ecc_immediate();
    mix_t mix = narrow_mix();
    mix.percent_abort = 0;
    mix.percent_gap = 0;
    mix.percent_idle = 0;
    mix.max_ops = 4;
    /* verilator unroll_disable */ for (int round = 0; round < 24; round++) begin
      int unsigned x = rand_below(NUM_SYMBOLS);
      int unsigned bits = (round % 3 == 2) ? 2 : 1;
      int unsigned word = (round % 6 < 2) ? LEVELS : rand_below(ROW_WORDS);
      write_with_error(x, bits, word);
      push_message(x, mix, CAT_ECC);
      wait_drained("ecc immediate");
      check_inject_cleared();
      message_count++;
      push_op(OP_OPEN, x, 0, 0, 0, CAT_ECC);
      push_op(OP_COMMIT, x, 0, 0, 0, CAT_ECC);
      wait_drained("ecc reread");
      compare_counters($sformatf("ecc immediate %0d-bit word %0d", bits, word));
    end
  endtask

  task automatic phase_ecc_scrub();
    mix_t mix = narrow_mix();
    mix.percent_abort = 0;
    mix.percent_gap = 0;
    mix.percent_idle = 0;
    mix.max_ops = 4;
    /* verilator unroll_disable */ for (int round = 0; round < 4; round++) begin
      int unsigned x = rand_below(NUM_SYMBOLS);
      int unsigned bits = (round < 2) ? 1 : 2;
      int unsigned word = (round % 2 == 0) ? LEVELS : rand_below(LEVELS);
      int unsigned waited = 0;
      bit [31:0]   value;
      bit          found = 1'b0;
      write_with_error(x, bits, word);
      wait_drained("ecc scrub write");
      check_inject_cleared();

      while (!found && waited < 2 * NUM_SYMBOLS * SCRUB_PERIOD) begin
        run_cycles(256);
        waited += 256;
        if (bits == 1) begin
          reg_read(REG_CORRECTED, value);
          if (value == expected_counter[REG_CORRECTED - REG_SETS] + 1) begin
            found = 1'b1;
            ram_error[x] = 0;
            expected_counter[REG_CORRECTED - REG_SETS]++;
          end
        end else found = scrub_reports.size() != 0;
      end
      check("ecc", found, $sformatf("no scrub found the %0d-bit error in symbol %0d word %0d after %0d cycles",
                                    bits, x, word, waited));
      if (bits == 2 && found)
        check("ecc", scrub_reports[0] == x,
              $sformatf("scrub reported symbol %0d, error was in %0d", scrub_reports[0], x));
      scrub_reports.delete();

      // a message first and then the scrub-clear unit, or the unit at once
      if (round == 3) push_message(x, mix, CAT_ECC);
      if (bits == 2) begin
        op_t open = make_op(OP_OPEN, x, 0, 0, 0, CAT_ECC);
        open.scrub_clear = 1'b1;
        message_count++;
        op_queue.push_back(open);
        push_op(OP_COMMIT, x, 0, 0, 0, CAT_ECC);
      end
      push_message(x, mix, CAT_ECC);
      wait_drained("ecc scrub");
      compare_counters($sformatf("ecc scrub %0d-bit word %0d", bits, word));
    end
  endtask

  // ---------------------------------------------------------------------------
  // CORRECTION, INJECTION AND SCRUB BY WORD
  // ---------------------------------------------------------------------------

  // A symbol that the scrub walk will not reach for at least 64 scrubs. The
  // walk goes up from symbol 0 after a reset, one symbol per SCRUBS step.
  task automatic pick_unscrubbed(output int unsigned x);
    bit [31:0] scrubs;
    reg_read(REG_SCRUBS, scrubs);
    x = (scrubs + 64 + rand_below(NUM_SYMBOLS - 96)) % NUM_SYMBOLS;
  endtask

  function automatic bit [71:0] single_bit(bit in_check);
    return 72'd1 << (in_check ? 64 + rand_below(8) : rand_below(64));
  endfunction

  task automatic fill_row(int unsigned x, int unsigned levels);
    mix_t mix = narrow_mix();
    message_count++;
    push_op(OP_OPEN, x, 0, 0, 0, CAT_ECC);
    push_op(OP_CLEAR, x, 0, 0, 0, CAT_ECC);
    /* verilator unroll_disable */ for (int i = 0; i < int'(levels); i++)
      push_op(OP_SET, x, 2000 + 3 * i + rand_below(3), random_qty(mix), 0, CAT_ECC);
    push_op(OP_COMMIT, x, 0, 0, 0, CAT_ECC);
  endtask

  task automatic ram_flip(int unsigned sym, int unsigned word, bit [71:0] mask);
    flip_sym       = sym;
    flip_mask      = mask;
    flip_due[word] = 1'b1;
    cycle();
  endtask

  // Flips RAM bits of x while a row of another symbol is open, so that no read
  // or scrub of x is under way. The open row stays open when keep_open is set.
  task automatic plant_errors(int unsigned x, int unsigned words [$], bit [71:0] masks [$],
                              bit keep_open = 1'b0, int unsigned holder = NUM_SYMBOLS);
    int unsigned y = (holder < NUM_SYMBOLS) ? holder : other_symbol(x);
    if (holder == NUM_SYMBOLS) begin
      message_count++;
      push_op(OP_OPEN, y, 0, 0, 0, CAT_ECC);
      wait_ops_taken();
      run_cycles(16);
    end
    /* verilator unroll_disable */ foreach (words[i]) ram_flip(x, words[i], masks[i]);
    if (!keep_open) push_op(OP_COMMIT, y, 0, 0, 0, CAT_ECC);
  endtask

  // OPEN, SET and COMMIT or ABORT of x with a message on another symbol behind
  // it. Gives the cycles from the OPEN leaving the queue head to the next op
  // leaving it, and the RAM writes of x other than its commit write.
  task automatic timed_open(int unsigned x, bit abort, output int unsigned latency,
                            output int unsigned writebacks);
    mix_t mix = narrow_mix();
    int unsigned y = other_symbol(x);
    timing_sym       = x;
    timing_close_sym = y;
    timing_state     = 1;
    message_count++;
    push_op(OP_OPEN, x, 0, 0, 0, CAT_ECC);
    push_op(OP_SET, x, 2000 + rand_below(80), random_qty(mix), 0, CAT_ECC);
    push_op(abort ? OP_ABORT : OP_COMMIT, x, 0, 0, 0, CAT_ECC);
    message_count++;
    push_op(OP_OPEN, y, 0, 0, 0, CAT_ECC);
    push_op(OP_COMMIT, y, 0, 0, 0, CAT_ECC);
    wait_drained("timed open");
    check("fix", timing_state == 3 && !timing_window,
          $sformatf("OPEN of symbol %0d or the write of symbol %0d behind it not seen", x, y));
    latency      = timing_latency;
    writebacks   = timing_writebacks;
    timing_state = 0;
  endtask

  // A single-bit error in every word, data and check bits, at an OPEN
  task automatic phase_fix_positions();
    int unsigned latency [3][ROW_WORDS];
    int unsigned writebacks;
    int unsigned clean_worst = 0;
    int unsigned limit = (perturb == "fix_latency") ? 1 : 8;
    int unsigned expected_writebacks = (perturb == "fix_writeback") ? 2 : 1;
    string       names [3] = '{"data bit", "check bit", "data bit, ABORT"};

    /* verilator unroll_disable */ for (int w = 0; w < ROW_WORDS; w++) begin
      /* verilator unroll_disable */ for (int kind = 0; kind < 3; kind++) begin
        int unsigned x;
        pick_unscrubbed(x);
        inject_commit(x, w, single_bit(kind == 1), 26);
        wait_drained("fix write");
        check_inject_cleared();
        timed_open(x, kind == 2, latency[kind][w], writebacks);
        check("fix", latency[kind][w] <= limit,
              $sformatf("word %0d %s: next op left the head %0d cycles after the OPEN, limit %0d",
                        w, names[kind], latency[kind][w], limit));
        check("fix", writebacks == expected_writebacks,
              $sformatf("word %0d %s: %0d write-backs of the corrected row", w, names[kind], writebacks));

        // the aborted row must come back clean from RAM
        if (kind == 2) begin
          message_count++;
          push_op(OP_OPEN, x, 0, 0, 0, CAT_ECC);
          push_op(OP_COMMIT, x, 0, 0, 0, CAT_ECC);
          wait_drained("fix reread");
        end
        compare_counters($sformatf("fix word %0d %s", w, names[kind]));
      end
    end

    // rows with no error
    /* verilator unroll_disable */ for (int round = 0; round < 8; round++) begin
      int unsigned x;
      int unsigned y;
      int unsigned clean;
      pick_unscrubbed(x);
      y = other_symbol(x);
      fill_row(x, 3 + rand_below(24));
      message_count++;
      push_op(OP_OPEN, y, 0, 0, 0, CAT_ECC);
      push_op(OP_ABORT, y, 0, 0, 0, CAT_ECC);
      wait_drained("clean fill");
      timed_open(x, 1'b0, clean, writebacks);
      check("fix", clean <= ((perturb == "fix_latency") ? 1 : 3) && writebacks == 0,
            $sformatf("clean row: next op %0d cycles after the OPEN, %0d write-backs", clean, writebacks));
      clean_worst = (clean > clean_worst) ? clean : clean_worst;
    end
    compare_counters("fix clean");

    $display("fix: cycles from the OPEN leaving the queue head to the next op leaving it");
    $display("fix:   word  data bit  check bit  data bit, ABORT");
    /* verilator unroll_disable */ for (int w = 0; w < ROW_WORDS; w++)
      $display("fix:   %4d  %8d  %9d  %15d", w, latency[0][w], latency[1][w], latency[2][w]);
    $display("fix:   no error, worst of 8 rows: %0d", clean_worst);
  endtask

  // Two and three single-bit errors in one row
  task automatic phase_multi_error();
    int unsigned sets [$][$] = '{'{0, 1}, '{1, 2}, '{2, 3}, '{3, 4}, '{5, 6}, '{21, 22}, '{22, 23},
                                '{23, 24}, '{0, 24}, '{0, 1, 2}, '{1, 2, 3}, '{20, 21, 22},
                                '{22, 23, 24}, '{0, 12, 24}, '{4, 5, 23}};
    /* verilator unroll_disable */ for (int round = 0; round < 16; round++) begin
      int unsigned first = rand_below(LEVELS);
      int unsigned words [$] = '{first, first + 1};
      if (chance(50)) words.push_back((first + 2 + rand_below(LEVELS - 1)) % ROW_WORDS);
      sets.push_back(words);
    end

    /* verilator unroll_disable */ foreach (sets[c]) begin
      int unsigned x;
      int unsigned latency;
      int unsigned writebacks;
      bit [71:0]   masks [$];
      string       text = "";
      pick_unscrubbed(x);
      fill_row(x, chance(50) ? 26 : 3 + rand_below(24));
      wait_drained("multi fill");
      /* verilator unroll_disable */ foreach (sets[c][i]) begin
        masks.push_back(single_bit(chance(25)));
        text = {text, $sformatf(" %0d", sets[c][i])};
      end
      plant_errors(x, sets[c], masks);
      ram_error[x]   = 1;
      ram_singles[x] = sets[c].size() + ((perturb == "multi") ? 1 : 0);
      timed_open(x, 1'b0, latency, writebacks);
      check("multi", writebacks == 1, $sformatf("words%s: %0d write-backs", text, writebacks));
      compare_counters($sformatf("multi words%s", text));
      $display("multi: words%s corrected, next op %0d cycles after the OPEN", text, latency);
    end
  endtask

  // A double-bit error in every word, the message then committed or aborted
  task automatic phase_double_positions();
    bit expect_report = (perturb != "abort_report");
    /* verilator unroll_disable */ for (int w = 0; w < ROW_WORDS; w++) begin
      /* verilator unroll_disable */ for (int abort = 0; abort < 2; abort++) begin
        int unsigned x;
        int unsigned latency;
        int unsigned writebacks;
        bit [71:0]   mask = '0;
        bit          found;
        string       ending = "COMMIT";
        // both bits in data, one in each part, or both check bits
        while ($countones(mask) < 2)
          case ((w + abort) % 3)
            0:       mask[rand_below(64)] = 1'b1;
            1:       mask = single_bit(1'b0) | single_bit(1'b1);
            default: mask[64 + rand_below(8)] = 1'b1;
          endcase
        if (abort == 1) ending = "ABORT";
        pick_unscrubbed(x);
        inject_commit(x, w, mask, 26);
        wait_drained("double write");
        check_inject_cleared();
        scrub_reports.delete();
        timed_open(x, abort == 1, latency, writebacks);
        check("double", writebacks == 1, $sformatf("word %0d: %0d write-backs of the cleared row", w, writebacks));
        found = 1'b0;
        /* verilator unroll_disable */ foreach (scrub_reports[i]) if (scrub_reports[i] == x) found = 1'b1;
        check("double", found == (abort == 1 && expect_report),
              $sformatf("word %0d: scrub_dbe report of symbol %0d after the %s: %0d", w, x, ending, found));
        scrub_reports.delete();

        // the merge's scrub-clear unit
        if (found) begin
          op_t open = make_op(OP_OPEN, x, 0, 0, 0, CAT_ECC);
          open.scrub_clear = 1'b1;
          message_count++;
          op_queue.push_back(open);
          push_op(OP_COMMIT, x, 0, 0, 0, CAT_ECC);
          wait_drained("double scrub-clear unit");
        end
        compare_counters($sformatf("double word %0d %s", w, ending));
      end
    end
  endtask

  // Injection into every word, and past the floor
  task automatic phase_inject_words();
    int unsigned words [$];
    /* verilator unroll_disable */ for (int w = 0; w < ROW_WORDS; w++) words.push_back(w);
    words.push_back(25);
    words.push_back(31);
    inject_delay_min = 32'hFFFF_FFFF;
    inject_delay_max = 0;

    /* verilator unroll_disable */ foreach (words[i]) begin
      int unsigned x;
      int unsigned latency;
      int unsigned writebacks;
      pick_unscrubbed(x);
      inject_commit(x, words[i], single_bit(i % 2 == 1), chance(50) ? 26 : 3 + rand_below(24));
      wait_drained("inject write");
      check_inject_cleared();
      timed_open(x, 1'b0, latency, writebacks);
      check("inject_word", writebacks == ((words[i] < ROW_WORDS) ? 1 : 0),
            $sformatf("INJECT_WORD %0d: %0d write-backs at the next OPEN", words[i], writebacks));
      compare_counters($sformatf("inject word %0d", words[i]));
    end

    // wide masks, removed from RAM again before any read
    /* verilator unroll_disable */ for (int round = 0; round < 6; round++) begin
      int unsigned x;
      int unsigned word = (round == 0) ? LEVELS : rand_below(ROW_WORDS);
      bit [71:0]   mask = (round == 0) ? '1 : {8'(rand32()), rand32(), rand32()};
      pick_unscrubbed(x);
      inject_commit(x, word, mask, 26);
      wait_drained("inject wide");
      check_inject_cleared();
      plant_errors(x, '{word}, '{mask});
      ram_error[x]   = 0;
      ram_singles[x] = 0;
      message_count++;
      push_op(OP_OPEN, x, 0, 0, 0, CAT_ECC);
      push_op(OP_COMMIT, x, 0, 0, 0, CAT_ECC);
      wait_drained("inject wide reread");
      compare_counters($sformatf("inject wide word %0d", word));
    end
    $display("inject: commit write %0d to %0d cycles after the COMMIT left the queue head",
             inject_delay_min, inject_delay_max);
  endtask

  // Puts x, the next symbol of the scrub walk, in RAM with errors in the given
  // words, and leaves a row of another symbol open so that no scrub has run.
  task automatic scrub_setup(int unsigned words [$], output int unsigned x, output int unsigned holder,
                             output bit [31:0] scrubs);
    bit [71:0] masks [$];
    int unsigned y = rand_below(NUM_SYMBOLS);
    message_count++;
    push_op(OP_OPEN, y, 0, 0, 0, CAT_ECC);
    wait_ops_taken();
    run_cycles(16);
    reg_read(REG_SCRUBS, scrubs);
    x = scrubs % NUM_SYMBOLS;
    push_op(OP_COMMIT, y, 0, 0, 0, CAT_ECC);

    // the queue never empties from here to the held row, so the walk stays on x
    fill_row(x, chance(50) ? 26 : 3 + rand_below(24));
    holder = other_symbol(x);
    message_count++;
    push_op(OP_OPEN, holder, 0, 0, 0, CAT_ECC);
    wait_ops_taken();
    run_cycles(80);
    /* verilator unroll_disable */ foreach (words[i]) masks.push_back(single_bit(chance(25)));
    plant_errors(x, words, masks, 1'b1, holder);
    ram_error[x]   = 1;
    ram_singles[x] = words.size();
  endtask

  function automatic void scrub_took_row(int unsigned x);
    expected_counter[REG_CORRECTED - REG_SETS] += ram_singles[x];
    ram_error[x]   = 0;
    ram_singles[x] = 0;
  endfunction

  // Scrubs that fix one to three words, left alone or met by an OPEN
  task automatic phase_scrub_fix();
    int unsigned finished = 0;
    int unsigned given_up = 0;
    int unsigned load_min = 32'hFFFF_FFFF;
    int unsigned load_max = 0;
    int unsigned extra = (perturb == "scrub_count") ? 1 : 0;

    /* verilator unroll_disable */ for (int round = 0; round < 64; round++) begin
      int unsigned n = 1 + round % 3;
      int unsigned words [$];
      int unsigned x;
      int unsigned holder;
      int unsigned other;
      int unsigned waited = 0;
      bit [31:0]   scrubs;
      bit [31:0]   seen_scrubs;
      bit [31:0]   corrected;
      int unsigned start_count;
      bit          met = round >= 16;
      int unsigned delay = round - 16;

      while (words.size() < n) begin
        int unsigned w = (words.size() != 0 && chance(50)) ? (words[words.size()-1] + 1) % ROW_WORDS
                                                          : rand_below(ROW_WORDS);
        bit fresh = 1'b1;
        /* verilator unroll_disable */ foreach (words[i]) if (words[i] == w) fresh = 1'b0;
        if (fresh) words.push_back(w);
      end
      scrub_setup(words, x, holder, scrubs);
      start_count = expected_counter[REG_CORRECTED - REG_SETS];
      push_op(OP_COMMIT, holder, 0, 0, 0, CAT_ECC);

      // an OPEN of another symbol some cycles after the held row closes
      if (met) begin
        wait_ops_taken();
        run_cycles(delay);
        do other = other_symbol(x); while (other == holder);
        watch_sym = other;
        message_count++;
        push_op(OP_OPEN, other, 0, 0, 0, CAT_ECC);
        wait_ops_taken();
        run_cycles(24);
        watch_sym = -1;
        load_min = (watch_load - watch_accept < load_min) ? watch_load - watch_accept : load_min;
        load_max = (watch_load - watch_accept > load_max) ? watch_load - watch_accept : load_max;
        reg_read(REG_SCRUBS, seen_scrubs);
        reg_read(REG_CORRECTED, corrected);
        if (seen_scrubs == scrubs) begin
          given_up++;
          check("scrub_fix", corrected == start_count,
                $sformatf("%0d errors: CORRECTED %0d before the scrub wrote, expected %0d", n, corrected,
                          start_count));
        end else begin
          finished++;
          check("scrub_fix", corrected == start_count + n + extra,
                $sformatf("%0d errors, OPEN %0d cycles late: SCRUBS %0d to %0d, CORRECTED %0d to %0d",
                          n, delay, scrubs, seen_scrubs, start_count, corrected));
          scrub_took_row(x);
        end
        push_op(OP_COMMIT, other, 0, 0, 0, CAT_ECC);
      end

      // the scrub counts every word it fixed in its own write, never before it
      if (ram_error[x] != 0) begin
        do begin
          reg_read(REG_CORRECTED, corrected);
          reg_read(REG_SCRUBS, seen_scrubs);
          check("scrub_fix", corrected == start_count || (corrected == start_count + n && seen_scrubs != scrubs),
                $sformatf("%0d errors: CORRECTED %0d with SCRUBS %0d, before %0d with %0d", n, corrected,
                          seen_scrubs, start_count, scrubs));
          waited++;
        end while (seen_scrubs == scrubs && waited < 2000);
        check("scrub_fix", seen_scrubs != scrubs,
              $sformatf("%0d errors: SCRUBS still %0d after %0d reads", n, scrubs, waited));
        run_cycles(4);
        reg_read(REG_CORRECTED, corrected);
        check("scrub_fix", corrected == start_count + n + extra,
              $sformatf("%0d errors: CORRECTED %0d after the scrub, expected %0d", n, corrected,
                        start_count + n + extra));
        scrub_took_row(x);
      end

      // the row comes back clean
      message_count++;
      push_op(OP_OPEN, x, 0, 0, 0, CAT_ECC);
      push_op(OP_COMMIT, x, 0, 0, 0, CAT_ECC);
      wait_drained("scrub fix");
      compare_counters($sformatf("scrub fix %0d errors", n));
    end

    check("scrub_fix", given_up != 0 && finished != 0 && abandons_fixing != 0,
          $sformatf("OPENs met %0d scrubs start_count their write and %0d after, %0d abandons during a fix",
                    given_up, finished, abandons_fixing));
    check("scrub_fix", load_max <= load_min + 1,
          $sformatf("OPEN loaded %0d to %0d cycles after it was taken", load_min, load_max));
    $display("scrub: %0d scrubs given up and %0d written when an OPEN came, %0d given up during a fix",
             given_up, finished, abandons_fixing);
    $display("scrub: those OPENs loaded %0d to %0d cycles after they were taken", load_min, load_max);
  endtask

  // ---------------------------------------------------------------------------
  // INJECTION ARM AROUND A COMMIT
  // ---------------------------------------------------------------------------

  // Symbols that the scrub walk will not reach soon, all different.
  task automatic pick_distinct(int unsigned count, output int unsigned picked [$]);
    picked.delete();
    while (picked.size() < count) begin
      int unsigned s;
      bit          fresh = 1'b1;
      pick_unscrubbed(s);
      /* verilator unroll_disable */ foreach (picked[i]) if (picked[i] == s) fresh = 1'b0;
      if (fresh) picked.push_back(s);
    end
  endtask

  // Holds a row of h open, so that no scrub runs, then sends COMMIT h and three
  // single-level messages on x, y and z back to back. INJECT_WORD is armed
  // `arm_at` cycles after the ops start. Returns the cycles in which the three
  // COMMITs left the queue head, and the cycle before the first op is driven.
  task automatic arm_round(int unsigned h, int unsigned x, int unsigned y, int unsigned z, int arm_at,
                           bit arm, output int unsigned pops [3], output int unsigned ops_start);
    int unsigned syms [3] = '{x, y, z};
    int unsigned start = 8 + ((arm_at < 0) ? -arm_at : 0);
    message_count++;
    push_op(OP_OPEN, h, 0, 0, 0, CAT_ECC);
    wait_ops_taken();
    run_cycles(16);
    pop_log.delete();
    pop_logging    = 1'b1;
    sweep_active   = 1'b1;
    sweep_arm_seen = 1'b0;
    /* verilator unroll_disable */ for (int j = 0; j <= int'(start) + ((arm_at > 0) ? arm_at : 0); j++) begin
      if (j == int'(start)) begin
        ops_start = cycle_count;
        push_op(OP_COMMIT, h, 0, 0, 0, CAT_ECC);
        /* verilator unroll_disable */ foreach (syms[i]) begin
          message_count++;
          push_op(OP_OPEN, syms[i], 0, 0, 0, CAT_ECC);
          push_op(OP_SET, syms[i], 1000 * (i + 2) + rand_below(200), 1 + rand_below(9), 0, CAT_ECC);
          push_op(OP_COMMIT, syms[i], 0, 0, 0, CAT_ECC);
        end
      end
      if (arm && j == int'(start) + arm_at) begin
        rg_pending   = 1'b1;
        rg_req_write = 1'b1;
        rg_req_addr  = REG_BASE + 16'(REG_INJECT_WORD);
        rg_req_wdata = 32'h8000_0000 | sweep_word;
        rg_done      = 1'b0;
        rg_timed_out = 1'b0;
      end
      cycle();
    end
    wait_drained("arm round");
    sweep_active = 1'b0;
    pop_logging  = 1'b0;
    /* verilator unroll_disable */ foreach (syms[i]) begin
      pops[i] = 0;
      /* verilator unroll_disable */ foreach (pop_log[k])
        if (pop_log[k].code == OP_COMMIT && pop_log[k].sym == 9'(syms[i])) pops[i] = pop_log[k].cycle;
    end
  endtask

  // INJECT_WORD armed in every cycle from before the COMMIT of x to after it,
  // with y and z following at the four-cycle rate. The injection must reach
  // exactly one word of exactly one commit, the first COMMIT that leaves the
  // queue head at least INJECT_LEAD cycles after the write, and every other
  // word written must be its own code word.
  task automatic phase_inject_arm();
    int          lead = INJECT_LEAD;
    int unsigned pops [3];
    int unsigned syms [$];
    int          calibration;
    int unsigned ops_start;
    int          offset_seen [int];
    int unsigned taken_by [3] = '{0, 0, 0};

    // +inject_lead runs the sweep against a side with another arm timing
    void'($value$plusargs("inject_lead=%d", lead));
    if (perturb == "arm_lead") lead++;

    // the cycle of the first COMMIT, counted from the start of the ops
    pick_distinct(4, syms);
    arm_round(syms[3], syms[0], syms[1], syms[2], 0, 1'b0, pops, ops_start);
    check("inject_arm", sweep_takers.size() == 0, "a commit was injected with no arm");
    sweep_takers.delete();
    calibration = int'(pops[0]) - int'(ops_start);

    /* verilator unroll_disable */ for (int round = 0; round < 26; round++) begin
      int          nominal = round % 13 - 6;
      int          offset;
      int          expected = 3;
      bit [31:0]   value;
      int unsigned word = (round * 7 + 1) % ROW_WORDS;
      pick_distinct(4, syms);
      /* verilator unroll_disable */ for (int i = 0; i < 3; i++) fill_row(syms[i], 3 + rand_below(20));
      wait_drained("arm fill");

      sweep_word = word;
      sweep_mask = single_bit(round % 4 == 3);
      reg_write(REG_INJECT_HI, {24'd0, sweep_mask[71:64]});
      reg_write(REG_INJECT_MID, sweep_mask[63:32]);
      reg_write(REG_INJECT_LO, sweep_mask[31:0]);
      sweep_takers.delete();

      arm_round(syms[3], syms[0], syms[1], syms[2], calibration - 2 + nominal, 1'b1, pops, ops_start);
      check("inject_arm", sweep_arm_seen, "the INJECT_WORD write was not seen");
      offset = int'(sweep_arm_cycle) - int'(pops[0]);
      offset_seen[offset] = 1'b1;
      /* verilator unroll_disable */ for (int i = 2; i >= 0; i--)
        if (int'(pops[i]) - int'(sweep_arm_cycle) >= lead) expected = i;

      check("inject_arm", sweep_takers.size() == 1,
            $sformatf("arm %0d cycles from the COMMIT of x, word %0d: %0d commits took the injection",
                      offset, word, sweep_takers.size()));
      if (sweep_takers.size() == 1) begin
        int taker = 3;
        /* verilator unroll_disable */ for (int i = 0; i < 3; i++) if (sweep_takers[0] == syms[i]) taker = i;
        check("inject_arm", taker == expected,
              $sformatf("arm %0d cycles from the COMMIT of x (COMMITs at %0d, %0d, %0d, arm at %0d): taken by message %0d, expected %0d",
                        offset, pops[0], pops[1], pops[2], sweep_arm_cycle, taker, expected));
        if (taker < 3) begin
          taken_by[taker]++;
          ram_error[syms[taker]]   = 1;
          ram_singles[syms[taker]] = 1;
        end
      end
      $display("inject: arm %0d cycles from the COMMIT of x, word %0d, taken by %0s", offset, word,
               (sweep_takers.size() == 1) ? ((sweep_takers[0] == syms[0]) ? "x" : (sweep_takers[0] == syms[1]) ? "y" : "z")
                                          : "none or several");
      sweep_takers.delete();
      reg_read(REG_INJECT_WORD, value);
      check("inject_arm", value[31] == 1'b0, $sformatf("INJECT_WORD reads 0x%08h after the round", value));

      // every row reads back as written, the injected one corrected
      /* verilator unroll_disable */ for (int i = 0; i < 3; i++) begin
        message_count++;
        push_op(OP_OPEN, syms[i], 0, 0, 0, CAT_ECC);
        push_op(OP_COMMIT, syms[i], 0, 0, 0, CAT_ECC);
      end
      wait_drained("arm reread");
      compare_counters($sformatf("arm %0d cycles from the COMMIT", offset));
    end

    /* verilator unroll_disable */ for (int offset = -3; offset <= 3; offset++)
      check("inject_arm", offset_seen.exists(offset), $sformatf("no round armed %0d cycles from the COMMIT", offset));
    check("inject_arm", taken_by[0] != 0 && taken_by[1] != 0,
          $sformatf("x took %0d injections and y %0d", taken_by[0], taken_by[1]));
    $display("inject: %0d rounds taken by x, %0d by y, %0d by z", taken_by[0], taken_by[1], taken_by[2]);
  endtask

  // ---------------------------------------------------------------------------
  // DOUBLE-BIT REPORTS OF ABORTED OPENS
  // ---------------------------------------------------------------------------

  // Two, three and then six aborted messages of different symbols back to
  // back, each OPEN finding a double-bit error. The testbench plays the merge,
  // which takes a shown report at its next return to idle, `delay` cycles
  // later here as if it were busy with the other side, and sends the scrub-
  // clear unit at once. In merge order it looks for a report between
  // messages. Otherwise it issues every message before the first take, as if
  // all were already on their way to the side. A message on the first symbol
  // may follow the aborted ones.
  task automatic phase_abort_reports();
    int unsigned longest = 0;
    int unsigned sizes [3] = '{2, 3, 6};
    /* verilator unroll_disable */ for (int round = 0; round < 48; round++) begin
      int unsigned count = sizes[round / 16];
      bit          merge_order = round % 2 == 0;
      int unsigned delay = ((round / 2) % 8) * 2;
      int unsigned row_ops = round % 3;
      bit          between = (round / 4) % 2 == 1;
      int unsigned syms [$];
      int          messages [$];
      int unsigned units = 0;
      int unsigned waited = 0;
      int unsigned shown = 0;
      bit          showing = 1'b0;
      pick_distinct(count + 1, syms);
      /* verilator unroll_disable */ for (int i = 0; i < int'(count); i++) fill_row(syms[i], 3 + rand_below(20));
      wait_drained("reports fill");

      // errors planted behind an open row, so that no scrub reads them
      message_count++;
      push_op(OP_OPEN, syms[count], 0, 0, 0, CAT_ECC);
      wait_ops_taken();
      run_cycles(16);
      /* verilator unroll_disable */ for (int i = 0; i < int'(count); i++) begin
        bit [71:0] mask = '0;
        while ($countones(mask) < 2) mask[rand_below(72)] = 1'b1;
        ram_flip(syms[i], rand_below(ROW_WORDS), mask);
        ram_error[syms[i]]   = 2;
        ram_singles[syms[i]] = 0;
        reports_of[syms[i]]  = 0;
        messages.push_back(i);
      end
      if (between) messages.push_back(-1);

      scrub_dbe_ready = 1'b0;
      push_op(OP_COMMIT, syms[count], 0, 0, 0, CAT_ECC);
      while ((units < count || messages.size() != 0) && waited < 4000) begin
        bit idle = op_queue.size() == 0 && !op_presented;
        if (idle && scrub_dbe_valid && (merge_order || messages.size() == 0)) begin
          if (!showing) begin
            showing = 1'b1;
            shown   = cycle_count;
          end
          if (cycle_count - shown >= delay) begin
            scrub_dbe_ready = 1'b1;
            cycle();
            waited++;
            scrub_dbe_ready = 1'b0;
            showing = 1'b0;
            if (scrub_reports.size() != 0) begin
              op_t open = make_op(OP_OPEN, scrub_reports.pop_front(), 0, 0, 0, CAT_ECC);
              open.scrub_clear = 1'b1;
              open.unit_strict = 1'b1;
              message_count++;
              op_queue.push_back(open);
              push_op(OP_COMMIT, open.sym, 0, 0, 0, CAT_ECC);
              units++;
            end
            continue;
          end
        end else if ((idle || !merge_order) && messages.size() != 0 && !showing) begin
          int which = messages.pop_front();
          int unsigned s = (which < 0) ? syms[0] : syms[which];
          message_count++;
          push_op(OP_OPEN, s, 0, 0, 0, CAT_ECC);
          if (which < 0) push_op(OP_SET, s, 2600 + rand_below(50), 1 + rand_below(9), 0, CAT_ECC);
          else /* verilator unroll_disable */ repeat (row_ops) push_op(OP_SET, s, 2500 + rand_below(50), 1 + rand_below(9), 0, CAT_ECC);
          push_op((which < 0) ? OP_COMMIT : OP_ABORT, s, 0, 0, 0, CAT_ECC);
          // issued all at once when not in merge order
          if (!merge_order) continue;
        end
        cycle();
        waited++;
      end
      check("reports", units == count && messages.size() == 0,
            $sformatf("%0d aborted OPENs with double-bit errors, %0s, take %0d cycles after the report: %0d units sent, %0d ops waiting for the side after %0d cycles",
                      count, merge_order ? "merge order" : "issued at once", delay, units,
                      op_queue.size(), waited));
      if (units < count) finish_run();
      wait_drained("reports units");
      scrub_dbe_ready = 1'b1;
      run_cycles(8);
      /* verilator unroll_disable */ for (int i = 0; i < int'(count); i++)
        check("reports", reports_of[syms[i]] == ((perturb == "reports") ? 2 : 1),
              $sformatf("symbol %0d of %0d aborted OPENs, take %0d cycles after the report: %0d reports",
                        syms[i], count, delay, reports_of[syms[i]]));

      // the rows read back empty with no flag
      /* verilator unroll_disable */ for (int i = 0; i < int'(count); i++) begin
        message_count++;
        push_op(OP_OPEN, syms[i], 0, 0, 0, CAT_ECC);
        push_op(OP_COMMIT, syms[i], 0, 0, 0, CAT_ECC);
      end
      wait_drained("reports reread");
      check("reports", scrub_reports.size() == 0, $sformatf("%0d reports left over", scrub_reports.size()));
      scrub_reports.delete();
      compare_counters($sformatf("%0d aborted OPENs, take after %0d cycles", count, delay));
      longest = (waited > longest) ? waited : longest;
    end
    $display("reports: 16 rounds each of two, three and six aborted OPENs, every unit sent within %0d cycles", longest);
  endtask

  // ---------------------------------------------------------------------------
  // RATE LIMITS
  // ---------------------------------------------------------------------------

  // The largest spacing between head pops of the given ops in the pop log,
  // within one message when same_message is set. The first op after each OPEN
  // is not counted.
  function automatic int unsigned widest_spacing(bit row_ops, bit same_message, output int unsigned steps);
    int unsigned widest = 0;
    int          previous = -1;
    steps = 0;
    /* verilator unroll_disable */ foreach (pop_log[i]) begin
      bit counted = row_ops ? (pop_log[i].code == OP_SET || pop_log[i].code == OP_DELETE)
                            : pop_log[i].code == OP_OPEN;
      if (row_ops && pop_log[i].code == OP_OPEN) previous = -1;
      if (!counted) continue;
      if (previous >= 0 && (!same_message || pop_log[previous].sym == pop_log[i].sym)) begin
        int unsigned spacing = pop_log[i].cycle - pop_log[previous].cycle;
        widest = (spacing > widest) ? spacing : widest;
        steps++;
      end
      previous = i;
    end
    return widest;
  endfunction

  // Each spacing is taken at the queue head with the queue never empty: row
  // ops within a row every second cycle, single-level messages every fourth.
  task automatic phase_rate_limits();
    int unsigned row_limit = (perturb == "rate_limit") ? 1 : 2;
    int unsigned message_limit = (perturb == "rate_limit") ? 3 : 4;
    int unsigned widest;
    int unsigned steps;
    int unsigned x = rand_below(NUM_SYMBOLS);
    int unsigned y = other_symbol(x);
    string       names [3] = '{"one symbol", "every symbol in turn", "two symbols alternating"};
    res_percent = 100;

    // SET and DELETE mixed within rows
    pop_log.delete();
    pop_logging = 1'b1;
    /* verilator unroll_disable */ for (int m = 0; m < 48; m++) begin
      int unsigned s = (m % 2 == 0) ? x : rand_below(NUM_SYMBOLS);
      message_count++;
      push_op(OP_OPEN, s, 0, 0, 0, CAT_RATE);
      /* verilator unroll_disable */ for (int i = 0; i < 20; i++)
        if (chance(60)) push_op(OP_SET, s, 100 + rand_below(32), 1 + i, 0, CAT_RATE);
        else push_op(OP_DELETE, s, 100 + rand_below(32), 0, 0, CAT_RATE);
      push_op(OP_COMMIT, s, 0, 0, 0, CAT_RATE);
    end
    wait_drained("row op limit");
    widest = widest_spacing(1'b1, 1'b1, steps);
    $display("rate: SET and DELETE within a row, widest spacing %0d cycles over %0d steps (limit %0d)",
             widest, steps, row_limit);
    check("rate_limit", steps > 900 && widest <= row_limit,
          $sformatf("SET and DELETE within a row: widest spacing %0d cycles over %0d steps", widest, steps));

    // single-level messages
    /* verilator unroll_disable */ for (int pattern = 0; pattern < 3; pattern++) begin
      pop_log.delete();
      /* verilator unroll_disable */ for (int m = 0; m < 256; m++) begin
        int unsigned s = (pattern == 0) ? x : (pattern == 1) ? m : (m % 2 == 0) ? x : y;
        message_count++;
        push_op(OP_OPEN, s, 0, 0, 0, CAT_RATE);
        push_op(OP_SET, s, 900 + rand_below(40), 1 + m, 0, CAT_RATE);
        push_op(OP_COMMIT, s, 0, 0, 0, CAT_RATE);
      end
      wait_drained("message limit");
      // the first eight messages fill the queue
      /* verilator unroll_disable */ repeat (24) void'(pop_log.pop_front());
      widest = widest_spacing(1'b0, 1'b0, steps);
      $display("rate: single-level messages, %0s, widest OPEN spacing %0d cycles over %0d steps (limit %0d)",
               names[pattern], widest, steps, message_limit);
      check("rate_limit", steps > 200 && widest <= message_limit,
            $sformatf("single-level messages, %0s: widest OPEN spacing %0d cycles over %0d steps",
                      names[pattern], widest, steps));
    end
    pop_logging = 1'b0;
    compare_counters("rate limits");
  endtask

  // A single-bit error in every word of a row whose OPEN stands right behind
  // another symbol's COMMIT at the four-cycle rate, so that the row is staged
  // in the cycle before its load. The next op must leave the head at most 8
  // cycles after the OPEN.
  task automatic phase_fix_behind_commit();
    int unsigned limit = (perturb == "fix_behind") ? 7 : 8;
    int unsigned worst = 0;
    int unsigned at_worst = 0;
    /* verilator unroll_disable */ for (int w = 0; w < ROW_WORDS; w++) begin
      int unsigned syms [$];
      int unsigned open_pop = 0;
      int unsigned next_pop = 0;
      pick_distinct(3, syms);
      fill_row(syms[0], 26);
      wait_drained("behind fill");
      message_count++;
      push_op(OP_OPEN, syms[2], 0, 0, 0, CAT_ECC);
      wait_ops_taken();
      run_cycles(16);
      ram_flip(syms[0], w, single_bit(w % 3 == 2));
      ram_error[syms[0]]   = 1;
      ram_singles[syms[0]] = 1;

      pop_log.delete();
      pop_logging = 1'b1;
      push_op(OP_COMMIT, syms[2], 0, 0, 0, CAT_ECC);
      message_count++;
      push_op(OP_OPEN, syms[1], 0, 0, 0, CAT_ECC);
      push_op(OP_SET, syms[1], 1500 + rand_below(40), 3, 0, CAT_ECC);
      push_op(OP_COMMIT, syms[1], 0, 0, 0, CAT_ECC);
      message_count++;
      push_op(OP_OPEN, syms[0], 0, 0, 0, CAT_ECC);
      push_op(OP_SET, syms[0], 2000 + 3 * rand_below(30), 5, 0, CAT_ECC);
      push_op(OP_COMMIT, syms[0], 0, 0, 0, CAT_ECC);
      wait_drained("behind commit");
      pop_logging = 1'b0;
      /* verilator unroll_disable */ foreach (pop_log[i])
        if (pop_log[i].code == OP_OPEN && pop_log[i].sym == 9'(syms[0]) && i + 1 < pop_log.size()) begin
          open_pop = pop_log[i].cycle;
          next_pop = pop_log[i+1].cycle;
        end
      check("fix_behind", open_pop != 0 && next_pop - open_pop <= limit,
            $sformatf("word %0d behind a COMMIT: next op left the head %0d cycles after the OPEN, limit %0d",
                      w, next_pop - open_pop, limit));
      if (next_pop - open_pop > worst) begin
        worst = next_pop - open_pop;
        at_worst = 0;
      end
      if (next_pop - open_pop == worst) at_worst++;
      compare_counters($sformatf("fix behind a COMMIT, word %0d", w));
    end
    $display("fix: behind a COMMIT, the next op left the head at most %0d cycles after the OPEN (%0d of %0d words)",
             worst, at_worst, ROW_WORDS);
  endtask

  function automatic real mean_spacing(bit [2:0] code, bit same_message_only);
    longint unsigned total = 0;
    int unsigned     steps = 0;
    int              previous = -1;
    /* verilator unroll_disable */ for (int i = 0; i < accept_log.size(); i++) begin
      if (same_message_only && accept_log[i].code == OP_OPEN) previous = -1;
      if (accept_log[i].code != code) continue;
      if (previous >= 0) begin
        total += accept_log[i].cycle - accept_log[previous].cycle;
        steps++;
      end
      previous = i;
    end
    return (steps == 0) ? 1.0e9 : real'(total) / real'(steps);
  endfunction

  task automatic phase_rates();
    real set_target    = (perturb == "rate") ? 1.0 : 2.0;
    real level_target  = (perturb == "rate") ? 2.0 : 4.0;
    real spacing;
    res_percent = 100;

    // SETs within a row
    accept_log.delete();
    logging = 1'b1;
    /* verilator unroll_disable */ for (int m = 0; m < 64; m++) begin
      int unsigned x = rand_below(NUM_SYMBOLS);
      message_count++;
      push_op(OP_OPEN, x, 0, 0, 0, CAT_RATE);
      /* verilator unroll_disable */ for (int i = 0; i < LEVELS; i++) push_op(OP_SET, x, 100 + rand_below(64), 1 + i, 0, CAT_RATE);
      push_op(OP_COMMIT, x, 0, 0, 0, CAT_RATE);
    end
    wait_drained("set rate");
    spacing = mean_spacing(OP_SET, 1'b1);
    $display("rate: SET within a row, one per %0.3f cycles (target %0.1f)", spacing, set_target);
    check("rate", spacing <= set_target, $sformatf("SET spacing %0.3f cycles", spacing));

    // single-level messages on different symbols
    accept_log.delete();
    /* verilator unroll_disable */ for (int m = 0; m < NUM_SYMBOLS; m++) begin
      message_count++;
      push_op(OP_OPEN, m, 0, 0, 0, CAT_RATE);
      push_op(OP_SET, m, 300 + rand_below(20), 7, 0, CAT_RATE);
      push_op(OP_COMMIT, m, 0, 0, 0, CAT_RATE);
    end
    wait_drained("level rate");
    spacing = mean_spacing(OP_OPEN, 1'b0);
    $display("rate: single-level messages on different symbols, one level per %0.3f cycles (target %0.1f)",
             spacing, level_target);
    check("rate", spacing <= level_target, $sformatf("different-symbol level spacing %0.3f cycles", spacing));

    // single-level messages all on one symbol
    accept_log.delete();
    begin
      int unsigned x = rand_below(NUM_SYMBOLS);
      /* verilator unroll_disable */ for (int m = 0; m < 256; m++) begin
        message_count++;
        push_op(OP_OPEN, x, 0, 0, 0, CAT_RATE);
        push_op(OP_SET, x, 500 + rand_below(40), 1 + m, 0, CAT_RATE);
        push_op(OP_COMMIT, x, 0, 0, 0, CAT_RATE);
      end
    end
    wait_drained("same-symbol rate");
    spacing = mean_spacing(OP_OPEN, 1'b0);
    $display("rate: single-level messages on one symbol, one level per %0.3f cycles (target %0.1f)",
             spacing, level_target);
    check("rate", spacing <= level_target, $sformatf("same-symbol level spacing %0.3f cycles", spacing));

    // two symbols in turn, reported only
    accept_log.delete();
    begin
      int unsigned x = rand_below(NUM_SYMBOLS);
      int unsigned y = other_symbol(x);
      /* verilator unroll_disable */ for (int m = 0; m < 256; m++) begin
        message_count++;
        push_op(OP_OPEN, (m % 2 == 0) ? x : y, 0, 0, 0, CAT_RATE);
        push_op(OP_SET, (m % 2 == 0) ? x : y, 700 + rand_below(40), 1 + m, 0, CAT_RATE);
        push_op(OP_COMMIT, (m % 2 == 0) ? x : y, 0, 0, 0, CAT_RATE);
      end
    end
    wait_drained("alternating rate");
    spacing = mean_spacing(OP_OPEN, 1'b0);
    $display("rate: single-level messages alternating two symbols, one level per %0.3f cycles", spacing);
    logging = 1'b0;
    compare_counters("rates");
  endtask

  task automatic sweep_all_rows(int category);
    int unsigned order [NUM_SYMBOLS];
    /* verilator unroll_disable */ foreach (order[i]) order[i] = i;
    /* verilator unroll_disable */ for (int i = NUM_SYMBOLS - 1; i > 0; i--) begin
      int unsigned j = rand_below(i + 1);
      int unsigned t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    /* verilator unroll_disable */ foreach (order[i]) begin
      message_count++;
      push_op(OP_OPEN, order[i], 0, 0, 0, category);
      push_op(OP_COMMIT, order[i], 0, 0, 0, category);
      while (op_queue.size() > 64) cycle();
    end
    wait_drained("sweep");
  endtask

  task automatic phase_reset(int unsigned round);
    mix_t        mix = narrow_mix();
    int unsigned sweep_cycles;
    int unsigned run_length = 100 + rand_below(2000);

    // every row holds something
    mix.percent_abort = 0;
    mix.max_ops = 6;
    /* verilator unroll_disable */ for (int s = 0; s < NUM_SYMBOLS; s++) begin
      message_count++;
      push_op(OP_OPEN, s);
      push_op(OP_SET, s, 1000 + rand_below(48), 1 + rand_below(9));
      push_op(OP_SET, s, 1000 + rand_below(48), 1 + rand_below(9));
      push_op(OP_COMMIT, s);
      while (op_queue.size() > 64) cycle();
    end
    wait_drained("reset fill");

    // traffic cut by the reset
    mix = narrow_mix();
    res_percent = (round % 2 == 0) ? 50 : 100;
    /* verilator unroll_disable */ repeat (400) push_message(rand_below(NUM_SYMBOLS), mix);
    run_cycles(run_length);
    $display("reset %0d: rst_core asserted at cycle %0d, %0d operations still queued, row %0s",
             round, cycle_count, op_queue.size(), row_open ? "open" : "closed");
    core_reset(1 + rand_below(8), 1'b0, sweep_cycles);
    $display("reset %0d: first OPEN waited %0d cycles after the release", round, sweep_cycles);
    res_percent = 100;
    compare_counters($sformatf("reset %0d", round));
    sweep_all_rows(CAT_RESET);
    compare_counters($sformatf("reset %0d sweep", round));
  endtask

  task automatic phase_coverage();
    int unsigned scale = (perturb == "coverage") ? 1000000 : 1;
    check("coverage", floor_results >= scale, $sformatf("%0d results with a floor", floor_results));
    check("coverage", short_results >= scale, $sformatf("%0d short results", short_results));
    check("coverage", full_results >= scale, $sformatf("%0d results with 24 levels", full_results));
    $display("coverage: %0d results with a floor, %0d short, %0d full", floor_results, short_results,
             full_results);
  endtask

  // ---------------------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------------------

  initial begin
    int unsigned sweep_cycles;
    mix_t        mix;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("perturb=%s", perturb));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9) ^ longint'(SIDE);
    if (rng_state == 0) rng_state = 1;
    /* verilator unroll_disable */ foreach (basis_valid[b]) basis_valid[b] = 1'b0;
    $display("book_side_tb side %0d seed %0d%s", SIDE, seed, (perturb == "") ? "" : {" perturb ", perturb});

    // POWER-ON
    cycle();
    core_reset(8, 1'b1, sweep_cycles);
    $display("reset: first OPEN after power-on waited %0d cycles", sweep_cycles);
    phase_registers();

    // WIDE VALUES, ALL SYMBOLS
    mix = narrow_mix();
    mix.price_span = 0;
    mix.percent_set = 85;
    mix.percent_delete = 12;
    phase_traffic("wide values", 600, NUM_SYMBOLS, mix, 100);

    // NARROW PRICES, FEW AND ALL SYMBOLS
    mix = narrow_mix();
    phase_traffic("four symbols", 2500, 4, mix, 100);
    phase_traffic("four symbols, held results", 1500, 4, mix, 60);
    phase_traffic("all symbols", 2500, NUM_SYMBOLS, mix, 80);
    mix.percent_idle = 0;
    mix.percent_gap = 0;
    phase_traffic("two symbols, no gaps", 1500, 2, mix, 100);

    phase_floor_churn();
    phase_book_rules();
    phase_forwarding();
    phase_abort();
    phase_dr1();
    phase_scrub_rate();
    phase_ecc_immediate();
    phase_ecc_scrub();
    phase_fix_positions();
    phase_multi_error();
    phase_double_positions();
    phase_inject_words();
    phase_scrub_fix();
    phase_inject_arm();
    phase_abort_reports();
    phase_rates();
    phase_rate_limits();
    phase_fix_behind_commit();
    phase_reset(0);
    phase_reset(1);

    // FINAL STATE
    mix = narrow_mix();
    phase_traffic("after resets", 1000, 16, mix, 70);
    sweep_all_rows(CAT_TRAFFIC);
    compare_counters("end");
    check_code_matrix();
    phase_coverage();
    finish_run();
  end

endmodule
