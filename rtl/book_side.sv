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
  localparam int ROW_W        = ROW_WORDS * WORD_W;
  localparam int FLOOR_WORD   = ROW_WORDS - 1;
  localparam int LAST_STEP    = ROW_WORDS - 1;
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
  logic [SYM_W-1:0]       scrub_sym;
  logic                   inject_armed;
  logic [4:0]             inject_word;
  logic [WORD_W-1:0]      inject_mask;
  logic                   inject_busy;
  logic                   pending_valid;
  logic                   commit_now;
  logic                   scrub_loaded;
  logic                   row_checking;    // first cycle after a load
  logic                   fixing;
  logic                   fix_ending;      // cycle after the last fix step
  logic                   pending_taken;
  logic [SYM_W-1:0]       pending_sym;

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
  logic                   push_unit;

  assign push_forward = (op_code == OP_OPEN) && last_open_valid && (op_sym == last_open_sym);
  assign push_unit    = (op_code == OP_OPEN) && pending_valid && pending_taken && (op_sym == pending_sym);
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
        queue_fetched[fetch_slot] <= 1'b1;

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

  // Head of the queue, registered to keep the row selects short. Both
  // candidates are formed from registered state and pop only picks one.
  logic                   head_valid;
  logic [2:0]             head_code;
  logic [SYM_W-1:0]       head_sym;
  logic                   head_forward;
  logic                   head_unit;
  logic [PRICE_W-1:0]     head_price;
  logic [QTY_W-1:0]       head_qty;
  logic                   push_here;
  logic                   push_after;

  assign push_here  = push && queue_tail == queue_head;
  assign push_after = push && queue_tail == head_after;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      head_valid <= 1'b0;
    else if (pop)
      head_valid <= queue_used[head_after] || push_after;
    else
      head_valid <= queue_used[queue_head] || push_here;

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
  end

  assign {head_price, head_qty} = queue_value[queue_head];

  // Oldest OPEN still waiting for its read
  logic       fetch_found;
  logic [2:0] scan_slot;

  always_comb begin
    fetch_found = 1'b0;
    fetch_slot  = queue_head;
    scan_slot   = queue_head;
    for (int step = 0; step < QUEUE_DEPTH; step++) begin
      scan_slot = queue_head + 3'(step);
      if (!fetch_found && queue_used[scan_slot] && queue_code[scan_slot] == OP_OPEN
          && !queue_fetched[scan_slot] && !queue_forward[scan_slot]) begin
        fetch_found = 1'b1;
        fetch_slot  = scan_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // BOOK RAM AND READ PIPELINE
  // ---------------------------------------------------------------------------
  // Address, EBR output and the raw prefetch row. The EBR output holds the
  // next row, and the prefetch row takes it only in the cycle before its load
  // and is cleared after it. The working row can then OR the prefetch row in
  // without a select, because it is zero whenever no load is due. Errors are
  // found on the working row after the load, so the prefetch row is not decoded.

  // A read never meets a write of the same row: an OPEN is fetched only after
  // the older ops of its symbol have left the queue, a scrub only with the
  // queue empty, and no fetch runs during an injected commit or the sweep.
  // The RAM therefore needs no collision logic.
  (* no_rw_check *)
  logic [ROW_W-1:0]     book_ram [NUM_SYMBOLS];

  logic                 write_valid;
  logic                 write_monitor;
  logic [SYM_W-1:0]     write_addr;
  logic [ROW_W-1:0]     write_data;

  logic                 read_valid;
  logic [SYM_W-1:0]     read_addr;
  logic                 ram_valid;
  logic [ROW_W-1:0]     ram_row;
  logic                 prefetch_valid;
  logic                 prefetch_clear;
  logic [ROW_W-1:0]     prefetch_row;
  logic                 stage_open;
  logic                 stage_scrub;
  logic                 stage;
  logic                 load_row;

  always_ff @(posedge clk_core) begin
    if (write_valid)
      book_ram[write_addr] <= write_data;
  end

  always_ff @(posedge clk_core) begin
    if (read_valid)
      ram_row <= book_ram[read_addr];
  end

  // An OPEN is staged while it is the head, or while only a COMMIT or an
  // ABORT stands before it, so that no row operation runs between the
  // staging and its load.
  logic head_closes;

  assign head_closes = (head_code == OP_COMMIT && !inject_armed) || head_code == OP_ABORT;
  assign stage_open  = head_valid && !scrub_busy && !inject_busy && !row_checking && !fixing && !fix_ending
                       && ((head_code == OP_OPEN && !head_forward)
                           || (head_closes && queue_used[head_after] && queue_code[head_after] == OP_OPEN
                               && !queue_forward[head_after]));
  assign stage_scrub = scrub_busy && !scrub_loaded;
  assign stage       = ram_valid && !prefetch_valid && !prefetch_clear && (stage_open || stage_scrub);

  always_ff @(posedge clk_core) begin
    if (rst_core || flush) begin
      read_valid     <= 1'b0;
      ram_valid      <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      read_valid <= fetch_start;

      if (read_valid)
        ram_valid <= 1'b1;
      else if (stage)
        ram_valid <= 1'b0;

      if (stage)
        prefetch_valid <= 1'b1;
      else if (load_row)
        prefetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fetch_start)
      read_addr <= scrub_start ? scrub_sym : queue_sym[fetch_slot];

    if (rst_core)
      prefetch_clear <= 1'b0;
    else
      prefetch_clear <= load_row;

    if (rst_core || prefetch_clear)
      prefetch_row <= '0;
    else if (stage)
      prefetch_row <= ram_row;
  end

  // ---------------------------------------------------------------------------
  // WORKING ROW
  // ---------------------------------------------------------------------------

  logic [63:0]        row_word  [LEVELS];          // {price, qty}
  logic [7:0]         row_check [ROW_WORDS];       // stored check bits, valid after a load
  logic [PRICE_W-1:0] floor_price;
  logic [QTY_W-1:0]   floor_qty;

  logic [PRICE_W-1:0] row_price [LEVELS];
  logic [LEVELS-1:0]  row_used;
  logic               floor_set;

  for (genvar level = 0; level < LEVELS; level++) begin : g_fields
    assign row_price[level] = row_word[level][63:32];
    assign row_used[level]  = row_word[level][31:0] != '0;
  end

  assign floor_set = floor_qty != '0;

  logic               row_open;
  logic [SYM_W-1:0]   row_sym;
  logic               row_corrected;
  logic               row_dbe;
  logic               forward_valid;   // working row equals book RAM for forward_sym
  logic [SYM_W-1:0]   forward_sym;

  // Error check and rotation state
  logic               row_suspect;
  logic               inject_rotating;
  logic               inject_writing;
  logic               rotating;
  logic [4:0]         rotate_step;
  logic               last_step;
  logic               fix_single;
  logic               fix_double;
  logic               fix_single_seen;
  logic               fix_double_found;
  logic               fix_double_seen;
  logic               fix_clear;
  logic [63:0]        tail_word;

  // Head op decode
  logic update_valid;
  logic update_deferred;
  logic update_live;
  logic update_pop;
  logic exec_enable;
  logic exec_row;
  logic open_forward;
  logic open_load;
  logic start_update;
  logic clear_row;
  logic commit_write;
  logic inject_now;
  logic abort_now;
  logic scrub_load;
  logic scrub_write;
  logic forward_match;

  // A SET or DELETE may start in the check cycle, but it is popped only once
  // the row proves clean, so a row that needs fixing replays it afterwards.
  assign exec_enable   = head_valid && !update_valid && !scrub_busy && !sweeping && !fixing && !fix_ending
                         && !inject_busy && !rst_core;
  assign exec_row      = exec_enable && !row_checking;
  assign forward_match = forward_valid && forward_sym == head_sym;
  assign open_forward  = exec_row && head_code == OP_OPEN && head_forward && forward_match;
  assign flush         = exec_row && head_code == OP_OPEN && head_forward && !forward_match;
  assign open_load     = exec_row && head_code == OP_OPEN && !head_forward && prefetch_valid;
  assign start_update  = exec_enable && (head_code == OP_SET || head_code == OP_DELETE);
  assign clear_row     = exec_row && head_code == OP_CLEAR;
  assign commit_now    = exec_row && head_code == OP_COMMIT && !res_valid;
  assign commit_write  = commit_now && !inject_now;
  assign abort_now     = exec_row && head_code == OP_ABORT;
  assign update_live   = update_valid && !fixing;
  assign update_pop    = update_live && update_deferred;
  assign pop           = open_forward || open_load || (start_update && !row_checking) || update_pop
                         || clear_row || commit_now || abort_now;

  assign scrub_load    = scrub_busy && !scrub_loaded && prefetch_valid;
  assign scrub_write   = scrub_busy && scrub_loaded && !row_checking && !fixing && !fix_ending;
  assign load_row      = open_load || scrub_load;

  // Compare stage
  logic               update_set;
  logic [PRICE_W-1:0] update_price;
  logic [QTY_W-1:0]   update_qty;
  logic [LEVELS-1:0]  update_reach;    // op price at or better than the level, or level empty
  logic [LEVELS-1:0]  update_equal;
  logic               update_refused;
  logic               update_full;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      update_valid    <= 1'b0;
      update_deferred <= 1'b0;
    end else begin
      update_valid    <= start_update;
      update_deferred <= start_update && row_checking;
    end

    if (start_update) begin
      update_set     <= head_code == OP_SET;
      update_price   <= head_price;
      update_qty     <= head_qty;
      update_refused <= floor_set && at_or_better(floor_price, head_price);
      update_full    <= row_used[LEVELS-1];
      for (int level = 0; level < LEVELS; level++) begin
        update_reach[level] <= !row_used[level] || at_or_better(head_price, row_price[level]);
        update_equal[level] <= row_used[level] && head_price == row_price[level];
      end
    end
  end

  // Update stage
  logic any_equal;
  logic inserting;
  logic replacing;
  logic deleting;
  logic dropping;
  logic row_zero;

  assign any_equal = |update_equal;
  assign inserting = update_live && update_set && !any_equal && !update_refused;
  assign replacing = update_live && update_set && any_equal;
  assign deleting  = update_live && !update_set && any_equal;
  assign dropping  = inserting && update_full;
  assign row_zero  = rst_core || clear_row || fix_clear;

  // Each level is written from the op word, its better or its worse
  // neighbour, or from none, which empties it. The prefetch row is ORed in as
  // it stands. Rotation moves every word one place towards level 0.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [63:0] better_word;
    logic [63:0] worse_word;
    logic        better_reach;
    logic        moving_up;
    logic        take_op;
    logic        take_better;
    logic        take_worse;
    logic        take_any;

    // Kept as a net so that each bit maps to two LUTs, one for the neighbours
    // and one for the op word and the prefetch row. Left alone, synthesis
    // spreads the selects over a third LUT in many bits.
    (* keep *) logic [63:0] neighbour_word;

    if (level == 0) begin : g_best
      assign better_word  = '0;
      assign better_reach = 1'b0;
    end else begin : g_better
      assign better_word  = row_word[level-1];
      assign better_reach = update_reach[level-1];
    end

    if (level == LEVELS - 1) begin : g_worst
      assign worse_word = {floor_price, floor_qty};
      assign moving_up  = rotating;
    end else begin : g_worse
      assign worse_word = row_word[level+1];
      assign moving_up  = rotating || (deleting && update_reach[level]);
    end

    assign take_op     = (inserting && update_reach[level] && !better_reach)
                         || (replacing && update_equal[level]);
    assign take_better = inserting && better_reach;
    assign take_worse  = moving_up;
    assign take_any    = load_row || take_op || take_better || moving_up || (deleting && update_reach[level]);

    assign neighbour_word = ({64{take_better}} & better_word) | ({64{take_worse}} & worse_word);

    always_ff @(posedge clk_core) begin
      if (row_zero)
        row_word[level] <= '0;
      else if (take_any)
        row_word[level] <= prefetch_row[level*WORD_W +: 64] | ({64{take_op}} & {update_price, update_qty})
                         | neighbour_word;
    end
  end

  // A level that drops out of a full side is always better than the old
  // floor, so the floor takes it without a compare.
  logic [PRICE_W-1:0] dropped_price;

  assign dropped_price = update_reach[LEVELS-1] ? row_price[LEVELS-1] : update_price;

  always_ff @(posedge clk_core) begin
    if (row_zero)
      {floor_price, floor_qty} <= '0;
    else if (load_row || rotating || dropping)
      {floor_price, floor_qty} <= prefetch_row[FLOOR_WORD*WORD_W +: 64]
                                | (rotating ? tail_word : '0)
                                | (dropping ? {dropped_price, 32'd1} : '0);
  end

  always_ff @(posedge clk_core) begin
    for (int w = 0; w < ROW_WORDS; w++) begin
      if (load_row || rotating)
        row_check[w] <= prefetch_row[w*WORD_W + 64 +: 8]
                      | ((rotating && w != FLOOR_WORD) ? row_check[(w + 1) % ROW_WORDS] : 8'd0);
    end
  end

  // Row state
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      row_open      <= 1'b0;
      row_sym       <= '0;
      row_corrected <= 1'b0;
      row_dbe       <= 1'b0;
      forward_valid <= 1'b0;
      forward_sym   <= '0;
    end else begin
      if (open_forward || open_load) begin
        row_open      <= 1'b1;
        row_sym       <= head_sym;
        row_corrected <= 1'b0;
        row_dbe       <= pending_valid && pending_sym == head_sym;
        forward_valid <= 1'b0;
      end
      if (scrub_load) begin
        row_corrected <= 1'b0;
        row_dbe       <= 1'b0;
      end
      if (fix_single_seen)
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
  end

  // ---------------------------------------------------------------------------
  // CHECK BITS, FIX AND INJECTION
  // ---------------------------------------------------------------------------
  // The 25 encoders serve both the syndromes in the cycle after a load and the
  // check bits of every write. A row with a non-zero syndrome is rotated once
  // through level 0, where one shared decoder corrects each word in turn. An
  // injected commit rotates the row the same way and flips its word on the way.

  logic [63:0]          plain_word [ROW_WORDS];
  logic [7:0]           check_word [ROW_WORDS];
  logic [ROW_WORDS-1:0] word_suspect;

  for (genvar w = 0; w < ROW_WORDS; w++) begin : g_encode
    if (w == FLOOR_WORD) begin : g_floor
      assign plain_word[w] = {floor_price, floor_qty};
    end else begin : g_level
      assign plain_word[w] = row_word[w];
    end

    // verilator lint_off PINCONNECTEMPTY
    // Only the check bits are used here, the decoder half is left open.
    secded72 u_encode (
      .data         (plain_word[w]),
      .check        (check_word[w]),
      .read_data    (64'd0),
      .syndrome     (8'd0),
      .corrected    (),
      .single_error (),
      .double_error ()
    );
    // verilator lint_on PINCONNECTEMPTY

    assign word_suspect[w] = check_word[w] != row_check[w];
  end

  assign row_suspect = |word_suspect;

  // Shared corrector at level 0
  logic [63:0] corrected_word;

  // verilator lint_off PINCONNECTEMPTY
  secded72 u_correct (
    .data         (64'd0),
    .check        (),
    .read_data    (row_word[0]),
    .syndrome     (check_word[0] ^ row_check[0]),
    .corrected    (corrected_word),
    .single_error (fix_single),
    .double_error (fix_double)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Injection state, copied at the commit so a register write cannot change it midway
  logic [4:0]        inject_active_word;
  logic [WORD_W-1:0] inject_active_mask;
  logic [7:0]        mask_check;
  logic [7:0]        inject_check;
  logic [ROW_W-1:0]  encoded_row;

  // verilator lint_off PINCONNECTEMPTY
  secded72 u_mask (
    .data         (inject_active_mask[63:0]),
    .check        (mask_check),
    .read_data    (64'd0),
    .syndrome     (8'd0),
    .corrected    (),
    .single_error (),
    .double_error ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // The rotated row already holds the flipped data, whose check bits differ
  // from the clean ones by the mask's own check bits.
  assign inject_check = mask_check ^ inject_active_mask[71:64];

  assign rotating  = fixing || inject_rotating;
  assign last_step = rotate_step == 5'(LAST_STEP);
  assign fix_clear = fix_ending && (fix_double_seen || fix_double_found);

  // An injection armed after the next row was staged waits for a later
  // commit, because its rotation would OR the staged row into the working row.
  assign inject_now = inject_armed && !prefetch_valid;
  assign tail_word = fixing ? corrected_word
                            : row_word[0] ^ ((rotate_step == inject_active_word) ? inject_active_mask[63:0] : '0);

  for (genvar w = 0; w < ROW_WORDS; w++) begin : g_write_word
    logic [7:0] check_out;
    assign check_out = check_word[w] ^ ((inject_writing && inject_active_word == 5'(w)) ? inject_check : 8'd0);
    assign encoded_row[w*WORD_W +: WORD_W] = {check_out, plain_word[w]};
  end

  // The decoder flags are registered and act one cycle late, which keeps the
  // decoder off the row clear and the counters.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      row_checking     <= 1'b0;
      fixing           <= 1'b0;
      fix_ending       <= 1'b0;
      fix_single_seen  <= 1'b0;
      fix_double_found <= 1'b0;
      fix_double_seen  <= 1'b0;
      inject_rotating <= 1'b0;
      inject_writing  <= 1'b0;
      rotate_step     <= '0;
    end else begin
      row_checking     <= load_row;
      inject_writing   <= 1'b0;
      fix_ending       <= fixing && last_step;
      fix_single_seen  <= fixing && fix_single;
      fix_double_found <= fixing && fix_double;

      if (rotating)
        rotate_step <= last_step ? 5'd0 : rotate_step + 5'd1;

      if (row_checking && row_suspect) begin
        fixing          <= 1'b1;
        fix_double_seen <= 1'b0;
      end else begin
        if (fix_double_found)
          fix_double_seen <= 1'b1;
        if (fixing && last_step)
          fixing <= 1'b0;
      end

      if (commit_now && inject_now) begin
        inject_rotating <= 1'b1;
      end else if (inject_rotating && last_step) begin
        inject_rotating <= 1'b0;
        inject_writing  <= 1'b1;
      end
    end

    if (commit_now && inject_now) begin
      inject_active_word <= inject_word;
      inject_active_mask <= inject_mask;
    end
  end

  assign inject_busy = inject_rotating || inject_writing;

  // ---------------------------------------------------------------------------
  // FETCH AND SCRUB CONTROL
  // ---------------------------------------------------------------------------

  logic [5:0] scrub_timer;
  logic       scrub_due;
  logic       pipeline_empty;
  logic       fetch_ready;

  // Fetches wait for an injected commit to reach RAM, because an OPEN of its
  // symbol may already be free to read it.
  assign pipeline_empty = !read_valid && !ram_valid && !prefetch_valid;
  assign fetch_ready    = !read_valid && !ram_valid && !scrub_busy && !sweeping && !rst_core && !flush
                          && !inject_busy;

  assign scrub_start = fetch_ready && scrub_due && pipeline_empty && !(|queue_used) && !op_valid
                       && !row_open && !update_valid && !row_checking && !fixing && !fix_ending && !pending_valid;
  assign fetch_start = scrub_start || (fetch_ready && fetch_found && queue_ahead[fetch_slot] == '0);

  // A scrub's double-bit report stays pending for its symbol until the first
  // OPEN of it pushed after the merge took the report, which is the merge's
  // scrub-clear unit. Every OPEN of that symbol up to then reports the error.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      scrub_timer     <= '0;
      scrub_due       <= 1'b0;
      scrub_busy      <= 1'b0;
      scrub_loaded    <= 1'b0;
      scrub_sym       <= '0;
      scrub_dbe_valid <= 1'b0;
      scrub_dbe_sym   <= '0;
      pending_valid   <= 1'b0;
      pending_taken   <= 1'b0;
      pending_sym     <= '0;
    end else begin
      scrub_timer <= scrub_timer + 6'd1;
      if (scrub_timer == 6'(SCRUB_PERIOD - 1))
        scrub_due <= 1'b1;

      if (scrub_start) begin
        scrub_due  <= 1'b0;
        scrub_busy <= 1'b1;
      end
      if (scrub_load)
        scrub_loaded <= 1'b1;
      if (scrub_write) begin
        scrub_busy   <= 1'b0;
        scrub_loaded <= 1'b0;
        scrub_sym    <= scrub_sym + 1'b1;
        if (row_dbe) begin
          scrub_dbe_valid <= 1'b1;
          scrub_dbe_sym   <= scrub_sym;
          pending_valid   <= 1'b1;
          pending_taken   <= 1'b0;
          pending_sym     <= scrub_sym;
        end
      end else if (scrub_dbe_valid && scrub_dbe_ready) begin
        scrub_dbe_valid <= 1'b0;
        pending_taken   <= 1'b1;
      end

      if ((open_forward || open_load) && head_unit)
        pending_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // WRITE STAGE
  // ---------------------------------------------------------------------------
  // The row stays zero while the reset sweep runs, so the sweep writes the
  // encoded row like any other write.

  logic [SYM_W-1:0] sweep_addr;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      sweeping      <= 1'b1;
      sweep_addr    <= '0;
      write_valid   <= 1'b0;
      write_monitor <= 1'b0;
    end else begin
      if (sweeping && sweep_addr == SYM_W'(NUM_SYMBOLS - 1))
        sweeping <= 1'b0;
      if (sweeping)
        sweep_addr <= sweep_addr + 1'b1;
      write_valid   <= sweeping || commit_write || scrub_write || inject_writing;
      write_monitor <= commit_write || inject_writing;
    end

    write_addr <= sweeping ? sweep_addr : scrub_write ? scrub_sym : row_sym;
    write_data <= encoded_row;
  end

  assign mon_wr_en    = write_valid && write_monitor;
  assign mon_wr_sym   = write_addr;
  assign mon_wr_words = write_data;

  // ---------------------------------------------------------------------------
  // RESULT
  // ---------------------------------------------------------------------------

  logic [4:0] used_count;

  always_comb begin
    used_count = '0;
    for (int level = 0; level < LEVELS; level++)
      used_count += 5'(row_used[level]);
  end

  always_ff @(posedge clk_core) begin
    if (rst_core)
      res_valid <= 1'b0;
    else if (commit_now)
      res_valid <= 1'b1;
    else if (res_ready)
      res_valid <= 1'b0;

    if (commit_now) begin
      res_sym       <= row_sym;
      for (int level = 0; level < PUB_LEVELS; level++)
        res_levels[level*64 +: 64] <= row_word[level];
      res_count     <= used_count;
      res_truncated <= floor_set;
      res_short     <= floor_set && !row_used[PUB_LEVELS-1];
      res_corrected <= row_corrected;
      res_dbe       <= row_dbe;
    end
  end

  // ---------------------------------------------------------------------------
  // COUNTERS AND REGISTERS
  // ---------------------------------------------------------------------------

  logic [31:0] counter [8];
  logic [7:0]  counter_step;

  assign counter_step[COUNT_SETS]          = update_live && update_set;
  assign counter_step[COUNT_DELETES]       = update_live && !update_set;
  assign counter_step[COUNT_DELETE_ABSENT] = update_live && !update_set && !any_equal;
  assign counter_step[COUNT_DROPPED]       = dropping;
  assign counter_step[COUNT_REFUSED]       = update_live && update_set && !any_equal && update_refused;
  assign counter_step[COUNT_CORRECTED]     = fix_single_seen;
  assign counter_step[COUNT_DOUBLE_ERRORS] = fix_double_found;
  assign counter_step[COUNT_SCRUBS]        = scrub_write;

  always_ff @(posedge clk_core) begin
    for (int index = 0; index < 8; index++) begin
      if (rst_core)
        counter[index] <= '0;
      else if (counter_step[index])
        counter[index] <= counter[index] + 32'd1;
    end
  end

  // Register window
  logic       rg_hit;
  logic [7:0] rg_offset;

  assign rg_hit    = rg_valid && rg_addr[15:8] == REG_BASE[15:8];
  assign rg_offset = rg_addr[7:0];

  always_ff @(posedge clk_core) begin
    if (por_core) begin
      inject_armed <= 1'b0;
      inject_word  <= '0;
      inject_mask  <= '0;
    end else begin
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
      rg_ack   <= rg_hit;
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
