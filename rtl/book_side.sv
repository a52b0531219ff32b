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

  localparam int WORD_W        = 72;
  localparam int ROW_W         = ROW_WORDS * WORD_W;
  localparam int FLOOR_WORD    = ROW_WORDS - 1;
  localparam int QUEUE_DEPTH   = 8;
  localparam int SCRUB_PERIOD  = 64;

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
  logic [2:0]             queue_head;
  logic [2:0]             queue_tail;

  logic                   last_open_valid;
  logic [SYM_W-1:0]       last_open_sym;

  assign op_ready = !rst_core && !sweeping && !(&queue_used);
  assign push     = op_valid && op_ready;

  always_ff @(posedge clk_core) begin
    if (push)
      queue_value[queue_tail] <= {op_price, op_qty};
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      queue_used      <= '0;
      queue_fetched   <= '0;
      queue_forward   <= '0;
      queue_head      <= '0;
      queue_tail      <= '0;
      last_open_valid <= 1'b0;
      last_open_sym   <= '0;
    end else begin
      if (pop) begin
        queue_used[queue_head] <= 1'b0;
        queue_head             <= queue_head + 3'd1;
        for (int slot = 0; slot < QUEUE_DEPTH; slot++)
          queue_ahead[slot][queue_head] <= 1'b0;
      end

      if (flush) begin
        queue_fetched                <= '0;
        queue_forward[queue_head]    <= 1'b0;
      end else if (fetch_start && !scrub_start) begin
        queue_fetched[fetch_slot]    <= 1'b1;
      end

      if (push) begin
        queue_used[queue_tail]    <= 1'b1;
        queue_code[queue_tail]    <= op_code;
        queue_sym[queue_tail]     <= op_sym;
        queue_fetched[queue_tail] <= 1'b0;
        queue_forward[queue_tail] <= (op_code == OP_OPEN) && last_open_valid && (op_sym == last_open_sym);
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

  // Head of the queue
  logic                   head_valid;
  logic [2:0]             head_code;
  logic [SYM_W-1:0]       head_sym;
  logic [PRICE_W-1:0]     head_price;
  logic [QTY_W-1:0]       head_qty;
  logic                   head_forward;

  assign head_valid   = queue_used[queue_head];
  assign head_code    = queue_code[queue_head];
  assign head_sym     = queue_sym[queue_head];
  assign head_forward = queue_forward[queue_head];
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
  // The read runs through four registers: address, EBR output, raw row and
  // syndromes, then the corrected row lands in the prefetch register.

  logic [ROW_W-1:0]     book_ram [NUM_SYMBOLS];

  logic                 write_valid;
  logic                 write_monitor;
  logic [SYM_W-1:0]     write_addr;
  logic [ROW_W-1:0]     write_data;

  logic                 read_valid;
  logic [SYM_W-1:0]     read_addr;

  logic                 ram_valid;
  logic [ROW_W-1:0]     ram_row;

  logic                 raw_valid;
  logic [ROW_W-1:0]     raw_row;

  logic                 syndrome_valid;
  logic [7:0]           syndrome [ROW_WORDS];

  logic                 prefetch_valid;
  logic [PRICE_W-1:0]   prefetch_price [LEVELS];
  logic [QTY_W-1:0]     prefetch_qty   [LEVELS];
  logic [LEVELS-1:0]    prefetch_used;
  logic                 prefetch_floor_set;
  logic [PRICE_W-1:0]   prefetch_floor_price;
  logic [ROW_WORDS-1:0] prefetch_single;
  logic [ROW_WORDS-1:0] prefetch_double;
  logic                 prefetch_dbe;

  logic                 load_row;

  always_ff @(posedge clk_core) begin
    if (write_valid)
      book_ram[write_addr] <= write_data;
  end

  always_ff @(posedge clk_core) begin
    if (read_valid)
      ram_row <= book_ram[read_addr];
  end

  // Syndrome and correction per word
  logic [7:0]           raw_check     [ROW_WORDS];
  logic [63:0]          fixed_word    [ROW_WORDS];
  logic [ROW_WORDS-1:0] word_single;
  logic [ROW_WORDS-1:0] word_double;

  for (genvar w = 0; w < ROW_WORDS; w++) begin : g_read_ecc
    secded72 u_decode (
      .data         (raw_row[w*WORD_W +: 64]),
      .check        (raw_check[w]),
      .read_data    (raw_row[w*WORD_W +: 64]),
      .syndrome     (syndrome[w]),
      .corrected    (fixed_word[w]),
      .single_error (word_single[w]),
      .double_error (word_double[w])
    );
  end

  logic raw_take;
  logic prefetch_take;

  assign raw_take      = ram_valid && !raw_valid;
  assign prefetch_take = syndrome_valid && !prefetch_valid;

  always_ff @(posedge clk_core) begin
    if (rst_core || flush) begin
      read_valid     <= 1'b0;
      ram_valid      <= 1'b0;
      raw_valid      <= 1'b0;
      syndrome_valid <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      read_valid <= fetch_start;

      if (read_valid)
        ram_valid <= 1'b1;
      else if (raw_take)
        ram_valid <= 1'b0;

      if (raw_take)
        raw_valid <= 1'b1;
      else if (prefetch_take)
        raw_valid <= 1'b0;

      if (raw_valid && !syndrome_valid)
        syndrome_valid <= 1'b1;
      else if (prefetch_take)
        syndrome_valid <= 1'b0;

      if (prefetch_take)
        prefetch_valid <= 1'b1;
      else if (load_row)
        prefetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fetch_start)
      read_addr <= scrub_start ? scrub_sym : queue_sym[fetch_slot];

    if (raw_take)
      raw_row <= ram_row;

    if (raw_valid && !syndrome_valid)
      for (int w = 0; w < ROW_WORDS; w++)
        syndrome[w] <= raw_check[w] ^ raw_row[w*WORD_W + 64 +: 8];

    if (prefetch_take) begin
      for (int level = 0; level < LEVELS; level++) begin
        prefetch_price[level] <= fixed_word[level][63:32];
        prefetch_qty[level]   <= fixed_word[level][31:0];
        prefetch_used[level]  <= fixed_word[level][31:0] != '0;
      end
      prefetch_floor_price <= fixed_word[FLOOR_WORD][63:32];
      prefetch_floor_set   <= fixed_word[FLOOR_WORD][31:0] != '0;
      prefetch_single      <= word_single;
      prefetch_double      <= word_double;
      prefetch_dbe         <= |word_double;
    end
  end

  // ---------------------------------------------------------------------------
  // WORKING ROW
  // ---------------------------------------------------------------------------

  logic [PRICE_W-1:0] row_price [LEVELS];
  logic [QTY_W-1:0]   row_qty   [LEVELS];
  logic [LEVELS-1:0]  row_used;
  logic               floor_set;
  logic [PRICE_W-1:0] floor_price;

  logic               row_open;
  logic [SYM_W-1:0]   row_sym;
  logic               row_corrected;
  logic               row_dbe;
  logic               forward_valid;   // working row equals book RAM for forward_sym
  logic [SYM_W-1:0]   forward_sym;

  // Head op decode
  logic update_valid;
  logic scrub_loaded;
  logic exec_enable;
  logic open_forward;
  logic open_load;
  logic start_update;
  logic clear_row;
  logic commit_now;
  logic abort_now;
  logic scrub_load;
  logic scrub_write;
  logic forward_match;

  assign exec_enable   = head_valid && !update_valid && !scrub_busy && !sweeping;
  assign forward_match = forward_valid && forward_sym == head_sym;
  assign open_forward  = exec_enable && head_code == OP_OPEN && head_forward && forward_match;
  assign flush         = exec_enable && head_code == OP_OPEN && head_forward && !forward_match;
  assign open_load     = exec_enable && head_code == OP_OPEN && !head_forward && prefetch_valid;
  assign start_update  = exec_enable && (head_code == OP_SET || head_code == OP_DELETE);
  assign clear_row     = exec_enable && head_code == OP_CLEAR;
  assign commit_now    = exec_enable && head_code == OP_COMMIT && !res_valid;
  assign abort_now     = exec_enable && head_code == OP_ABORT;
  assign pop           = open_forward || open_load || start_update || clear_row || commit_now || abort_now;

  assign scrub_load    = scrub_busy && !scrub_loaded && prefetch_valid;
  assign scrub_write   = scrub_busy && scrub_loaded;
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
    if (rst_core)
      update_valid <= 1'b0;
    else
      update_valid <= start_update;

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
  assign inserting = update_valid && update_set && !any_equal && !update_refused;
  assign replacing = update_valid && update_set && any_equal;
  assign deleting  = update_valid && !update_set && any_equal;
  assign dropping  = inserting && update_full;
  assign row_zero  = rst_core || clear_row || (load_row && prefetch_dbe);

  // Level i takes the op word at the insert point, its better neighbour below
  // an insert, its worse neighbour from a delete on, or the prefetched row.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [PRICE_W-1:0] better_price;
    logic [QTY_W-1:0]   better_qty;
    logic               better_used;
    logic               better_reach;
    logic [PRICE_W-1:0] worse_price;
    logic [QTY_W-1:0]   worse_qty;
    logic               worse_used;

    if (level == 0) begin : g_best
      assign better_price = '0;
      assign better_qty   = '0;
      assign better_used  = 1'b0;
      assign better_reach = 1'b0;
    end else begin : g_better
      assign better_price = row_price[level-1];
      assign better_qty   = row_qty[level-1];
      assign better_used  = row_used[level-1];
      assign better_reach = update_reach[level-1];
    end

    if (level == LEVELS - 1) begin : g_worst
      assign worse_price = '0;
      assign worse_qty   = '0;
      assign worse_used  = 1'b0;
    end else begin : g_worse
      assign worse_price = row_price[level+1];
      assign worse_qty   = row_qty[level+1];
      assign worse_used  = row_used[level+1];
    end

    always_ff @(posedge clk_core) begin
      if (row_zero) begin
        row_price[level] <= '0;
        row_qty[level]   <= '0;
        row_used[level]  <= 1'b0;
      end else if (load_row) begin
        row_price[level] <= prefetch_price[level];
        row_qty[level]   <= prefetch_qty[level];
        row_used[level]  <= prefetch_used[level];
      end else if (inserting && update_reach[level] && !better_reach) begin
        row_price[level] <= update_price;
        row_qty[level]   <= update_qty;
        row_used[level]  <= 1'b1;
      end else if (inserting && better_reach) begin
        row_price[level] <= better_price;
        row_qty[level]   <= better_qty;
        row_used[level]  <= better_used;
      end else if (deleting && update_reach[level]) begin
        row_price[level] <= worse_price;
        row_qty[level]   <= worse_qty;
        row_used[level]  <= worse_used;
      end else if (replacing && update_equal[level]) begin
        row_qty[level]   <= update_qty;
      end
    end
  end

  // A level that drops out of a full side is always better than the old
  // floor, so the floor takes it without a compare.
  always_ff @(posedge clk_core) begin
    if (row_zero) begin
      floor_set   <= 1'b0;
      floor_price <= '0;
    end else if (load_row) begin
      floor_set   <= prefetch_floor_set;
      floor_price <= prefetch_floor_price;
    end else if (dropping) begin
      floor_set   <= 1'b1;
      floor_price <= update_reach[LEVELS-1] ? row_price[LEVELS-1] : update_price;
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
        row_corrected <= open_load && |prefetch_single;
        row_dbe       <= open_load && prefetch_dbe;
        forward_valid <= 1'b0;
      end
      if (commit_now) begin
        row_open      <= 1'b0;
        forward_valid <= !inject_armed;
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
  // FETCH AND SCRUB CONTROL
  // ---------------------------------------------------------------------------

  logic [5:0] scrub_timer;
  logic       scrub_due;
  logic       scrub_dbe_found;
  logic       pipeline_empty;
  logic       fetch_ready;

  assign pipeline_empty = !read_valid && !ram_valid && !raw_valid && !syndrome_valid && !prefetch_valid;
  assign fetch_ready    = !read_valid && !ram_valid && !scrub_busy && !sweeping && !rst_core && !flush;

  assign scrub_start = fetch_ready && scrub_due && pipeline_empty && !(|queue_used) && !op_valid
                       && !row_open && !update_valid && !scrub_dbe_valid;
  assign fetch_start = scrub_start || (fetch_ready && fetch_found && queue_ahead[fetch_slot] == '0);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      scrub_timer     <= '0;
      scrub_due       <= 1'b0;
      scrub_busy      <= 1'b0;
      scrub_loaded    <= 1'b0;
      scrub_sym       <= '0;
      scrub_dbe_found <= 1'b0;
      scrub_dbe_valid <= 1'b0;
      scrub_dbe_sym   <= '0;
    end else begin
      scrub_timer <= scrub_timer + 6'd1;
      if (scrub_timer == 6'(SCRUB_PERIOD - 1))
        scrub_due <= 1'b1;

      if (scrub_start) begin
        scrub_due  <= 1'b0;
        scrub_busy <= 1'b1;
      end
      if (scrub_load) begin
        scrub_loaded    <= 1'b1;
        scrub_dbe_found <= prefetch_dbe;
      end
      if (scrub_write) begin
        scrub_busy   <= 1'b0;
        scrub_loaded <= 1'b0;
        scrub_sym    <= scrub_sym + 1'b1;
        if (scrub_dbe_found) begin
          scrub_dbe_valid <= 1'b1;
          scrub_dbe_sym   <= scrub_sym;
        end
      end else if (scrub_dbe_ready) begin
        scrub_dbe_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // WRITE STAGE
  // ---------------------------------------------------------------------------

  logic [ROW_W-1:0]      encoded_row;
  logic [SYM_W-1:0]      sweep_addr;

  for (genvar w = 0; w < ROW_WORDS; w++) begin : g_encode
    logic [63:0] plain;
    logic [7:0]  check;
    logic        inject_here;

    if (w == FLOOR_WORD) begin : g_floor
      assign plain = {floor_price, 31'd0, floor_set};
    end else begin : g_level
      assign plain = {row_price[w], row_qty[w]};
    end

    // verilator lint_off PINCONNECTEMPTY
    // The write side needs only the check bits, the decoder half is unused.
    secded72 u_encode (
      .data         (plain),
      .check        (check),
      .read_data    (64'd0),
      .syndrome     (8'd0),
      .corrected    (),
      .single_error (),
      .double_error ()
    );
    // verilator lint_on PINCONNECTEMPTY

    assign inject_here = inject_armed && inject_word == 5'(w);
    assign encoded_row[w*WORD_W +: WORD_W] = {check, plain} ^ (inject_here ? inject_mask : '0);
  end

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
      write_valid   <= sweeping || commit_now || scrub_write;
      write_monitor <= commit_now;
    end

    if (sweeping) begin
      write_addr <= sweep_addr;
      write_data <= '0;
    end else if (commit_now || scrub_write) begin
      write_addr <= commit_now ? row_sym : scrub_sym;
      write_data <= encoded_row;
    end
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
        res_levels[level*64 +: 64] <= {row_price[level], row_qty[level]};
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
  logic [4:0]  single_count;
  logic [4:0]  double_count;

  always_comb begin
    single_count = '0;
    double_count = '0;
    for (int w = 0; w < ROW_WORDS; w++) begin
      single_count += 5'(prefetch_single[w]);
      double_count += 5'(prefetch_double[w]);
    end
  end

  assign counter_step[COUNT_SETS]          = start_update && head_code == OP_SET;
  assign counter_step[COUNT_DELETES]       = start_update && head_code == OP_DELETE;
  assign counter_step[COUNT_DELETE_ABSENT] = update_valid && !update_set && !any_equal;
  assign counter_step[COUNT_DROPPED]       = dropping;
  assign counter_step[COUNT_REFUSED]       = update_valid && update_set && !any_equal && update_refused;
  assign counter_step[COUNT_CORRECTED]     = load_row && single_count != '0;
  assign counter_step[COUNT_DOUBLE_ERRORS] = load_row && double_count != '0;
  assign counter_step[COUNT_SCRUBS]        = scrub_write;

  always_ff @(posedge clk_core) begin
    for (int index = 0; index < 8; index++) begin
      if (rst_core)
        counter[index] <= '0;
      else if (counter_step[index])
        counter[index] <= counter[index] + (index == COUNT_CORRECTED     ? 32'(single_count) :
                                            index == COUNT_DOUBLE_ERRORS ? 32'(double_count) : 32'd1);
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
      if (inject_armed && (commit_now || scrub_write))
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
