// One side of the 512-symbol book: op queue, working row, SECDED book RAM and scrub.
module book_side
  import fh_pkg::*;
#(
  parameter int          SIDE     = 0,          // 0 bid, 1 ask
  parameter logic [15:0] REG_BASE = 16'h0800
) (
  input  logic                         clk_core,
  input  logic                         rst_core,
  input  logic                         por_core,

  input  logic                         op_valid,
  output logic                         op_ready,
  input  logic [2:0]                   op_code,
  input  logic [SYM_W-1:0]             op_sym,
  input  logic [PRICE_W-1:0]           op_price,
  input  logic [QTY_W-1:0]             op_qty,

  output logic                         res_valid,
  input  logic                         res_ready,
  output logic [SYM_W-1:0]             res_sym,
  output logic [PUB_LEVELS*64-1:0]     res_levels,
  output logic [4:0]                   res_count,
  output logic                         res_truncated,
  output logic                         res_short,
  output logic                         res_corrected,
  output logic                         res_dbe,

  output logic                         scrub_dbe_valid,
  input  logic                         scrub_dbe_ready,
  output logic [SYM_W-1:0]             scrub_dbe_sym,

  input  logic                         rg_valid,
  input  logic                         rg_write,
  input  logic [15:0]                  rg_addr,
  input  logic [31:0]                  rg_wdata,
  output logic                         rg_ack,
  output logic [31:0]                  rg_rdata,

  output logic                         mon_wr_en,
  output logic [SYM_W-1:0]             mon_wr_sym,
  output logic [ROW_WORDS*72-1:0]      mon_wr_words
);

  localparam int WORD_W       = 72;
  localparam int FLOOR_WORD   = ROW_WORDS - 1;
  localparam int QUEUE_DEPTH  = 8;
  localparam int SCRUB_PERIOD = 64;

  localparam int COUNT_SETS          = 0;
  localparam int COUNT_DELETES       = 1;
  localparam int COUNT_DELETE_ABSENT = 2;
  localparam int COUNT_DROPPED       = 3;
  localparam int COUNT_REFUSED       = 4;
  localparam int COUNT_CORRECTED     = 5;
  localparam int COUNT_DOUBLE_ERRORS = 6;
  localparam int COUNT_SCRUBS        = 7;

  // True when price a is at or better than price b on this side.
  function automatic logic at_or_better(logic [PRICE_W-1:0] a, logic [PRICE_W-1:0] b);
    return (SIDE == 0) ? (a >= b) : (a <= b);
  endfunction

  // Signals shared between sections
  logic                   push;
  logic                   pop;
  logic                   flush;
  logic                   fetch_start;
  logic [2:0]             fetch_slot;
  logic                   sweeping;
  logic                   scrub_start;
  logic                   scrub_busy;
  logic                   scrub_loaded;
  logic                   scrub_load;
  logic                   scrub_write;
  logic                   scrub_abandon;
  logic                   scrub_busy_next;
  logic                   scrub_kept;      // busy next cycle, leaving out a scrub that starts now
  logic                   scrub_loaded_next;
  logic [SYM_W-1:0]       scrub_sym;
  logic                   inject_armed;
  logic                   inject_live;     // inject_armed a cycle later, what a COMMIT acts on
  logic [4:0]             inject_word;
  logic [WORD_W-1:0]      inject_mask;
  logic [WORD_W-1:0]      inject_active_mask;
  logic                   inject_busy;
  logic                   inject_commit_next;
  logic                   inject_now;
  logic                   report_valid;    // a double-bit report is kept
  logic                   report_head;     // one is kept for the head's symbol
  logic                   report_kept;     // and stays after the head opens
  logic                   push_unit;
  logic                   abort_report;
  logic                   commit_now;
  logic                   fix_active_next;
  logic                   head_valid_next;
  logic                   exec_update;
  logic                   commit_first;    // COMMIT taken last cycle
  logic                   commit_second;   // COMMIT reads the row this cycle
  logic                   candidate_valid; // an OPEN free to be fetched
  logic [2:0]             candidate_slot;
  logic [SYM_W-1:0]       candidate_sym;

  // ---------------------------------------------------------------------------
  // OP QUEUE
  // ---------------------------------------------------------------------------
  // Ops are queued so that the next row's read can start while the current row
  // is still being worked on. Each entry keeps a mask of the older slots that
  // hold its symbol, and an OPEN is only fetched once that mask is empty.

  logic [2:0]             queue_code    [QUEUE_DEPTH];
  logic [SYM_W-1:0]       queue_sym     [QUEUE_DEPTH];
  logic [63:0]            queue_value   [QUEUE_DEPTH];   // {price, qty}
  logic [QUEUE_DEPTH-1:0] queue_ahead   [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_used;
  logic [QUEUE_DEPTH-1:0] queue_fetched;
  logic [QUEUE_DEPTH-1:0] queue_forward;
  logic [QUEUE_DEPTH-1:0] queue_unit;                    // first OPEN of the pending symbol after its report
  logic [2:0]             queue_head;
  logic [2:0]             queue_tail;

  logic                   last_open_valid;
  logic [SYM_W-1:0]       last_open_sym;

  assign op_ready = !rst_core && !sweeping && !(&queue_used);
  assign push     = op_valid && op_ready;

  // Next state of the flags, so that the head fields can be registered
  logic [QUEUE_DEPTH-1:0] used_next;
  logic [QUEUE_DEPTH-1:0] forward_next;
  logic [QUEUE_DEPTH-1:0] unit_next;
  logic [2:0]             head_after;
  logic                   push_forward;

  assign push_forward = (op_code == OP_OPEN) && last_open_valid && (op_sym == last_open_sym);
  assign head_after   = queue_head + 3'd1;

  always_comb begin
    used_next    = queue_used;
    forward_next = queue_forward;
    unit_next    = queue_unit;
    if (pop)
      used_next[queue_head] = 1'b0;
    if (flush)
      forward_next[queue_head] = 1'b0;
    if (push) begin
      used_next[queue_tail]    = 1'b1;
      forward_next[queue_tail] = push_forward;
      unit_next[queue_tail]    = push_unit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (push)
      queue_value[queue_tail] <= {op_price, op_qty};
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      queue_used      <= '0;
      queue_fetched   <= '0;
      queue_forward   <= '0;
      queue_unit      <= '0;
      queue_head      <= '0;
      queue_tail      <= '0;
      last_open_valid <= 1'b0;
      last_open_sym   <= '0;
    end else begin
      queue_used    <= used_next;
      queue_forward <= forward_next;
      queue_unit    <= unit_next;
      if (pop)
        queue_head <= head_after;

      if (pop)
        for (int slot = 0; slot < QUEUE_DEPTH; slot++)
          queue_ahead[slot][queue_head] <= 1'b0;

      if (flush)
        queue_fetched <= '0;
      else if (fetch_start && !scrub_start)
        queue_fetched[candidate_slot] <= 1'b1;

      if (push) begin
        queue_code[queue_tail]    <= op_code;
        queue_sym[queue_tail]     <= op_sym;
        queue_fetched[queue_tail] <= 1'b0;
        for (int slot = 0; slot < QUEUE_DEPTH; slot++)
          queue_ahead[queue_tail][slot] <= queue_used[slot] && !(pop && slot == int'(queue_head))
                                           && queue_sym[slot] == op_sym;
        queue_tail <= queue_tail + 3'd1;
        if (op_code == OP_OPEN) begin
          last_open_valid <= 1'b1;
          last_open_sym   <= op_sym;
        end
      end

      if (scrub_start)
        last_open_valid <= 1'b0;
    end
  end

  // Head of the queue, registered in full so that the compares start from
  // flops. Both candidates are formed from registered state and pop only
  // picks one.
  logic                   head_valid;
  logic [2:0]             head_code;
  logic [SYM_W-1:0]       head_sym;
  logic                   head_forward;
  logic                   head_unit;
  logic [PRICE_W-1:0]     head_price;
  logic [QTY_W-1:0]       head_qty;
  logic                   push_here;
  logic                   push_after;

  logic [63:0]            head_value_next;

  assign push_here  = push && queue_tail == queue_head;
  assign push_after = push && queue_tail == head_after;

  always_comb begin
    if (pop)
      head_value_next = push_after ? {op_price, op_qty} : queue_value[head_after];
    else
      head_value_next = push_here ? {op_price, op_qty} : queue_value[queue_head];
  end

  assign head_valid_next = !rst_core && (pop ? queue_used[head_after] || push_after
                                              : queue_used[queue_head] || push_here);

  always_ff @(posedge clk_core) begin
    head_valid <= head_valid_next;

    if (pop) begin
      head_forward <= push_after ? push_forward : queue_forward[head_after];
      head_unit    <= push_after ? push_unit    : queue_unit[head_after];
      head_code    <= push_after ? op_code      : queue_code[head_after];
      head_sym     <= push_after ? op_sym       : queue_sym[head_after];
    end else begin
      head_forward <= push_here ? push_forward : queue_forward[queue_head] && !flush;
      head_unit    <= push_here ? push_unit    : queue_unit[queue_head];
      head_code    <= push_here ? op_code      : queue_code[queue_head];
      head_sym     <= push_here ? op_sym       : queue_sym[queue_head];
    end
    {head_price, head_qty} <= head_value_next;
  end

  // Oldest OPEN still waiting for its read. The slots from the head on are
  // searched first and the ones before it next, each by a one-hot pick of the
  // lowest slot, which keeps the search flat.
  logic                   fetch_found;
  logic                   fetch_clear;    // no older op of its symbol queued
  logic [SYM_W-1:0]       fetch_sym;
  logic [QUEUE_DEPTH-1:0] waiting;
  logic [QUEUE_DEPTH-1:0] waiting_late;   // at or after the head
  logic [QUEUE_DEPTH-1:0] fetch_pick;

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      waiting[slot]      = queue_used[slot] && queue_code[slot] == OP_OPEN && !queue_fetched[slot]
                           && !queue_forward[slot];
      waiting_late[slot] = waiting[slot] && slot >= int'(queue_head);
    end

    fetch_pick  = (waiting_late != '0) ? (waiting_late & (~waiting_late + 1'b1)) : (waiting & (~waiting + 1'b1));
    fetch_found = waiting != '0;
    fetch_slot  = '0;
    fetch_clear = 1'b0;
    fetch_sym   = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      fetch_slot  = fetch_slot | ({3{fetch_pick[slot]}} & 3'(slot));
      fetch_clear = fetch_clear | (fetch_pick[slot] && queue_ahead[slot] == '0);
      fetch_sym   = fetch_sym | ({SYM_W{fetch_pick[slot]}} & queue_sym[slot]);
    end
  end

  // ---------------------------------------------------------------------------
  // GROUP COPIES
  // ---------------------------------------------------------------------------
  // Every signal that the control sends across the row is registered once
  // per group of slices: levels 0 to 5, 6 to 11, 12 to 17, 18 to 23 and the
  // floor. The copies are bits of packed vectors or scalars of their own
  // block, because synthesis merges the entries of an unpacked array of flops
  // whatever their keep attribute.
  localparam int GROUPS     = 5;
  localparam int GROUP_SIZE = 6;

  function automatic int group_of(int word);
    return (word == FLOOR_WORD) ? GROUPS - 1 : word / GROUP_SIZE;
  endfunction

  logic [GROUPS-1:0][PRICE_W-1:0] head_price_copy;
  logic [GROUPS-1:0]              compare_valid_copy;
  logic [GROUPS-1:0]              compare_set_copy;
  logic [GROUPS-1:0]              compare_delete_copy;
  logic [GROUPS-1:0]              compare_clear_copy;
  logic [GROUPS-1:0]              op_better;        // op word in the update stage against the head price
  logic [GROUPS-1:0]              op_same;
  logic [GROUPS-1:0]              equal_found;      // registered any_equal
  logic [GROUPS-1:0]              zero_copy;
  logic [GROUPS-1:0][WORD_W-1:0]  op_word_copy;
  logic [GROUPS-1:0]              read_enable_copy;
  logic [GROUPS-1:0][SYM_W-1:0]   read_address_copy;
  logic [GROUPS-1:0]              write_enable_copy;
  logic [GROUPS-1:0][SYM_W-1:0]   write_address_copy;
  logic [GROUPS-1:0]              fix_swap_copy;
  logic [GROUPS-1:0]              fix_xor_copy;
  logic [GROUPS-1:0][3:0]         fix_tap_copy;
  logic [GROUPS-1:0]              fix_from_better_copy;
  logic [GROUPS-1:0]              fix_from_worse_copy;
  logic [GROUPS-1:0]              pending_clear_copy;
  logic [GROUPS-1:0]              pending_clear_all_copy;
  logic [GROUPS-1:0][4:0]         fix_index_copy;
  logic [GROUPS-1:0]              stage_copy;
  logic [GROUPS-1:0]              load_copy;
  logic [GROUPS-1:0]              prefetch_clear_copy;
  logic [PRICE_W-1:0]             compare_price_floor;

  // Next values, formed in the control
  logic                 zero_next;
  logic [WORD_W-1:0]    op_word_next;
  logic                 read_enable_next;
  logic [SYM_W-1:0]     read_address_next;
  logic                 write_enable_next;
  logic [SYM_W-1:0]     write_address_next;
  logic                 fix_swap_next;
  logic                 fix_xor_next;
  logic [3:0]           fix_tap_next;
  logic                 fix_from_better_next;
  logic                 fix_from_worse_next;
  logic                 pending_clear_next;
  logic                 pending_clear_all_next;
  logic [4:0]           fix_index_next;
  logic                 op_better_next;
  logic                 op_same_next;
  logic                 any_equal;
  logic                 stage_ahead;
  logic                 open_load_ahead;
  logic                 scrub_load_ahead;
  logic                 abandon_ahead;
  logic                 flush_late;       // a flush last cycle, which clears the prefetch word and pending flags

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_copy
    (* keep *)
    always_ff @(posedge clk_core) begin
      head_price_copy[g]        <= head_price;
      compare_valid_copy[g]     <= exec_update;
      compare_set_copy[g]       <= head_code == OP_SET;
      compare_delete_copy[g]    <= head_code == OP_DELETE;
      compare_clear_copy[g]     <= head_code == OP_CLEAR;
      op_better[g]              <= op_better_next;
      op_same[g]                <= op_same_next;
      equal_found[g]            <= any_equal;
      zero_copy[g]              <= zero_next;
      op_word_copy[g]           <= op_word_next;
      read_enable_copy[g]       <= read_enable_next;
      read_address_copy[g]      <= read_address_next;
      write_enable_copy[g]      <= write_enable_next;
      write_address_copy[g]     <= write_address_next;
      fix_swap_copy[g]          <= fix_swap_next;
      fix_xor_copy[g]           <= fix_xor_next;
      fix_tap_copy[g]           <= fix_tap_next;
      fix_from_better_copy[g]   <= fix_from_better_next;
      fix_from_worse_copy[g]    <= fix_from_worse_next;
      pending_clear_copy[g]     <= pending_clear_next;
      pending_clear_all_copy[g] <= pending_clear_all_next;
      fix_index_copy[g]         <= fix_index_next;
      stage_copy[g]             <= stage_ahead;
      load_copy[g]              <= open_load_ahead || scrub_load_ahead;
      prefetch_clear_copy[g]    <= open_load_ahead || scrub_load_ahead || abandon_ahead || flush_late || rst_core;
    end
  end

  // ---------------------------------------------------------------------------
  // READ PIPELINE CONTROL
  // ---------------------------------------------------------------------------
  // Each slice reads its word into a read stage every cycle, and its syndrome
  // is taken from that stage, so a row is known clean or not before it is
  // loaded. The prefetch word takes the stage only when told to and is
  // cleared after the load. The stage, the load and the prefetch clear reach
  // the slices through the group copies, so the control decides each of them
  // a cycle ahead (EARLY DECISIONS) and holds its own copy in a register.

  // A read never meets a write of the same row on one edge. An OPEN is fetched
  // only after the older ops of its symbol have left the queue and their commit
  // write is done, a scrub only with the queue empty, and no fetch runs during
  // an injected commit, a scrub write or the sweep.
  logic                 write_valid;
  logic                 write_monitor;
  logic [SYM_W-1:0]     write_addr;
  logic                 read_valid;
  logic                 ram_out_valid;     // RAM output holds the row read
  logic                 stage_valid;       // read stage holds it
  logic                 prefetch_valid;
  logic                 stage;             // decided last cycle, as are the loads
  logic                 open_load;
  logic                 load_row;

  logic                 reads_kill;
  logic                 ram_out_valid_next;
  logic                 stage_valid_next;
  logic                 prefetch_valid_next;

  assign read_enable_next  = fetch_start;
  // A scrub starts only with the queue empty, when no candidate is held.
  assign read_address_next = candidate_valid ? candidate_sym : scrub_sym;

  assign reads_kill          = rst_core || flush || scrub_abandon;
  assign ram_out_valid_next  = !reads_kill && read_valid;
  assign stage_valid_next    = !reads_kill && (ram_out_valid || stage_valid) && !stage;
  assign prefetch_valid_next = !reads_kill && (stage || (prefetch_valid && !load_row));

  always_ff @(posedge clk_core) begin
    read_valid     <= !reads_kill && fetch_start;
    ram_out_valid  <= ram_out_valid_next;
    stage_valid    <= stage_valid_next;
    prefetch_valid <= prefetch_valid_next;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      stage         <= 1'b0;
      open_load     <= 1'b0;
      scrub_load    <= 1'b0;
      scrub_abandon <= 1'b0;
      flush_late    <= 1'b0;
    end else begin
      flush_late    <= flush;
      stage         <= stage_ahead;
      open_load     <= open_load_ahead;
      scrub_load    <= scrub_load_ahead;
      scrub_abandon <= abandon_ahead;
    end
  end

  assign load_row = open_load || scrub_load;

  // ---------------------------------------------------------------------------
  // SLICES
  // ---------------------------------------------------------------------------

  logic [WORD_W-1:0]    row_word [ROW_WORDS];      // {check, price, qty}, floor word last
  logic [ROW_WORDS-1:0] row_used;                  // quantity not zero
  logic [ROW_WORDS-1:0] raw_reach;
  logic [ROW_WORDS-1:0] raw_equal;
  logic [ROW_WORDS-1:0] raw_better;
  logic [ROW_WORDS-1:0] raw_same;
  logic [ROW_WORDS-1:0] compare_reach;
  logic [ROW_WORDS-1:0] compare_equal;
  logic [ROW_WORDS-1:0] compare_full_word;
  logic [ROW_WORDS-1:0] compare_refused_word;
  logic [ROW_WORDS-1:0] pending;
  logic [7:0]           syndrome [ROW_WORDS];
  logic                 compare_full;
  logic                 compare_refused;
  logic                 floor_set;

  assign compare_full    = compare_full_word[LEVELS-1];
  assign compare_refused = compare_refused_word[FLOOR_WORD];
  assign floor_set       = row_used[FLOOR_WORD];

  // The floor's compare flags are formed but only its refused flag is used.
  logic unused_floor_flags;

  assign unused_floor_flags = &{1'b0, raw_reach[FLOOR_WORD], raw_equal[FLOOR_WORD], raw_better[FLOOR_WORD],
                                raw_same[FLOOR_WORD], compare_reach[FLOOR_WORD], compare_equal[FLOOR_WORD]};

  for (genvar w = 0; w < ROW_WORDS; w++) begin : g_slice
    localparam int G = group_of(w);

    logic              better_raw_reach;
    logic              better_raw_equal;
    logic              better_raw_better;
    logic              better_raw_same;
    logic              better_compare_reach;
    logic [WORD_W-1:0] better_word;
    logic              better_used;
    logic              worse_raw_reach;
    logic              worse_raw_equal;
    logic [WORD_W-1:0] worse_word;
    logic              worse_used;

    if (w == 0) begin : g_best
      assign better_raw_reach     = 1'b0;
      assign better_raw_equal     = 1'b0;
      assign better_raw_better    = 1'b0;
      assign better_raw_same      = 1'b0;
      assign better_compare_reach = 1'b0;
      assign better_word          = '0;
      assign better_used          = 1'b0;
    end else begin : g_better
      assign better_raw_reach     = raw_reach[w-1];
      assign better_raw_equal     = raw_equal[w-1];
      assign better_raw_better    = raw_better[w-1];
      assign better_raw_same      = raw_same[w-1];
      assign better_compare_reach = compare_reach[w-1];
      assign better_word          = row_word[w-1];
      assign better_used          = row_used[w-1];
    end

    // Level 23 sees an empty level below it in the compare, and the floor
    // word only in a fix swap.
    if (w == FLOOR_WORD) begin : g_last
      assign worse_raw_reach = 1'b1;
      assign worse_raw_equal = 1'b0;
      assign worse_word      = '0;
      assign worse_used      = 1'b0;
    end else if (w == LEVELS - 1) begin : g_worst
      assign worse_raw_reach = 1'b1;
      assign worse_raw_equal = 1'b0;
      assign worse_word      = row_word[w+1];
      assign worse_used      = row_used[w+1];
    end else begin : g_worse
      assign worse_raw_reach = raw_reach[w+1];
      assign worse_raw_equal = raw_equal[w+1];
      assign worse_word      = row_word[w+1];
      assign worse_used      = row_used[w+1];
    end

    book_slice #(.SIDE(SIDE), .INDEX(w)) slice (
      .clk_core,
      .read_enable          (read_enable_copy[G]),
      .read_address         (read_address_copy[G]),
      .write_enable         (write_enable_copy[G]),
      .write_address        (write_address_copy[G]),
      .stage                (stage_copy[G]),
      .prefetch_clear       (prefetch_clear_copy[G]),
      .pending_clear        (pending_clear_copy[G]),
      .pending_clear_all    (pending_clear_all_copy[G]),
      .fix_index            (fix_index_copy[G]),
      .pending              (pending[w]),
      .syndrome             (syndrome[w]),
      .head_price           (head_price_copy[G]),
      .op_better            (op_better[G]),
      .op_same              (op_same[G]),
      .better_raw_reach,
      .better_raw_equal,
      .better_raw_better,
      .better_raw_same,
      .worse_raw_reach,
      .worse_raw_equal,
      .raw_reach            (raw_reach[w]),
      .raw_equal            (raw_equal[w]),
      .raw_better           (raw_better[w]),
      .raw_same             (raw_same[w]),
      .compare_reach        (compare_reach[w]),
      .compare_equal        (compare_equal[w]),
      .compare_full         (compare_full_word[w]),
      .compare_refused      (compare_refused_word[w]),
      .compare_valid        (compare_valid_copy[G]),
      .compare_set          (compare_set_copy[G]),
      .compare_delete       (compare_delete_copy[G]),
      .compare_clear        (compare_clear_copy[G]),
      .compare_price        (compare_price_floor),
      .refused              (compare_refused),
      .full                 (compare_full),
      .better_compare_reach,
      .load                 (load_copy[G]),
      .zero                 (zero_copy[G]),
      .equal_found          (equal_found[G]),
      .fix_swap             (fix_swap_copy[G]),
      .fix_xor              (fix_xor_copy[G]),
      .fix_tap              (fix_tap_copy[G]),
      .fix_from_better      (fix_from_better_copy[G]),
      .fix_from_worse       (fix_from_worse_copy[G]),
      .op_word              (op_word_copy[G]),
      .better_word,
      .better_used,
      .worse_word,
      .worse_used,
      .row_word             (row_word[w]),
      .row_used             (row_used[w])
    );
  end

  // ---------------------------------------------------------------------------
  // ROW OPS
  // ---------------------------------------------------------------------------

  logic               row_open;
  logic [SYM_W-1:0]   row_sym;
  logic               row_corrected;
  logic               row_dbe;
  logic               row_reported;    // a report of the row's symbol is kept
  logic               forward_valid;   // working row equals book RAM for forward_sym
  logic [SYM_W-1:0]   forward_sym;
  logic               fix_active;      // row loaded and not yet known clean
  logic               fix_hold;        // a fix holds the head
  logic               fix_single_found;
  logic               fix_double_found;

  // Head op decode
  logic exec_enable;
  logic open_forward;
  logic abort_now;
  logic abort_hold;
  logic forward_match;
  logic head_update;
  logic compare_valid;

  // Everything that holds the head, but a fix in progress, is registered in
  // exec_clear from its next value, which keeps the pop and the early
  // decisions behind it short.
  logic exec_clear;                         // no sweep, load check, injected commit or scrub

  assign exec_enable   = head_valid && exec_clear && !rst_core && !fix_hold;
  assign head_update   = head_code == OP_SET || head_code == OP_DELETE || head_code == OP_CLEAR;
  assign forward_match = forward_valid && forward_sym == head_sym;

  // Row ops issue every second cycle, so the compare of one overlaps the update of the one before.
  // A row op leaves the head no sooner than the cycle after it became the
  // head, which lets the group copies of the head price be registered from
  // the head register, off the pop.
  logic head_held;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      head_held <= 1'b0;
    else
      head_held <= head_valid && !pop;
  end

  assign exec_update   = exec_enable && head_update && !compare_valid && head_held;
  assign open_forward  = exec_enable && head_code == OP_OPEN && head_forward && forward_match;
  assign flush         = exec_enable && head_code == OP_OPEN && head_forward && !forward_match;
  assign commit_now    = exec_enable && head_code == OP_COMMIT && !res_valid && !commit_first && !commit_second;
  assign abort_now     = exec_enable && head_code == OP_ABORT && !abort_hold;
  assign pop           = open_forward || open_load || exec_update || commit_now || abort_now;

  // Compare stage registers of the control
  logic               compare_set;
  logic               compare_delete;
  logic               compare_clear;
  logic [PRICE_W-1:0] compare_price;
  logic [QTY_W-1:0]   compare_qty;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      compare_valid <= 1'b0;
    else
      compare_valid <= exec_update;

    compare_set         <= head_code == OP_SET;
    compare_delete      <= head_code == OP_DELETE;
    compare_clear       <= head_code == OP_CLEAR;
    compare_price       <= head_price;
    compare_qty         <= head_qty;
    compare_price_floor <= head_price;
  end

  // The op word that the update stage writes is the compare price of the op
  // before, and the next row op has then been the head for a cycle, so the
  // two are compared a cycle early.
  assign op_better_next = at_or_better(head_price, compare_price);
  assign op_same_next   = head_price == compare_price;

  // Select stage flags of the control. any_equal is gathered from the 24
  // levels here and applied by every slice in the update stage, so no cycle
  // both gathers from and broadcasts to the whole row.
  logic setting;
  logic delete_seen;
  logic refuse_seen;
  logic drop_seen;
  logic update_valid;

  assign setting   = compare_valid && compare_set && !compare_refused;
  assign any_equal = |compare_equal[LEVELS-1:0];

  logic [7:0] op_check;

  // verilator lint_off PINCONNECTEMPTY
  secded72 op_encoder (
    .data         ({compare_price, compare_qty}),
    .check        (op_check),
    .read_data    (64'd0),
    .syndrome     (8'd0),
    .corrected    (),
    .single_error (),
    .double_error ()
  );
  // verilator lint_on PINCONNECTEMPTY

  always_ff @(posedge clk_core) begin
    delete_seen <= compare_valid && compare_delete;
    refuse_seen <= compare_valid && compare_set && compare_refused;
    drop_seen   <= setting && compare_full;

    if (rst_core)
      update_valid <= 1'b0;
    else
      update_valid <= compare_valid && !compare_clear;
  end

  // Row state
  logic [SYM_W-1:0] commit_sym;
  logic             commit_corrected;
  logic             commit_dbe;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      row_open      <= 1'b0;
      row_sym       <= '0;
      row_corrected <= 1'b0;
      row_dbe       <= 1'b0;
      row_reported  <= 1'b0;
      forward_valid <= 1'b0;
      forward_sym   <= '0;
    end else begin
      if (open_forward || open_load) begin
        row_open      <= 1'b1;
        row_sym       <= head_sym;
        row_corrected <= 1'b0;
        row_dbe       <= report_head;
        row_reported  <= report_kept;
        forward_valid <= 1'b0;
      end
      if (scrub_load) begin
        row_corrected <= 1'b0;
        row_dbe       <= 1'b0;
      end
      if (fix_single_found)
        row_corrected <= 1'b1;
      if (fix_double_found)
        row_dbe <= 1'b1;
      if (commit_now) begin
        row_open      <= 1'b0;
        forward_valid <= !inject_now;
        forward_sym   <= row_sym;
      end
      if (abort_now) begin
        row_open      <= 1'b0;
        forward_valid <= 1'b0;
      end
      if (scrub_start)
        forward_valid <= 1'b0;
    end

    if (commit_now) begin
      commit_sym       <= row_sym;
      commit_corrected <= row_corrected;
      commit_dbe       <= row_dbe;
    end
  end

  // ---------------------------------------------------------------------------
  // CHECK AND FIX
  // ---------------------------------------------------------------------------
  // Each slice flags a non-zero syndrome when its word is staged. The first
  // flagged word, lowest level first, travels to the decoder on a chain
  // registered once per group: groups 0 and 1 from the level 0 end, the floor
  // and group 3 from the other, and group 2 joins them at the decoder. A fix
  // swaps the word onto its tap through the neighbour paths, XORs the
  // decoder's flip mask into the tap from the op word broadcast, and swaps it
  // back. A double-bit error empties the row instead.
  //
  // Nothing waits on the chain unless a flag is set: a registered OR per
  // group settles one cycle before the chain, and a row with no flag is
  // released on it in the cycle it settles, two cycles after the load when
  // the row was staged just before.

  localparam int CHAIN_SETTLE = 3;         // cycles after a flag changes until the chain shows it
  localparam int ANY_SETTLE   = 2;

  // Where each word is fixed: its tap and the side of the tap it sits on.
  // The table keeps the fix free of arithmetic on the word index.
  typedef struct packed {
    logic       in_row;
    logic [3:0] tap;
    logic       from_better;             // the word is its tap's better neighbour
    logic       from_worse;
  } place_t;

  function automatic place_t place_of(int word);
    place_t place;
    place.in_row      = word < ROW_WORDS;
    place.tap         = 4'((word + 1) / 3);
    place.from_better = word < ROW_WORDS && word % 3 == 2;
    place.from_worse  = word < ROW_WORDS && word % 3 == 1;
    return place;
  endfunction

  function automatic logic [32*$bits(place_t)-1:0] build_places();
    logic [32*$bits(place_t)-1:0] places;
    for (int word = 0; word < 32; word++)
      places[word*$bits(place_t) +: $bits(place_t)] = place_of(word);
    return places;
  endfunction

  localparam logic [32*$bits(place_t)-1:0] PLACES = build_places();

  place_t inject_active_place;              // copied at the commit, so a register write cannot change it midway

  typedef struct packed {
    logic       valid;
    logic [4:0] index;
    place_t     place;
    logic       double_error;
    logic [7:0] syndrome;
  } chain_t;

  chain_t [GROUPS-1:0] group_first;
  chain_t              chain_low;          // groups 0 and 1
  chain_t              chain_low_start;    // group 0
  chain_t              chain_high;         // group 3 and the floor
  chain_t              chain_high_start;   // the floor
  chain_t              chain_middle;       // group 2
  chain_t              pick;

  for (genvar g = 0; g < GROUPS; g++) begin : g_first
    always_comb begin
      chain_t first;
      first = '0;
      for (int w = ROW_WORDS - 1; w >= 0; w--)
        if (group_of(w) == g && pending[w]) begin
          first.valid    = 1'b1;
          first.index    = 5'(w);
          first.place    = place_of(w);
          first.syndrome = syndrome[w];
        end
      group_first[g] = first;
    end
  end

  // The three words that reach the pick are classified as they are
  // registered, so the accept does not wait for the decoder.
  chain_t chain_low_next;
  chain_t chain_high_next;
  logic   low_double;
  logic   middle_double;
  logic   high_double;

  assign chain_low_next  = chain_low_start.valid ? chain_low_start : group_first[1];
  assign chain_high_next = group_first[3].valid ? group_first[3] : chain_high_start;

  // verilator lint_off PINCONNECTEMPTY
  secded72 low_classifier (
    .data (64'd0), .check (), .read_data (64'd0), .syndrome (chain_low_next.syndrome),
    .corrected (), .single_error (), .double_error (low_double)
  );

  secded72 middle_classifier (
    .data (64'd0), .check (), .read_data (64'd0), .syndrome (group_first[2].syndrome),
    .corrected (), .single_error (), .double_error (middle_double)
  );

  secded72 high_classifier (
    .data (64'd0), .check (), .read_data (64'd0), .syndrome (chain_high_next.syndrome),
    .corrected (), .single_error (), .double_error (high_double)
  );
  // verilator lint_on PINCONNECTEMPTY

  always_ff @(posedge clk_core) begin
    chain_low_start  <= group_first[0];
    chain_low        <= chain_low_next;
    chain_high_start <= group_first[GROUPS-1];
    chain_high       <= chain_high_next;
    chain_middle     <= group_first[2];

    chain_low.double_error    <= low_double;
    chain_middle.double_error <= middle_double;
    chain_high.double_error   <= high_double;
  end

  assign pick = chain_low.valid ? chain_low : chain_middle.valid ? chain_middle : chain_high;

  // Settling counts, restarted whenever a flag can change
  logic [1:0] chain_wait;
  logic [1:0] any_wait;
  logic       flags_change;
  logic       chain_ready;
  logic       any_ready;

  assign chain_ready = chain_wait == '0;
  assign any_ready   = any_wait == '0;

  // Decoder
  logic [63:0]       flip_data;
  logic              flip_double;
  logic [WORD_W-1:0] flip_mask;

  // verilator lint_off PINCONNECTEMPTY
  secded72 decoder (
    .data         (64'd0),
    .check        (),
    .read_data    (64'd0),
    .syndrome     (pick.syndrome),
    .corrected    (flip_data),
    .single_error (),
    .double_error ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // A flipped check bit shows as a syndrome of weight one.
  assign flip_double = pick.double_error;

  assign flip_mask = {((pick.syndrome & (pick.syndrome - 8'd1)) == 8'h00) ? pick.syndrome : 8'h00, flip_data};

  // Fix engine. A fix or an injection is accepted in cycle A; the slices
  // register their selects in A+1 and apply them in A+2. A word beside a tap
  // is swapped in A+2, XORed in A+3 and swapped back in A+4, a tap word is
  // XORed in A+2.
  logic              fix_accept;       // fix of the picked word
  logic              inject_accept;    // injection of a committed row
  logic              engine_accept;
  logic              engine_busy;
  logic [3:0]        engine_step;      // A+1 to A+4
  logic              engine_swap;      // the accepted word sits beside its tap
  logic [WORD_W-1:0] engine_mask;
  logic              row_fixed;        // a fix ran on this row
  logic              fix_done;
  logic              writeback;
  place_t            accept_place;
  logic [WORD_W-1:0] accept_mask;
  logic [4:0]        scrub_fixed;
  logic              scrub_double;

  assign engine_busy   = |engine_step;
  assign fix_accept    = fix_active && chain_ready && pick.valid && !engine_busy;
  assign fix_done      = fix_active && !fix_hold;
  assign engine_accept = fix_accept || inject_accept;
  assign accept_place  = inject_accept ? inject_active_place : pick.place;
  assign accept_mask   = inject_accept ? inject_active_mask : flip_mask;

  assign flags_change    = stage || pending_clear_all_next || fix_accept;
  assign fix_active_next = !scrub_abandon && (load_row || (fix_active && !fix_done));

  // The row is held while a fix is active and the engine is busy, the flags
  // have not settled, or a group shows a pending word. The hold is registered
  // from its next value, the groups' pending flags included, so that the pop
  // starts from one flop instead of the gather of the groups.
  logic engine_busy_next;
  logic any_ready_next;
  logic any_pending_next;

  assign engine_busy_next = (|engine_step[2:0]) || engine_accept;
  assign any_ready_next   = !flags_change && any_wait <= 2'd1;

  always_comb begin
    any_pending_next = 1'b0;
    for (int g = 0; g < GROUPS; g++)
      any_pending_next = any_pending_next | group_first[g].valid;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core)
      fix_hold <= 1'b0;
    else
      fix_hold <= fix_active_next && (engine_busy_next || !any_ready_next || any_pending_next);
  end

  always_ff @(posedge clk_core) begin
    if (rst_core || flags_change) begin
      chain_wait <= 2'(CHAIN_SETTLE);
      any_wait   <= 2'(ANY_SETTLE);
    end else begin
      if (!chain_ready)
        chain_wait <= chain_wait - 2'd1;
      if (!any_ready)
        any_wait <= any_wait - 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core || scrub_abandon) begin
      fix_active       <= 1'b0;
      engine_step      <= '0;
      row_fixed        <= 1'b0;
      fix_single_found <= 1'b0;
      fix_double_found <= 1'b0;
      writeback        <= 1'b0;
    end else begin
      engine_step      <= {engine_step[2:0], engine_accept};
      fix_single_found <= fix_accept && !flip_double;
      fix_double_found <= fix_accept && flip_double;
      writeback        <= fix_done && row_fixed && !scrub_busy;

      fix_active <= fix_active_next;
      if (load_row)
        row_fixed <= 1'b0;
      if (fix_accept)
        row_fixed <= 1'b1;
    end

    if (engine_accept) begin
      engine_mask   <= accept_mask;
      engine_swap   <= accept_place.from_better || accept_place.from_worse;
    end
  end

  // Group controls of the fix. A swap is its own inverse, so the swap back
  // repeats it.
  logic [3:0] accept_tap;
  logic       accept_from_better;
  logic       accept_from_worse;
  logic       accept_in_row;
  logic       accept_swap;

  assign accept_tap         = accept_place.tap;
  assign accept_from_better = accept_place.from_better;
  assign accept_from_worse  = accept_place.from_worse;
  assign accept_in_row      = accept_place.in_row;
  assign accept_swap        = accept_place.from_better || accept_place.from_worse;

  logic [3:0] engine_tap;
  logic       engine_from_better;
  logic       engine_from_worse;

  always_ff @(posedge clk_core) begin
    if (engine_accept) begin
      engine_tap         <= accept_tap;
      engine_from_better <= accept_from_better;
      engine_from_worse  <= accept_from_worse;
    end
  end

  logic engine_live;                        // accepted word is in the row and no double error

  always_ff @(posedge clk_core) begin
    if (engine_accept)
      engine_live <= accept_in_row && !(fix_accept && flip_double);
  end

  assign fix_tap_next         = engine_accept ? accept_tap : engine_tap;
  assign fix_from_better_next = engine_accept ? accept_from_better : engine_from_better;
  assign fix_from_worse_next  = engine_accept ? accept_from_worse : engine_from_worse;
  assign fix_swap_next        = (engine_accept && accept_in_row && !(fix_accept && flip_double) && accept_swap)
                                || (engine_step[1] && engine_live && engine_swap);
  assign fix_xor_next         = (engine_accept && accept_in_row && !(fix_accept && flip_double) && !accept_swap)
                                || (engine_step[0] && engine_live && engine_swap);
  assign pending_clear_next     = fix_accept;
  assign pending_clear_all_next = (fix_accept && flip_double) || rst_core || flush_late || scrub_abandon;
  assign fix_index_next         = pick.index;

  // The op word carries the flip mask while an XOR is due.
  logic engine_mask_due;

  assign engine_mask_due = engine_step[0] || engine_step[1];
  assign op_word_next    = engine_mask_due ? engine_mask : {op_check, compare_price, compare_qty};
  assign zero_next       = rst_core || sweeping || (fix_accept && flip_double);

  // ---------------------------------------------------------------------------
  // INJECTION
  // ---------------------------------------------------------------------------
  // An injected commit runs the fix engine on the committed row once the
  // result has been taken, with the injection mask in place of a decoded
  // one, and writes the row when the word is back in place.

  logic inject_commit;                      // from the COMMIT to the end of its write
  logic inject_write;

  assign inject_now         = inject_live && !prefetch_valid;
  assign inject_busy        = inject_commit;
  assign inject_accept      = commit_second && inject_commit;
  assign inject_write       = engine_step[3] && inject_commit;
  assign inject_commit_next = (commit_now && inject_now) || (inject_commit && !inject_write);

  always_ff @(posedge clk_core) begin
    if (rst_core)
      inject_commit <= 1'b0;
    else
      inject_commit <= inject_commit_next;

    if (commit_now && inject_now) begin
      inject_active_place <= PLACES[inject_word*$bits(place_t) +: $bits(place_t)];
      inject_active_mask <= inject_mask;
    end
  end

  // ---------------------------------------------------------------------------
  // FETCH AND SCRUB CONTROL
  // ---------------------------------------------------------------------------

  logic [5:0] scrub_timer;
  logic       scrub_due;
  logic       pipeline_empty;
  logic       fetch_ready;
  logic       row_quiet;

  // The fetch candidate is registered, which keeps the queue scan off the
  // fetch. An OPEN found by the scan is then fetched two cycles after the
  // older ops of its symbol left the queue, so its read comes after their
  // commit write. An OPEN pushed with no op of its symbol queued, popping
  // ones included, and no older OPEN to fetch becomes the candidate at once.
  logic push_candidate;
  logic push_clear;

  always_comb begin
    push_clear = 1'b1;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++)
      if (queue_used[slot] && queue_sym[slot] == op_sym)
        push_clear = 1'b0;
  end

  assign push_candidate = push && op_code == OP_OPEN && !push_forward && push_clear && !fetch_found && !flush;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= push_candidate || (fetch_clear && !fetch_start && !flush);
    candidate_slot <= push_candidate ? queue_tail : fetch_slot;
    candidate_sym  <= push_candidate ? op_sym : fetch_sym;
  end

  assign pipeline_empty = !read_valid && !ram_out_valid && !stage_valid && !prefetch_valid;
  // A read started in the cycle of a flush is dropped with the flush, and
  // the flush empties the candidate, so the fetch does not wait for it.
  assign fetch_ready    = ((!read_valid && !ram_out_valid && !stage_valid) || stage)
                          && !scrub_busy && !scrub_write && !sweeping && !rst_core && !inject_busy;
  assign row_quiet      = !row_open && !compare_valid && !update_valid && !fix_active && engine_step == '0
                          && !commit_first && !commit_second && !inject_busy && !writeback && !write_valid;

  assign scrub_start = fetch_ready && scrub_due && pipeline_empty && !(|queue_used) && !op_valid
                       && !head_valid && row_quiet && !report_valid;
  assign fetch_start = scrub_start || (fetch_ready && candidate_valid);

  // A scrub gives way to any op that reaches the head before its write. Its
  // reads and fixes are dropped and the same symbol is scrubbed again later.
  assign scrub_write       = scrub_busy && scrub_loaded && !fix_active && !head_valid;
  assign scrub_kept        = scrub_busy && !scrub_abandon && !scrub_write;
  assign scrub_busy_next   = scrub_start || scrub_kept;
  assign scrub_loaded_next = !scrub_abandon && !scrub_write && (scrub_loaded || scrub_load);

  // ---------------------------------------------------------------------------
  // EARLY DECISIONS
  // ---------------------------------------------------------------------------
  // The stage, the loads and the scrub abandon for the next cycle are taken
  // here from the next state of the reads, the scrub and the queue head. The
  // head for the next cycle is the op behind it when it pops now. An op pushed
  // now is left out, because no row of it can be read by then.
  //
  // An OPEN is staged while it is the head, or while only a COMMIT or an
  // ABORT stands before it, so that no row operation runs between the
  // staging and its load. A COMMIT counts only with no injection armed, and a
  // COMMIT acts on the arm a cycle late (inject_live) for the same reason.
  //
  // The row counts as busy next cycle while a fix is active now, even when
  // the fix ends now. This costs a cycle only to a message with no row op.
  // A scrub that starts now is left out, which keeps the scrub's start off
  // these paths: it starts only with no op queued and no read in flight, so
  // nothing can be staged, loaded or abandoned next cycle anyway. For the
  // same reason a flush now is left out of the next state of the reads (the
  // head is then a forwarded OPEN, and no op stands before the next OPEN),
  // and a scrub that is kept busy sees the head of the next cycle without a
  // pop, since no op leaves the head while it runs. An injected commit counts
  // as soon as its COMMIT is the head, popping or not.
  //
  // Each decision is formed twice, for a head that pops now and for one that
  // stays, and the pop only picks between them. The kept nets hold that
  // shape through synthesis, so the pop is one LUT away from the group copies.
  logic                   decide_kill;
  logic                   decide_ram_out;
  logic                   decide_stage_valid;
  logic                   decide_prefetch;
  logic                   op_arriving;
  logic [2:0]             head_second;
  logic [QUEUE_DEPTH-1:0] slot_open;       // an OPEN to be loaded
  logic [QUEUE_DEPTH-1:0] slot_closes;     // a COMMIT with no arm, or an ABORT
  logic                   head_open;
  logic                   head_closes;
  logic                   row_busy_ahead;
  logic                   stage_scrub_ahead;
  (* keep *) logic        stage_base;
  (* keep *) logic        load_base;
  (* keep *) logic        stage_if_pop;
  (* keep *) logic        stage_if_stay;
  (* keep *) logic        load_if_pop;
  (* keep *) logic        load_if_stay;

  assign decide_kill        = rst_core || scrub_abandon;
  assign decide_ram_out     = !decide_kill && read_valid;
  assign decide_stage_valid = !decide_kill && (ram_out_valid || stage_valid) && !stage;
  assign decide_prefetch    = !decide_kill && (stage || (prefetch_valid && !load_row));
  assign op_arriving        = head_valid || push;
  assign head_second        = queue_head + 3'd2;

  always_comb
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      slot_open[slot]   = queue_used[slot] && queue_code[slot] == OP_OPEN && !queue_forward[slot];
      slot_closes[slot] = queue_used[slot] && ((queue_code[slot] == OP_COMMIT && !inject_armed)
                                               || queue_code[slot] == OP_ABORT);
    end

  assign head_open   = head_valid && head_code == OP_OPEN && !head_forward;
  assign head_closes = head_valid && ((head_code == OP_COMMIT && !inject_armed) || head_code == OP_ABORT);

  assign row_busy_ahead    = load_row || fix_active_next || (inject_commit && !inject_write)
                             || (head_valid && head_code == OP_COMMIT && inject_now);
  assign abandon_ahead     = scrub_kept && op_arriving;
  assign stage_scrub_ahead = scrub_kept && !scrub_loaded_next && !abandon_ahead;
  assign scrub_load_ahead  = scrub_kept && !scrub_loaded_next && decide_prefetch && !op_arriving
                             && !row_busy_ahead;

  assign stage_base    = (decide_ram_out || decide_stage_valid) && !decide_prefetch && !row_busy_ahead;
  assign stage_if_pop  = stage_base && !scrub_kept
                         && (slot_open[head_after] || (slot_closes[head_after] && slot_open[head_second]));
  assign stage_if_stay = stage_base && ((!scrub_kept && (head_open || (head_closes && slot_open[head_after])))
                                        || stage_scrub_ahead);
  assign stage_ahead   = pop ? stage_if_pop : stage_if_stay;

  assign load_base       = decide_prefetch && !row_busy_ahead && !scrub_kept && !sweeping;
  assign load_if_pop     = load_base && slot_open[head_after];
  assign load_if_stay    = load_base && head_open;
  assign open_load_ahead = pop ? load_if_pop : load_if_stay;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      scrub_timer  <= '0;
      scrub_due    <= 1'b0;
      scrub_busy   <= 1'b0;
      scrub_loaded <= 1'b0;
      scrub_sym    <= '0;
      scrub_fixed  <= '0;
      scrub_double <= 1'b0;
    end else begin
      scrub_timer <= scrub_timer + 6'd1;
      if (scrub_timer == 6'(SCRUB_PERIOD - 1))
        scrub_due <= 1'b1;

      scrub_busy   <= scrub_busy_next;
      scrub_loaded <= scrub_loaded_next;

      if (scrub_start) begin
        scrub_due    <= 1'b0;
        scrub_fixed  <= '0;
        scrub_double <= 1'b0;
      end
      if (scrub_busy && fix_single_found)
        scrub_fixed <= scrub_fixed + 5'd1;
      if (scrub_busy && fix_double_found)
        scrub_double <= 1'b1;

      if (scrub_abandon)
        scrub_due <= 1'b1;
      if (scrub_write)
        scrub_sym <= scrub_sym + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // DOUBLE-BIT REPORTS
  // ---------------------------------------------------------------------------
  // A double-bit error found by a scrub, or at an OPEN whose message aborts,
  // is kept in the report store from its scrub write or ABORT until the
  // merge's scrub-clear unit of its symbol opens. Every OPEN of the symbol up
  // to then reports the error, and each OPEN of it pushed after the merge took
  // the report is marked as the unit. Reports go to the merge one at a time,
  // lowest slot first. A symbol has one report at most, because a scrub starts
  // only with the store empty and an ABORT of a reported symbol raises none.
  //
  // Seven slots hold every report that can be live at once behind the merge's
  // queue and credits, so the ABORT that would wait for a free slot is never
  // reached with the merge in front. The derivation is in the microarchitecture
  // notes (Errors and scrubs).
  localparam int REPORTS = 7;

  logic [REPORTS-1:0] report_used;
  logic [REPORTS-1:0] report_taken;        // the merge has taken it
  logic [REPORTS-1:0] report_shown;        // on the port now
  logic [SYM_W-1:0]   report_sym [REPORTS];
  logic [REPORTS-1:0] report_of_push;      // taken report of the op being pushed
  logic [REPORTS-1:0] report_of_head;
  logic [REPORTS-1:0] report_waiting;
  logic [REPORTS-1:0] report_slot;         // lowest free slot
  logic [REPORTS-1:0] report_next;         // lowest slot waiting for the port
  logic [REPORTS-1:0] report_freed;
  logic [REPORTS-1:0] report_used_next;
  logic               report_full;
  logic               report_new;
  logic [SYM_W-1:0]   report_new_sym;
  logic               report_take;
  logic               report_load;

  always_comb
    for (int slot = 0; slot < REPORTS; slot++) begin
      report_of_push[slot] = report_used[slot] && report_taken[slot] && report_sym[slot] == op_sym;
      report_of_head[slot] = report_used[slot] && report_sym[slot] == head_sym;
    end

  assign report_valid   = report_used != '0;
  assign report_head    = report_of_head != '0;
  assign report_kept    = (report_of_head & ~report_freed) != '0;
  assign push_unit      = op_code == OP_OPEN && report_of_push != '0;
  assign abort_report   = abort_now && row_dbe && !row_reported;
  assign abort_hold     = head_code == OP_ABORT && row_dbe && !row_reported && report_full;
  assign report_new     = (scrub_write && row_dbe) || abort_report;
  assign report_new_sym = scrub_write ? scrub_sym : row_sym;
  assign report_slot    = ~report_used & (report_used + 1'b1);
  assign report_waiting = report_used & ~report_taken & ~report_shown;
  assign report_next    = report_waiting & (~report_waiting + 1'b1);
  assign report_freed   = ((open_forward || open_load) && head_unit) ? report_of_head & report_taken : '0;
  assign report_take    = scrub_dbe_valid && scrub_dbe_ready;
  assign report_used_next = (report_used & ~report_freed) | (report_new ? report_slot : '0);
  assign report_load    = !scrub_dbe_valid || report_take;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      report_used     <= '0;
      report_full     <= 1'b0;
      report_taken    <= '0;
      report_shown    <= '0;
      scrub_dbe_valid <= 1'b0;
      scrub_dbe_sym   <= '0;
    end else begin
      report_used  <= report_used_next;
      report_full  <= &report_used_next;
      report_taken <= (report_taken & ~report_freed & ~report_slot) | (report_take ? report_shown : '0);

      if (report_load) begin
        scrub_dbe_valid <= report_next != '0 || report_new;
        report_shown    <= (report_next != '0) ? report_next : report_new ? report_slot : '0;
        for (int slot = 0; slot < REPORTS; slot++)
          if (report_next[slot])
            scrub_dbe_sym <= report_sym[slot];
        if (report_next == '0 && report_new)
          scrub_dbe_sym <= report_new_sym;
      end
    end

    for (int slot = 0; slot < REPORTS; slot++)
      if (report_new && report_slot[slot])
        report_sym[slot] <= report_new_sym;
  end

  // ---------------------------------------------------------------------------
  // WRITE PORT
  // ---------------------------------------------------------------------------
  // The RAM takes the working row as it stands in the write cycle, check bits
  // included. The row stays zero while the reset sweep runs.

  // The first sweep write waits a cycle, until the row has been emptied
  // through the group copies of the zero flag.
  logic [SYM_W-1:0] sweep_addr;
  logic             sweep_wait;
  logic             sweep_last;

  assign write_enable_next  = (sweeping && !sweep_wait) || (commit_first && !inject_commit) || scrub_write
                              || writeback || inject_write;
  assign write_address_next = sweeping ? sweep_addr : scrub_write ? scrub_sym
                              : (commit_first || inject_write) ? commit_sym : row_sym;

  assign sweep_last = sweeping && !sweep_wait && sweep_addr == SYM_W'(NUM_SYMBOLS - 1);

  always_ff @(posedge clk_core) begin
    if (rst_core)
      exec_clear <= 1'b0;
    else
      exec_clear <= !(sweeping && !sweep_last) && !(load_row && !scrub_abandon) && !inject_commit_next
                    && !scrub_busy_next;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      sweeping      <= 1'b1;
      sweep_wait    <= 1'b1;
      sweep_addr    <= '0;
      write_valid   <= 1'b0;
      write_monitor <= 1'b0;
      commit_first  <= 1'b0;
      commit_second <= 1'b0;
    end else begin
      sweep_wait <= 1'b0;
      if (sweep_last)
        sweeping <= 1'b0;
      if (sweeping && !sweep_wait)
        sweep_addr <= sweep_addr + 1'b1;

      commit_first  <= commit_now;
      commit_second <= commit_first;

      write_valid   <= write_enable_next;
      write_monitor <= (commit_first && !inject_commit) || inject_write;
    end

    write_addr <= write_address_next;
  end

  for (genvar w = 0; w < ROW_WORDS; w++) begin : g_monitor_word
    assign mon_wr_words[w*WORD_W +: WORD_W] = row_word[w];
  end

  assign mon_wr_en    = write_valid && write_monitor;
  assign mon_wr_sym   = write_addr;

  // ---------------------------------------------------------------------------
  // RESULT
  // ---------------------------------------------------------------------------

  // Used levels always come first, so the count is the position of the first
  // empty level. A running sum here would become a chain of 24 adders.
  logic [4:0] used_count;

  always_comb begin
    used_count = '0;
    for (int level = 0; level < LEVELS; level++)
      if (row_used[level] && (level == LEVELS - 1 || !row_used[(level + 1) % LEVELS]))
        used_count = used_count | 5'(level + 1);
  end

  always_ff @(posedge clk_core) begin
    if (rst_core)
      res_valid <= 1'b0;
    else if (commit_second)
      res_valid <= 1'b1;
    else if (res_ready)
      res_valid <= 1'b0;

    if (commit_second) begin
      res_sym       <= commit_sym;
      for (int level = 0; level < PUB_LEVELS; level++)
        res_levels[level*64 +: 64] <= row_word[level][63:0];
      res_count     <= used_count;
      res_truncated <= floor_set;
      res_short     <= floor_set && !row_used[PUB_LEVELS-1];
      res_corrected <= commit_corrected;
      res_dbe       <= commit_dbe;
    end
  end

  // ---------------------------------------------------------------------------
  // COUNTERS AND REGISTERS
  // ---------------------------------------------------------------------------

  logic [31:0] counter [8];
  logic [4:0]  counter_step [8];

  // Steps are registered, which keeps the counter adders off the select stage.
  always_ff @(posedge clk_core) begin
    counter_step[COUNT_SETS]          <= 5'(compare_valid && compare_set);
    counter_step[COUNT_DELETES]       <= 5'(compare_valid && compare_delete);
    counter_step[COUNT_DELETE_ABSENT] <= 5'(delete_seen && !equal_found[0]);
    counter_step[COUNT_DROPPED]       <= 5'(drop_seen && !equal_found[0]);
    counter_step[COUNT_REFUSED]       <= 5'(refuse_seen && !equal_found[0]);
    counter_step[COUNT_CORRECTED]     <= scrub_write ? scrub_fixed : 5'(fix_single_found && !scrub_busy);
    counter_step[COUNT_DOUBLE_ERRORS] <= scrub_write ? 5'(scrub_double) : 5'(fix_double_found && !scrub_busy);
    counter_step[COUNT_SCRUBS]        <= 5'(scrub_write);

    for (int index = 0; index < 8; index++) begin
      if (rst_core) begin
        counter[index]      <= '0;
        counter_step[index] <= '0;
      end else
        counter[index] <= counter[index] + 32'(counter_step[index]);
    end
  end

  // Register window
  logic       rg_hit;
  logic       rg_listed;
  logic [7:0] rg_offset;

  assign rg_hit    = rg_valid && rg_addr[15:8] == REG_BASE[15:8];
  assign rg_offset = rg_addr[7:0];
  assign rg_listed = rg_offset[7:3] == 5'b00010 || rg_offset[7:2] == 6'b001000;

  always_ff @(posedge clk_core) begin
    if (por_core) begin
      inject_armed <= 1'b0;
      inject_live  <= 1'b0;
      inject_word  <= '0;
      inject_mask  <= '0;
    end else begin
      inject_live <= inject_armed && !(inject_now && commit_now);
      if (inject_now && commit_now)
        inject_armed <= 1'b0;
      if (rg_hit && rg_write && !rst_core) begin
        case (rg_offset)
          8'h20: {inject_armed, inject_word} <= {rg_wdata[31], rg_wdata[4:0]};
          8'h21: inject_mask[71:64] <= rg_wdata[7:0];
          8'h22: inject_mask[63:32] <= rg_wdata;
          8'h23: inject_mask[31:0]  <= rg_wdata;
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      rg_ack   <= 1'b0;
      rg_rdata <= '0;
    end else begin
      rg_ack   <= rg_hit && rg_listed;
      rg_rdata <= '0;
      if (rg_hit && !rg_write) begin
        case (rg_offset)
          8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17:
                 rg_rdata <= counter[rg_offset[2:0]];
          8'h20: rg_rdata <= {inject_armed, 26'd0, inject_word};
          8'h21: rg_rdata <= {24'd0, inject_mask[71:64]};
          8'h22: rg_rdata <= inject_mask[63:32];
          8'h23: rg_rdata <= inject_mask[31:0];
          default: ;
        endcase
      end
    end
  end

endmodule
