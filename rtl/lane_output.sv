// Lane output buffer, message end items and head message signals.
module lane_output
  import fh_pkg::*;
  import lane_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         enable,
  input  route_t       next_in,      // registered here, in step with the converters' results
  input  logic         early_end,    // a frame end leaves the key match behind its sequence words
  input  logic         early_symbol_ok,
  input  logic         early_type_settled,
  input  logic         early_snapshot,
  input  logic [3:0]   price_code,
  input  logic [31:0]  price_mantissa,
  input  logic [3:0]   qty_code,
  input  logic [31:0]  qty_mantissa,
  input  logic [127:0] symbol_name,
  input  logic [4:0]   symbol_length,
  input  logic [9:0]   symbol_hash,
  output logic         stall_next,   // the lane holds in the next cycle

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

  output logic         cnt_units,
  output logic         cnt_rollbacks,
  output logic         empty         // no unit open, written or waiting for the merge
);

  localparam int DEPTH       = 1024;
  localparam int HEAD_DEPTH  = 16;

  typedef struct packed {
    logic         symbol_ok;
    logic [127:0] name;
    logic [4:0]   length;
    logic [9:0]   hash;
    logic         type_settled;
    logic         snapshot;
  } header_t;

  // STEP REGISTER
  // The step is decoded as it is registered, so the output stage starts from flops.
  typedef struct packed {
    logic message_start;
    logic frame_end;
    logic last_frame;
    logic frame_drop;
    logic abandon;
    logic gap;
    logic level;
  } kind_t;

  // Only the header fields, the word and the level side of the step are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  route_t in;
  /* verilator lint_on UNUSEDSIGNAL */
  kind_t  kind, kind_next;

  always_comb begin
    kind_next.message_start = next_in.valid && next_in.control && next_in.ctl == LI_MSG_START;
    kind_next.frame_end     = next_in.valid && next_in.control && next_in.ctl == LI_FRAME_END;
    kind_next.last_frame    = next_in.valid && next_in.control && next_in.ctl == LI_FRAME_END && next_in.word[0];
    kind_next.frame_drop    = next_in.valid && next_in.control && next_in.ctl == LI_FRAME_DROP;
    kind_next.abandon       = next_in.valid && next_in.control && next_in.ctl == LI_ABANDON;
    kind_next.gap           = next_in.valid && next_in.control && next_in.ctl == LI_GAP;
    kind_next.level         = next_in.valid && !next_in.control && next_in.level_end;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      in   <= '0;
      kind <= '0;
    end else if (enable) begin
      in   <= next_in;
      kind <= kind_next;
    end
  end

  // POINTERS
  logic [10:0] write_ptr, commit_ptr, visible_ptr, start_ptr, fetch_ptr;
  logic [10:0] used;
  logic [4:0]  head_write, head_read;
  logic [4:0]  head_count;       // head_write - head_read, kept as a counter with its flags
  logic        heads_none, heads_one, heads_wrap, heads_room;
  logic        open, committed_any, committed_symbol, discard;
  logic [10:0] write_ptr_next, commit_ptr_next, visible_ptr_next, start_ptr_next;
  logic [4:0]  head_write_next, head_read_next;
  logic        open_next, committed_any_next, committed_symbol_next, discard_next;
  logic        pop_end;
  logic [31:0] seq_hi, seq_lo;

  assign used = write_ptr - fetch_ptr;

  // STEP DECODE
  logic is_control, message_start, frame_end, last_frame, frame_drop, abandon, gap, replaced;
  logic level, overflow, give_up, need_end, end_room, level_room, level_room_next, end_room_next;

  assign is_control    = in.valid && in.control;
  assign message_start = kind.message_start;
  assign frame_end     = kind.frame_end && open;
  assign last_frame    = kind.last_frame && open;
  assign frame_drop    = kind.frame_drop && open;
  assign abandon       = kind.abandon && open;
  assign gap           = kind.gap && !open;
  assign replaced      = message_start && open && committed_any;

  // The room flags are registered, so they look one cycle back and keep one
  // more entry of margin than the write needs.
  assign level_room_next = used < 11'(DEPTH - 2);
  assign end_room_next   = used < 11'(DEPTH - 1) && heads_room;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      level_room <= 1'b0;
      end_room   <= 1'b0;
    end else begin
      level_room <= level_room_next;
      end_room   <= end_room_next;
    end
  end

  assign level      = kind.level && open && !discard;
  assign overflow   = level && !level_room;
  // The merge cannot drain a head message with no known symbol, so a full buffer
  // then gives up that message instead of waiting for ever.
  assign give_up    = overflow && heads_none && !committed_symbol;
  assign need_end   = last_frame || abandon || gap || replaced;

  // END ITEM
  // A message that ends with no known symbol drops its levels, so the merge
  // sees its end item first and retires it. The pointer past each place an end
  // item can go is summed ahead of the choice, so no adder follows the select.
  logic [9:0]  end_at;
  logic [10:0] end_after, commit_after, start_after, write_after;
  logic [3:0]  end_status, end_detail;

  assign commit_after = commit_ptr + 11'd1;
  assign start_after  = start_ptr + 11'd1;
  assign write_after  = write_ptr + 11'd1;

  always_comb begin
    end_at     = committed_symbol ? commit_ptr[9:0] : start_ptr[9:0];
    end_after  = committed_symbol ? commit_after : start_after;
    end_status = !replaced && in.word[3:0] == AB_EMPTY ? MS_EMPTY : MS_ABANDONED;
    end_detail = replaced ? AB_NEW_MSG : in.word[3:0];
    if (last_frame) begin
      end_at     = in.symbol_ok ? write_ptr[9:0] : start_ptr[9:0];
      end_after  = in.symbol_ok ? write_after : start_after;
      end_status = in.status;
      end_detail = 4'd0;
    end else if (gap) begin
      end_at     = write_ptr[9:0];
      end_after  = write_after;
      end_status = in.word[0] ? MS_EMPTY : MS_GAP;
      end_detail = 4'd0;
    end
    // An abandon keeps its cause, which can tell the merge that a gap marker follows here.
    if (discard) begin
      end_at     = start_ptr[9:0];
      end_after  = start_after;
      end_status = MS_BUFFER_FULL;
      end_detail = abandon ? in.word[3:0] : 4'd0;
    end
  end

  // BUFFERS
  function automatic logic [3:0] item_kind(input logic ask);
    return ask ? IT_ASK : IT_BID;
  endfunction

  logic [75:0] items [DEPTH];
  header_t     heads [HEAD_DEPTH];
  logic        write_item;
  logic [9:0]  write_at;
  logic [75:0] write_data;

  always_comb begin
    write_item = 1'b0;
    write_at   = write_ptr[9:0];
    write_data = {item_kind(in.level_ask), price_code, price_mantissa, qty_code, qty_mantissa};
    if (enable && need_end) begin
      write_item = 1'b1;
      write_at   = end_at;
      write_data = {IT_END, end_status, seq_hi, end_detail, seq_lo};
    end else if (enable && level && !overflow) begin
      write_item = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_item)
      items[write_at] <= write_data;
  end

  // EARLY FRAME END
  // A frame end that leaves the key match right behind its two sequence words
  // writes its header and shows its levels four cycles before it reaches the
  // step register, so the merge starts the symbol lookup that much sooner. The
  // late and step registers must then hold no message start, frame end, drop,
  // abandon or gap, so that the slot and the open state are final. Any other
  // frame end writes its header a cycle early, from the step register's input.
  logic       late_quiet, in_quiet, early_write, late_write;
  logic [2:0] early_steps;      // written early, for the steps in the structure, field and late registers

  assign late_quiet  = !(kind_next.message_start || kind_next.frame_end || kind_next.frame_drop
                      || kind_next.abandon || kind_next.gap);
  assign in_quiet    = !(kind.message_start || kind.frame_end || kind.frame_drop || kind.abandon || kind.gap);
  assign early_write = enable && early_end && late_quiet && in_quiet && open;
  assign late_write  = enable && kind_next.frame_end && open_next && !early_steps[2];

  always_ff @(posedge clk_core) begin
    if (rst_core)
      early_steps <= '0;
    else if (enable)
      early_steps <= {early_steps[1:0], early_write};
  end

  // HEADER SLOTS
  // The open message owns the slot at head_write, which holds its header as of
  // the last committed frame. An end item moves head_write on, and a slot is
  // cleared when its message starts. A frame end's header wins over a clear in
  // the same cycle, because it belongs to the later step.
  logic       header_write;
  logic [3:0] header_at;
  header_t    header_data;

  always_comb begin
    header_data = '0;
    if (early_write || late_write) begin
      header_data.name         = symbol_name;
      header_data.length       = symbol_length;
      header_data.hash         = symbol_hash;
      header_data.symbol_ok    = early_write ? early_symbol_ok : next_in.symbol_ok;
      header_data.type_settled = early_write ? early_type_settled : next_in.type_settled;
      header_data.snapshot     = early_write ? early_snapshot : next_in.snapshot;
    end
  end

  // Of the steps ahead of a frame end, only a message start that replaces an open
  // message moves its slot, since a frame end of a closed message writes nothing.
  assign header_write = early_write || late_write || (enable && (message_start || gap));
  assign header_at    = replaced ? head_write[3:0] + 4'd1 : head_write[3:0];

  always_ff @(posedge clk_core) begin
    if (header_write)
      heads[header_at] <= header_data;
  end

  // MESSAGE STATE
  always_comb begin
    write_ptr_next        = write_ptr;
    commit_ptr_next       = commit_ptr;
    visible_ptr_next      = visible_ptr;
    start_ptr_next        = start_ptr;
    head_write_next       = head_write;
    open_next             = open;
    committed_any_next    = committed_any;
    committed_symbol_next = committed_symbol;
    discard_next          = discard;

    if (enable) begin
      if (need_end) begin
        write_ptr_next   = end_after;
        commit_ptr_next  = end_after;
        visible_ptr_next = end_after;
        start_ptr_next   = end_after;
        head_write_next  = head_write + 5'd1;
        open_next        = 1'b0;
        discard_next     = 1'b0;
      end

      if (message_start) begin
        if (!replaced) begin
          write_ptr_next = commit_ptr;
          start_ptr_next = commit_ptr;
        end
        open_next             = 1'b1;
        committed_any_next    = 1'b0;
        committed_symbol_next = 1'b0;
        discard_next          = 1'b0;
      end else if (frame_end && !last_frame) begin
        commit_ptr_next       = write_ptr;
        committed_any_next    = 1'b1;
        committed_symbol_next = in.symbol_ok;
        if (in.symbol_ok)
          visible_ptr_next = write_ptr;
      end else if (frame_drop) begin
        write_ptr_next = commit_ptr;
      end else if (give_up) begin
        discard_next   = 1'b1;
        write_ptr_next = commit_ptr;
      end else if (level && !overflow) begin
        write_ptr_next = write_after;
      end

      // A level written in this cycle waits for the frame end itself. A message
      // that has given up on its levels keeps them hidden, because its end item
      // goes back to its start.
      if (early_write && early_symbol_ok && !discard_next)
        visible_ptr_next = write_ptr;
    end
  end

  assign head_read_next = head_read + 5'(pop_end);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_ptr        <= '0;
      commit_ptr       <= '0;
      visible_ptr      <= '0;
      start_ptr        <= '0;
      head_write       <= '0;
      open             <= 1'b0;
      committed_any    <= 1'b0;
      committed_symbol <= 1'b0;
      discard          <= 1'b0;
      seq_hi           <= '0;
      seq_lo           <= '0;
      cnt_units        <= 1'b0;
      cnt_rollbacks    <= 1'b0;
    end else begin
      write_ptr        <= write_ptr_next;
      commit_ptr       <= commit_ptr_next;
      visible_ptr      <= visible_ptr_next;
      start_ptr        <= start_ptr_next;
      head_write       <= head_write_next;
      open             <= open_next;
      committed_any    <= committed_any_next;
      committed_symbol <= committed_symbol_next;
      discard          <= discard_next;
      cnt_units        <= enable && need_end;
      cnt_rollbacks    <= enable && frame_drop;
      if (enable && is_control && in.ctl == LI_SEQ_HI)
        seq_hi <= in.word;
      if (enable && is_control && in.ctl == LI_SEQ_LO)
        seq_lo <= in.word;
    end
  end

  // STALL
  // The stall that holds the whole lane is worked out a cycle early from the
  // values the output stage registers will take, so the lane's enable copies
  // are flops that equal what the registered step and state would give.
  // Frame ends and drops never hold the lane, so their kind bits go unread.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic stall_of(input kind_t k, input logic is_open, input logic any,
                                    input logic has_symbol, input logic dropping, input logic room_level,
                                    input logic room_end, input logic heads_empty);
    logic ending, filling;
    ending  = ((k.last_frame || k.abandon) && is_open) || (k.gap && !is_open)
           || (k.message_start && is_open && any);
    filling = k.level && is_open && !dropping && !room_level;
    return (ending && !room_end) || (filling && !(heads_empty && !has_symbol));
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic stall, stall_now;

  assign stall_now = stall_of(kind, open, committed_any, committed_symbol, discard, level_room,
                              end_room, heads_none);

  // The header count after this cycle is judged from the flags of the count
  // now, which keeps the adders and compares of the count out of the stall.
  logic       head_push, heads_empty_next;
  logic [4:0] head_count_next;

  assign head_push        = enable && need_end;
  assign head_count_next  = head_count + 5'(head_push) - 5'(pop_end);
  assign heads_empty_next = (heads_none && head_push == pop_end)
                         || (heads_one && pop_end && !head_push)
                         || (heads_wrap && head_push && !pop_end);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      head_count <= '0;
      heads_none <= 1'b1;
      heads_one  <= 1'b0;
      heads_wrap <= 1'b0;
      heads_room <= 1'b1;
    end else begin
      head_count <= head_count_next;
      heads_none <= heads_empty_next;
      heads_one  <= head_count_next == 5'd1;
      heads_wrap <= head_count_next == 5'd31;
      heads_room <= head_count_next < 5'(HEAD_DEPTH - 2);
    end
  end

  assign stall_next = !rst_core && stall_of(enable ? kind_next : kind, open_next, committed_any_next,
                                            committed_symbol_next, discard_next, level_room_next,
                                            end_room_next, heads_empty_next);

  always_ff @(posedge clk_core)
    stall <= stall_next;

`ifndef SYNTHESIS
  always_ff @(posedge clk_core)
    if (!rst_core)
      assert (stall == stall_now) else $fatal(1, "lane_output: early stall %0b, step and state give %0b", stall, stall_now);
`endif

  // READ SIDE
  // The block RAM output is copied into a plain register before it leaves,
  // because the RAM clock-to-output time leaves the merge too little of the cycle.
  logic        fetch, load, pop, staged;
  logic [75:0] item, held;

  assign load  = staged && (!it_valid || it_ready);
  assign fetch = fetch_ptr != visible_ptr && (!staged || load);
  assign pop   = it_valid && it_ready;
  assign pop_end = pop && held[75:72] == IT_END;

  always_ff @(posedge clk_core) begin
    if (fetch)
      item <= items[fetch_ptr[9:0]];
  end

  always_ff @(posedge clk_core) begin
    if (load)
      held <= item;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fetch_ptr <= '0;
      staged    <= 1'b0;
      it_valid  <= 1'b0;
      head_read <= '0;
    end else begin
      if (fetch) begin
        fetch_ptr <= fetch_ptr + 11'd1;
        staged    <= 1'b1;
      end else if (load)
        staged <= 1'b0;
      if (load)
        it_valid <= 1'b1;
      else if (pop)
        it_valid <= 1'b0;
      head_read <= head_read_next;
    end
  end

  assign it_data = held;
  assign empty   = !open && write_ptr == fetch_ptr && !staged && !it_valid && heads_none;

  // HEAD MESSAGE
  header_t head;

  assign head = heads[head_read[3:0]];

  assign hd_valid      = !heads_none || open;
  assign hd_sym_valid  = hd_valid && head.symbol_ok;
  assign hd_sym_name   = head.name;
  assign hd_sym_len    = head.length;
  assign hd_sym_hash   = head.hash;
  assign hd_type_valid = hd_valid && (!heads_none || head.type_settled);
  assign hd_snapshot   = head.snapshot;

endmodule
