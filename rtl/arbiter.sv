// Sequence arbiter: takes frames from both port buffers in sequence order and hands messages to the lanes.
module arbiter
  import fh_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        por_core,

  input  logic [35:0] pb_a_data,
  input  logic        pb_a_valid,
  output logic        pb_a_ready,
  input  logic        pb_a_status_valid,
  input  logic        pb_a_status_good,
  output logic        pb_a_status_pop,
  input  logic        port_a_up,

  input  logic [35:0] pb_b_data,
  input  logic        pb_b_valid,
  output logic        pb_b_ready,
  input  logic        pb_b_status_valid,
  input  logic        pb_b_status_good,
  output logic        pb_b_status_pop,
  input  logic        port_b_up,

  output logic [NUM_LANES-1:0][35:0] li_data,
  output logic [NUM_LANES-1:0]       li_valid,
  input  logic [NUM_LANES-1:0]       li_ready,
  input  logic [NUM_LANES-1:0]       lane_drained,
  output logic [NUM_LANES-1:0]       lane_skip,        // an empty unit handed straight to the merge
  input  logic [NUM_LANES-1:0]       skip_pending,

  output logic [35:0] rq_a_data,
  output logic        rq_a_valid,
  input  logic        rq_a_ready,
  output logic [35:0] rq_b_data,
  output logic        rq_b_valid,
  input  logic        rq_b_ready,

  input  logic [NUM_SYMBOLS-1:0] stale_map,
  input  logic                   stale_settling,

  input  logic        rg_valid,
  input  logic        rg_write,
  input  logic [15:0] rg_addr,
  input  logic [31:0] rg_wdata,
  output logic        rg_ack,
  output logic [31:0] rg_rdata,

  output logic        gap_toggle             // toggles once per gap, for the interrupt logic
);

  localparam logic [1:0] ITEM_HEADER = 2'd0;
  localparam logic [1:0] ITEM_END    = 2'd2;

  localparam int LANE_W = $clog2(NUM_LANES);

  // CONFIGURATION
  logic [31:0] gap_timeout, request_interval, stall_timeout;
  logic [47:0] req_dst_mac, req_src_mac;
  logic [31:0] req_src_ip, req_dst_ip, req_ports;

  logic       window;
  logic [7:0] offset;
  assign window = rg_valid && rg_addr[15:8] == 8'h04;
  assign offset = rg_addr[7:0];

  // PORT READERS
  logic [1:0]        pb_valid, pb_ready, status_valid, status_good, status_pop, port_up;
  logic [1:0][35:0]  pb_data;

  assign pb_data      = {pb_b_data, pb_a_data};
  assign pb_valid     = {pb_b_valid, pb_a_valid};
  assign status_valid = {pb_b_status_valid, pb_a_status_valid};
  assign status_good  = {pb_b_status_good, pb_a_status_good};
  assign port_up      = {port_b_up, port_a_up};
  assign {pb_b_ready, pb_a_ready}           = pb_ready;
  assign {pb_b_status_pop, pb_a_status_pop} = status_pop;

  logic [1:0]        head_valid, head_status_valid, head_status_good, port_empty, port_idle;
  logic [1:0][63:0]  head_seq;
  logic [1:0][15:0]  head_length;
  logic [1:0]        drop, take, abort, in_transfer, xfer_valid, xfer_ready, short_drop;
  logic [1:0][35:0]  xfer_data;

  for (genvar p = 0; p < 2; p++) begin : g_port
    arbiter_port reader (
      .clk_core,
      .rst_core,
      .pb_data           (pb_data[p]),
      .pb_valid          (pb_valid[p]),
      .pb_ready          (pb_ready[p]),
      .pb_status_valid   (status_valid[p]),
      .pb_status_good    (status_good[p]),
      .pb_status_pop     (status_pop[p]),
      .head_valid        (head_valid[p]),
      .head_seq          (head_seq[p]),
      .head_length       (head_length[p]),
      .head_status_valid (head_status_valid[p]),
      .head_status_good  (head_status_good[p]),
      .empty             (port_empty[p]),
      .idle              (port_idle[p]),
      .drop              (drop[p]),
      .take              (take[p]),
      .abort             (abort[p]),
      .in_transfer       (in_transfer[p]),
      .xfer_data         (xfer_data[p]),
      .xfer_valid        (xfer_valid[p]),
      .xfer_ready        (xfer_ready[p]),
      .short_drop        (short_drop[p])
    );
  end

  // SEQUENCE STATE
  logic              expected_known;
  logic              provisional;          // E taken from the first frame, still in transfer
  logic [63:0]       expected;
  logic [63:0]       expected_plus;        // always E + 1
  logic              message_open;
  logic [LANE_W-1:0] message_lane;
  logic [LANE_W-1:0] next_lane;
  logic              start_dropped;        // next lane holds a started message whose first frame failed
  logic [63:0]       gap_first, gap_end;   // last gap, first missing and first after

  // IN-ORDER FRAME
  // One engine at a time carries the frame that E names. The other may carry a frame ahead
  // of it at the same time.
  logic              order_active;
  logic              order_port;

  // FRAME AHEAD
  // A frame is taken ahead of E, into a lane past the ones that the frames before it can
  // still fill, so that it is parsed while it arrives. The frames before it fill at most one
  // lane, since a gap marker behind a dropped start goes into the dropped start's lane, or two
  // while a message is open. Lanes left unused are given empty units when it comes in order.
  logic              ahead_valid;
  logic              ahead_port;
  logic [63:0]       ahead_seq;
  logic [LANE_W-1:0] ahead_lane;
  logic              ahead_empty;          // its lane already holds an empty unit
  logic              ahead_late_count;     // failed while E was provisional, counted when resolved
  logic              ahead_settled;
  logic              ahead_shadow;         // the other copy of the frame in transfer
  logic              ahead_below, ahead_equal, ahead_next;
  logic              ahead_in_line;        // right behind E and the ended frames
  logic [1:0]        count_on_status;      // a cancelled frame ahead is counted by its status

  // ENDED FRAMES
  // A frame ahead at E + 1 that ends good, or a control frame there with a good status, hands
  // over its lane units at once, the frame end with its own sequence number, and waits here for
  // E without its engine, which goes on to the port's next frame. Three entries, consecutive from
  // the first one's number, each a message frame with its lane or a control frame with none. The
  // first is at E or E + 1, since it is taken at E + 1 and nothing passes it, so its number is
  // kept as its lowest bit alone and E + 1 stands for it in the gap rules.
  logic [1:0]              ended_count;
  logic                    ended_seq0;
  logic                    ended_port;
  logic [2:0]              ended_message, ended_fin, ended_continues;
  logic                    ended_chain_open;    // the last message frame among them has no FIN
  logic [2:0][LANE_W-1:0]  ended_lane;          // message frames only
  logic [1:0]              ended_messages;
  logic [LANE_W-1:0]       ended_last_lane;
  logic                    ended_equal, ended_settled, ended_stepped, ended_changed;
  logic                    ended_ready, ended_commit, ended_abandon, ended_blocks, ended_records;
  logic [1:0]              ended_here;
  logic [LANE_W-1:0]       ended_fill;
  logic                    ahead_in_place;
  logic                    ended_push, ended_push_message, ended_push_fin, ended_push_continues;
  logic [LANE_W-1:0]       ended_push_lane;
  logic [1:0]              ended_kept;
  logic [1:0]              frame_ends, control_ends, control_ready, control_pushing;

  // HEAD COMPARES
  // The 64-bit compares are registered. A head is used only once it has been held for a cycle, and
  // no decision is taken in the cycle after E moves, so the registered results are never stale.
  // A settled head is still held, because only drop and take move a reader out of HELD.
  logic [1:0] seq_below, seq_equal, seq_next, seq_next2, seq_next3, seq_next4, head_settled, head_in_line;
  logic       b_lower, expected_moved;
  logic [1:0] ahead_here;                  // the port's oldest frame is the one ahead
  logic [1:0][63:0] pending_seq;           // the port's oldest frame, held, ahead or ended
  logic             first_loading;         // E takes the first frame's number a cycle after its take
  logic             promote_first;         // the first frame comes from ahead
  logic             promote_loading;       // E takes its number a cycle later

  for (genvar p = 0; p < 2; p++) begin : g_pending
    assign ended_here[p]  = ended_count != 2'd0 && ended_port == 1'(p);
    assign ahead_here[p]  = ahead_valid && !ahead_empty && ahead_port == 1'(p);
    assign pending_seq[p] = ended_here[p] ? expected_plus : ahead_here[p] ? ahead_seq : head_seq[p];
  end

  // Below and equal come from one subtract, its borrow and a zero test of its difference.
  logic [64:0] seq_difference [2];
  logic [64:0] ahead_difference;
  for (genvar p = 0; p < 2; p++) begin : g_difference
    assign seq_difference[p] = {1'b0, head_seq[p]} - {1'b0, expected};
  end
  assign ahead_difference = {1'b0, ahead_seq} - {1'b0, expected};

  // One test of the upper bits serves every small difference.
  logic [1:0] seq_small;
  logic       ahead_small;
  for (genvar p = 0; p < 2; p++) begin : g_small
    assign seq_small[p] = seq_difference[p][63:3] == '0;
  end
  assign ahead_small = ahead_difference[63:2] == '0;

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 2; p++) begin
      seq_below[p] <= seq_difference[p][64];
      seq_equal[p] <= seq_small[p] && seq_difference[p][2:0] == 3'd0;
      seq_next[p]  <= seq_small[p] && seq_difference[p][2:0] == 3'd1;
      seq_next2[p] <= seq_small[p] && seq_difference[p][2:0] == 3'd2;
      seq_next3[p] <= seq_small[p] && seq_difference[p][2:0] == 3'd3;
      seq_next4[p] <= seq_small[p] && seq_difference[p][2:0] == 3'd4;
    end
    ahead_below  <= ahead_difference[64];
    ahead_equal  <= ahead_small && ahead_difference[1:0] == 2'd0;
    ahead_next   <= ahead_small && ahead_difference[1:0] == 2'd1;
    ended_equal  <= ended_seq0 == expected[0];
    b_lower      <= pending_seq[1] < pending_seq[0];
    head_settled <= rst_core ? 2'b00 : head_valid & ~drop & ~take;
  end

  // The place right behind the ended frames, or behind E when there are none, from the
  // registered compares. The first ended frame is at E + 1 until E reaches it. A frame ahead
  // behind ended frames was taken right behind them, and nothing can pass them, so it stays in
  // line until they have come in order.
  logic [2:0] line_offset;
  assign line_offset   = 3'(ended_count) + 3'(!ended_equal || ended_count == 2'd0);
  assign ahead_in_line = ended_count != 2'd0 || ahead_next;

  always_comb begin
    unique case (line_offset)
      3'd1:    head_in_line = seq_next;
      3'd2:    head_in_line = seq_next2;
      3'd3:    head_in_line = seq_next3;
      default: head_in_line = seq_next4;
    endcase
  end

  // TRANSFER ENGINES
  typedef enum logic [2:0] {
    IDLE, HEADER, START, DATA, SKIP, PARK, DROP, RECORD
  } state_t;

  typedef enum logic [2:0] {
    CLASS_NEW, CLASS_CONTINUE, CLASS_CONTROL, CLASS_ORPHAN,
    CLASS_RSV, CLASS_LENGTH, CLASS_OPCODE
  } frame_class_t;

  typedef enum logic [1:0] {
    THEN_IDLE, THEN_START, THEN_END
  } after_record_t;

  state_t            [1:0] state;
  frame_class_t      [1:0] frame_class, field_class, header_class;
  logic              [1:0][15:0] frame_length;
  logic              [1:0][LANE_W-1:0] frame_lane;
  logic              [1:0] sent_start, waited_bad, stalled, aborting, in_order, ahead_mode;
  logic              [1:0][31:0] stall_count;
  logic              [1:0] empty_after_drop;   // the dropped frame leaves an empty unit
  logic              [1:0] ending;             // sending the frame end of a frame that ends ahead
  logic              [1:0] discarding;         // skipping a control frame that ended ahead
  logic              [1:0] ending_done;        // its frame end has left; it joins the ended frames

  // Each engine's pending record (two sequence words and a control word).
  logic              [1:0] record_request, record_steps, record_done;
  logic              [1:0] record_own;          // sequence words of the frame ahead, not E
  logic              [1:0][LANE_W-1:0] record_lane;
  logic              [1:0][3:0] record_ctl, record_word;
  after_record_t     [1:0] record_then;

  // DEFRAMERS
  logic [1:0]        deframer_clear, item_valid, item_pop, item_good, deframer_ready;
  logic [1:0][1:0]   item_kind;
  logic [1:0][2:0]   item_bytes;
  logic [1:0][31:0]  item_data;
  logic [1:0]        header_done, header_checked, header_fin, rsv_error, length_error, extended_length;
  logic [1:0][3:0]   opcode;

  for (genvar e = 0; e < 2; e++) begin : g_deframer
    deframer deframer (
      .clk_core,
      .rst_core,
      .clear           (deframer_clear[e]),
      .frame_length    (frame_length[e]),
      .in_data         (xfer_data[e]),
      .in_valid        (xfer_valid[e]),
      .in_ready        (deframer_ready[e]),
      .item_valid      (item_valid[e]),
      .item_pop        (item_pop[e]),
      .item_kind       (item_kind[e]),
      .item_bytes      (item_bytes[e]),
      .item_data       (item_data[e]),
      .item_good       (item_good[e]),
      .header_done     (header_done[e]),
      .header_checked  (header_checked[e]),
      .fin             (header_fin[e]),
      .opcode          (opcode[e]),
      .rsv_error       (rsv_error[e]),
      .length_error    (length_error[e]),
      .extended_length (extended_length[e])
    );
  end

  assign xfer_ready = deframer_ready;

  // The class is decoded a cycle after the header fields load, in step with the length check,
  // so that only length_error is left in front of the header decisions.
  logic [1:0] field_continues;

  for (genvar e = 0; e < 2; e++) begin : g_class
    always_ff @(posedge clk_core)
      field_continues[e] <= header_done[e] && !rsv_error[e] && opcode[e] == 4'd0;

    always_ff @(posedge clk_core) begin
      if (!header_done[e])                                 field_class[e] <= CLASS_LENGTH;
      else if (rsv_error[e])                               field_class[e] <= CLASS_RSV;
      else if (opcode[e] == 4'd1 || opcode[e] == 4'd2)     field_class[e] <= CLASS_NEW;
      else if (opcode[e] == 4'd0 && message_open)          field_class[e] <= CLASS_CONTINUE;
      else if (opcode[e] == 4'd0)                          field_class[e] <= CLASS_ORPHAN;
      else if (opcode[e] >= 4'd8 && opcode[e] <= 4'd10 && header_fin[e] && !extended_length[e])
                                                           field_class[e] <= CLASS_CONTROL;
      else                                                 field_class[e] <= CLASS_OPCODE;
    end

    always_comb begin
      if (!header_checked[e] || length_error[e]) header_class[e] = CLASS_LENGTH;
      else                                       header_class[e] = field_class[e];
    end
  end

  // HEAD CLASSIFICATION
  // While E is provisional every head is held, so that a first frame whose sequence was
  // corrupted cannot make the good copy on the other port a duplicate. Only the drops need the
  // flag, because E is provisional only while a first frame is in transfer.
  logic [1:0] usable, below, equal, above, bad_status, good_status, engine_idle;
  logic [1:0] drop_duplicate, drop_bad, candidate, good_above, port_quiet, port_drained;
  logic       ahead_known_good;
  logic [1:0] drained;

  for (genvar e = 0; e < 2; e++) begin : g_mode
    assign engine_idle[e] = state[e] == IDLE;
    assign in_order[e]    = order_active && order_port == 1'(e);
    assign ahead_mode[e]  = ahead_valid && ahead_port == 1'(e) && !in_order[e];
  end

  // A frame ahead counts for a gap once it is known whole and good, parked at its end or
  // held at its header.
  assign ahead_known_good = ahead_valid && !ahead_empty
                            && (state[ahead_port] == PARK
                                || (state[ahead_port] == HEADER && good_status[ahead_port]));

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      usable[p]      = head_settled[p] && !expected_moved;
      below[p]       = expected_known && seq_below[p];
      equal[p]       = expected_known && seq_equal[p];
      above[p]       = expected_known && !seq_below[p] && !seq_equal[p];
      bad_status[p]  = head_status_valid[p] && !head_status_good[p];
      good_status[p] = head_status_valid[p] && head_status_good[p];

      drop_duplicate[p] = usable[p] && !provisional && below[p];
      drop_bad[p]       = usable[p] && !provisional && !below[p] && bad_status[p];
      drop[p]           = drop_duplicate[p] || drop_bad[p];

      candidate[p]  = usable[p] && engine_idle[p] && !ahead_here[p] && !ended_here[p] && !bad_status[p]
                      && (equal[p] || !expected_known);
      if (ended_here[p])
        good_above[p] = ended_settled && !expected_moved && !ended_equal;
      else if (ahead_here[p])
        good_above[p] = ahead_known_good && ahead_settled && !expected_moved && expected_known
                        && !ahead_below && !ahead_equal;
      else
        good_above[p] = usable[p] && above[p] && good_status[p];
      port_quiet[p]   = port_empty[p] && !ahead_here[p] && !ended_here[p];
      port_drained[p] = drained[p] && !ahead_here[p] && !ended_here[p];
    end
  end

  // Both copies of E present: take the one already known good, since it cannot fail mid-frame.
  // With E unknown the lower sequence goes first.
  logic choose_b;
  always_comb begin
    if (candidate == 2'b10)      choose_b = 1'b1;
    else if (candidate != 2'b11) choose_b = 1'b0;
    else if (!expected_known)    choose_b = b_lower;
    else                         choose_b = good_status[1] && !good_status[0];
  end

  // DRAINED PORTS
  // A down port counts for a gap only once its reader has stood between frames with nothing
  // readable for eight cycles, longer than a word takes to cross from the receive side.
  logic [1:0][2:0] drain_count;

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 2; p++) begin
      if (rst_core || port_up[p] || !port_idle[p]) begin
        drain_count[p] <= '0;
        drained[p]     <= 1'b0;
      end else begin
        if (drain_count[p] != 3'd7) drain_count[p] <= drain_count[p] + 3'd1;
        drained[p] <= drain_count[p] == 3'd7;
      end
    end
  end

  // GAP DETECTION
  logic        gap_both, gap_down, gap_waiting, gap_expired;
  logic        gap_loading;     // E takes the gap's end a cycle after the gap, from gap_end
  logic [63:0] picked_seq;
  logic [31:0] gap_timer;
  logic        gap_timer_done;

  // The timer also runs against a down port, whose reader may wait in a frame that a stopped
  // receive clock left open.
  assign gap_both    = good_above == 2'b11;
  assign gap_down    = (good_above[0] && port_drained[1]) || (good_above[1] && port_drained[0]);
  assign gap_waiting = (good_above[0] && port_quiet[1]) || (good_above[1] && port_quiet[0]);
  assign gap_expired = gap_waiting && gap_timer_done;

  // The first frame and a gap both take E from a head, so one multiplexer serves both. A gap
  // needs a known E and the first frame an unknown one, so E's state picks the rule.
  logic pick_b;
  always_comb begin
    if (!expected_known) pick_b = choose_b;
    else if (gap_both)    pick_b = b_lower;
    else                  pick_b = !good_above[0];
  end
  assign picked_seq = pending_seq[pick_b];

  // CENTRAL RECORDS
  // Gap records and the empty units that fill skipped lanes wait here, at most two at a time.
  logic [1:0]              central_count;
  logic [1:0][LANE_W-1:0]  central_lane;
  logic [1:0][3:0]         central_ctl, central_word;
  logic                    central_done;

  // OUTPUT QUEUE
  // Two entries with a registered count, so lane ready never reaches the port buffer reads.
  // The entries stay in place and a pointer picks the head.
  logic [1:0]              out_count;
  logic [LANE_W+35:0]      out_slot_0, out_slot_1, out_head;
  logic                    out_read, out_write;
  logic                    out_room, out_pop, push;
  logic [LANE_W-1:0]       push_lane;
  logic [35:0]             push_word;

  assign out_head = out_read ? out_slot_1 : out_slot_0;
  assign out_room = out_count != 2'd2;
  assign out_pop  = !rst_core && out_count != 2'd0 && li_ready[out_head[LANE_W+35:36]];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      out_count <= '0;
      out_read  <= 1'b0;
      out_write <= 1'b0;
    end else begin
      out_count <= out_count + 2'(push) - 2'(out_pop);
      if (out_pop) out_read <= !out_read;
      if (push && !out_write) out_slot_0 <= {push_lane, push_word};
      if (push && out_write)  out_slot_1 <= {push_lane, push_word};
      if (push)               out_write  <= !out_write;
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      li_data[k]  = out_head[35:0];
      li_valid[k] = !rst_core && out_count != 2'd0 && out_head[LANE_W+35:36] == LANE_W'(k);
    end
  end

  // IDLE LANES
  // An empty unit for a lane that holds nothing goes to the merge as a flag, which it takes
  // in one cycle, instead of through the lane's pipeline. The lane must have drained, hold no
  // open unit, and have taken no word or flag in the last three cycles, which its registered
  // drain flag does not yet show.
  logic [NUM_LANES-1:0] lane_open, lane_free, drained_seen;
  logic [NUM_LANES-1:0][2:0] lane_recent;
  logic [NUM_LANES-1:0] queued_for, pushed_for;

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_idle
    logic word_in, unit_end;
    assign word_in  = li_valid[k] && li_ready[k];
    assign pushed_for[k] = push && push_lane == LANE_W'(k);
    assign unit_end = li_data[k][35:32] == LI_GAP || li_data[k][35:32] == LI_ABANDON
                      || (li_data[k][35:32] == LI_FRAME_END && li_data[k][0]);
    assign queued_for[k] = (out_count != 2'd0 && out_slot_0[LANE_W+35:36] == LANE_W'(k) && (out_count == 2'd2 || !out_read))
                           || (out_count != 2'd0 && out_slot_1[LANE_W+35:36] == LANE_W'(k) && (out_count == 2'd2 || out_read));

    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        lane_open[k]    <= 1'b0;
        lane_recent[k]  <= '1;
        drained_seen[k] <= 1'b0;
        lane_free[k]    <= 1'b0;
      end else begin
        if (word_in) lane_open[k] <= !unit_end;
        lane_recent[k]  <= {lane_recent[k][1:0], word_in || lane_skip[k] || pushed_for[k]};
        drained_seen[k] <= lane_drained[k];
        lane_free[k]    <= drained_seen[k] && !lane_open[k] && !skip_pending[k] && !queued_for[k]
                           && !(|lane_recent[k]) && !word_in && !lane_skip[k] && !pushed_for[k];
      end
    end
  end

  // RECORD EMITTER
  // One record at a time: the central records first, then the in-order engine's, then the
  // other engine's. A record that steps E does so once its two sequence words have left.
  logic              record_active, record_from_central, record_engine;
  logic [1:0]        record_phase;
  logic              emit_central, emit_engine_valid, emit_engine;
  logic [LANE_W-1:0] emit_lane;
  logic [3:0]        emit_ctl, emit_word;
  logic              emit_push, emit_bare, seq_sent, emit_skip, emit_done;
  logic [63:0]       emit_seq;
  logic [1:0]        emit_phase;

  // The engine preferred when both ask is registered from the in-order port, since a late
  // preference only delays an empty unit, the one record an engine ahead can send.
  logic       emit_prefer;
  logic [1:0] engine_bare;
  logic       central_bare;

  always_ff @(posedge clk_core)
    emit_prefer <= !rst_core && (order_active ? order_port : ahead_port);

  // An empty unit's end item carries no sequence number that anyone reads, so it goes out
  // as its control word alone. Each source decodes this from its own record.
  for (genvar e = 0; e < 2; e++) begin : g_bare
    assign engine_bare[e] = (record_ctl[e] == LI_ABANDON && record_word[e] == AB_EMPTY)
                            || (record_ctl[e] == LI_GAP && record_word[e][0]);
  end
  assign central_bare = (central_ctl[0] == LI_GAP && central_word[0][0])
                        || (central_ctl[0] == LI_ABANDON && central_word[0] == AB_EMPTY);

  always_comb begin
    emit_engine = record_request[emit_prefer] ? emit_prefer : !emit_prefer;
    emit_central      = central_count != 2'd0 && !gap_loading;
    emit_engine_valid = |record_request;
    if (record_active) begin
      emit_central = record_from_central;
      emit_engine  = record_engine;
    end
  end

  always_comb begin
    if (emit_central) begin
      emit_lane  = central_lane[0];
      emit_ctl   = central_ctl[0];
      emit_word  = central_word[0];
      emit_bare  = central_bare;
      emit_seq   = expected;
    end else begin
      emit_lane  = record_lane[emit_engine];
      emit_ctl   = record_ctl[emit_engine];
      emit_word  = record_word[emit_engine];
      emit_bare  = engine_bare[emit_engine];
      emit_seq   = record_own[emit_engine] ? ahead_seq : expected;
    end
  end

  assign emit_phase   = record_active ? record_phase : emit_bare ? 2'd2 : 2'd0;
  assign emit_push    = !rst_core && (record_active || emit_central || emit_engine_valid);
  // Only the central fills go past their lanes; they are the empty units on the latency path.
  assign emit_skip    = !rst_core && emit_central && !record_active && central_ctl[0] == LI_GAP && central_word[0][0]
                        && lane_free[central_lane[0]];
  assign emit_done    = emit_push && (push || emit_skip);
  assign seq_sent     = !rst_core && record_active && record_phase == 2'd1 && out_room && !record_from_central
                        && record_steps[record_engine];
  assign central_done = emit_done && emit_phase == 2'd2 && emit_central;
  for (genvar e = 0; e < 2; e++) begin : g_record_done
    assign record_done[e] = emit_done && emit_phase == 2'd2 && !emit_central
                            && emit_engine == 1'(e);
  end

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_skip
    assign lane_skip[k] = emit_skip && emit_lane == LANE_W'(k);
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      record_active       <= 1'b0;
      record_phase        <= '0;
      record_from_central <= 1'b0;
      record_engine       <= 1'b0;
    end else if (emit_done) begin
      record_active       <= emit_phase != 2'd2;
      record_phase        <= emit_phase == 2'd2 ? 2'd0 : emit_phase + 2'd1;
      record_from_central <= emit_central;
      record_engine       <= emit_engine;
    end
  end

  // LANE WORDS AND ITEM POPS
  // The record emitter goes first, then the engines in turn.
  logic [1:0]              engine_push, engine_grant;
  logic [1:0][LANE_W-1:0]  engine_lane;
  logic [1:0][35:0]        engine_word;
  logic                    prefer_b;
  logic [1:0]              cancel, cancel_now;   // the cancel reaches the engine a cycle after the decision

  for (genvar e = 0; e < 2; e++) begin : g_push
    always_comb begin
      engine_push[e] = 1'b0;
      engine_lane[e] = frame_lane[e];
      engine_word[e] = '0;
      item_pop[e]    = 1'b0;

      unique case (state[e])
        HEADER:
          if (!aborting[e] && !cancel[e] && in_order[e] && item_valid[e] && item_kind[e] == ITEM_HEADER
              && header_checked[e] && !(header_class[e] == CLASS_NEW || header_class[e] == CLASS_CONTINUE))
            item_pop[e] = 1'b1;

        START:
          if (!aborting[e] && !cancel[e]) begin
            engine_push[e] = 1'b1;
            engine_word[e] = {frame_class[e] == CLASS_NEW ? LI_MSG_START : LI_FRAME_START, 32'd0};
          end

        // A word or an item taken in the cycle of a stall abort is rolled back with the frame,
        // so the stall stays off the pops.
        DATA:
          if (!cancel[e] && item_valid[e]) begin
            if (item_kind[e] == ITEM_END || item_bytes[e] == 3'd0) begin
              item_pop[e] = 1'b1;
            end else begin
              engine_push[e] = 1'b1;
              engine_word[e] = {4'(item_bytes[e] - 3'd1), item_data[e]};
              item_pop[e]    = engine_grant[e];
            end
          end

        SKIP:
          if (!cancel[e] && item_valid[e]) item_pop[e] = 1'b1;

        DROP: begin
          engine_push[e] = 1'b1;
          engine_word[e] = {LI_FRAME_DROP, 32'd0};
        end

        default: ;
      endcase
    end
  end

  // While both engines stream, each pushes on alternate cycles, which still exceeds the
  // lane's two bytes a cycle. The turn comes from flops, so neither engine's item reaches
  // the other's pop.
  logic [1:0] streaming;
  for (genvar e = 0; e < 2; e++) begin : g_streaming
    assign streaming[e] = state[e] == START || state[e] == DATA || state[e] == DROP;
  end

  always_comb begin
    for (int e = 0; e < 2; e++)
      engine_grant[e] = out_room && !emit_push && engine_push[e]
                        && (prefer_b == 1'(e) || !streaming[1 - e]);
  end

  always_ff @(posedge clk_core)
    if (rst_core) prefer_b <= 1'b0;
    else          prefer_b <= !prefer_b;

  always_comb begin
    push      = 1'b0;
    push_lane = emit_lane;
    push_word = '0;
    if (emit_push) begin
      push = out_room && !emit_skip;
      unique case (emit_phase)
        2'd0:    push_word = {LI_SEQ_HI, emit_seq[63:32]};
        2'd1:    push_word = {LI_SEQ_LO, emit_seq[31:0]};
        default: push_word = {emit_ctl, 28'd0, emit_word};
      endcase
    end else if (|engine_grant) begin
      push      = 1'b1;
      push_lane = engine_grant[1] ? engine_lane[1] : engine_lane[0];
      push_word = engine_grant[1] ? engine_word[1] : engine_word[0];
    end
  end

  // ABORT
  // Only a stall aborts a transfer. A port that goes down closes its open frame with a bad
  // status, and a frame whose status already reads good is whole in the buffer.
  for (genvar e = 0; e < 2; e++) begin : g_abort
    assign aborting[e] = (state[e] == HEADER || state[e] == START || state[e] == DATA || state[e] == SKIP)
                         && in_transfer[e] && stalled[e] && !good_status[e];
  end

  // FRAME ENDS
  logic [1:0] end_item_any, end_item, end_good, end_bad, header_new_now, header_cont_now, reserved_now;
  logic [1:0] deciding, held_at_header;

  for (genvar e = 0; e < 2; e++) begin : g_end
    assign end_item_any[e] = (state[e] == DATA || state[e] == SKIP) && item_valid[e]
                             && item_kind[e] == ITEM_END;
    assign end_item[e]     = end_item_any[e] && !aborting[e] && !cancel[e];
    assign end_good[e]     = end_item[e] && item_good[e];
    assign end_bad[e]      = !cancel[e] && (aborting[e] || (end_item[e] && !item_good[e]));

    // An engine ahead of E that meets a new message's header goes on to its start word.
    // Behind an ended message frame without FIN, a continuation goes on into that frame's lane.
    assign header_cont_now[e] = state[e] == HEADER && ahead_mode[e] && !aborting[e] && item_valid[e]
                                && item_kind[e] == ITEM_HEADER && header_checked[e] && !length_error[e]
                                && field_continues[e] && ended_count != 2'd0 && ended_messages != 2'd0
                                && ended_chain_open;

    assign header_new_now[e] = state[e] == HEADER && !aborting[e] && item_valid[e]
                               && item_kind[e] == ITEM_HEADER && header_checked[e]
                               && header_class[e] == CLASS_NEW;

    // The lane ahead is committed once the engine has left its header for a start word. The
    // header decision itself is kept out of the resolution, which waits for it a cycle.
    assign reserved_now[e] = sent_start[e] || state[e] == START || state[e] == DATA
                             || state[e] == SKIP || state[e] == PARK;
    assign deciding[e]     = state[e] == HEADER && item_valid[e] && !held_at_header[e];
  end

  for (genvar e = 0; e < 2; e++) begin : g_held
    always_ff @(posedge clk_core)
      if (rst_core || state[e] != HEADER)  held_at_header[e] <= 1'b0;
      else if (ahead_mode[e] && item_valid[e] && !aborting[e] && !header_new_now[e] && !header_cont_now[e]
               && (item_kind[e] != ITEM_HEADER || header_checked[e]))
                                           held_at_header[e] <= 1'b1;
  end

  // In-order frame ends, formed below
  logic [1:0] commit;
  logic       order_commit, order_fail, commit_steps;
  logic [1:0] no_record;              // the engine's frame commits with no lane record
  frame_class_t commit_class;
  logic       commit_fin;
  logic [LANE_W-1:0] commit_lane;
  logic       empty_on_fail;

  // RESOLUTION OF THE FRAME AHEAD
  // Taken once no frame is in transfer in order. It comes in order when E reaches it, or
  // as the first frame when E is unknown. It is dropped as a duplicate once E is past it,
  // and when the lanes left before it cannot hold what the frames before it may still fill.
  logic              central_idle, resolve, promote, release_ahead, ahead_reserved, ahead_lanes_ok;
  logic [LANE_W-1:0] fill_count;

  assign central_idle   = (!order_active || state[order_port] == IDLE) && central_count == 2'd0;
  assign ahead_reserved = reserved_now[ahead_port] || ahead_empty;
  assign fill_count     = ahead_lane - next_lane;
  // One or two lanes before a frame at E + 1 hold what frame E may still bring. Behind ended
  // frames the lane was taken past theirs, which no longer move.
  assign ahead_lanes_ok = !ahead_reserved || fill_count == LANE_W'(2) || fill_count == LANE_W'(1)
                          || ended_count != 2'd0;

  // A frame ahead whose only missing frame commits with no lane record, such as a ping,
  // comes in order in the same cycle, against the E that the commit steps past.
  logic ahead_steady, promote_early;
  assign ahead_steady  = ahead_valid && ahead_settled && !expected_moved && !discarding[ahead_port]
                         && state[ahead_port] != DROP && state[ahead_port] != RECORD
                         && !end_item_any[ahead_port] && !aborting[ahead_port] && !deciding[ahead_port];
  assign promote_early = ahead_steady && commit_steps && expected_known && ahead_next
                         && !(|frame_ends) && !(|control_ends)
                         && ended_count == 2'd0 && !ahead_empty && (!ahead_reserved || fill_count != LANE_W'(3));

  always_comb begin
    resolve       = 1'b0;
    promote       = 1'b0;
    release_ahead = 1'b0;
    cancel_now    = 2'b00;
    if (promote_early) begin
      resolve = 1'b1;
      promote = 1'b1;
    end else if (ahead_steady && central_idle) begin
      if (!expected_known || ahead_equal) begin
        resolve = 1'b1;
        if (ahead_empty) release_ahead = 1'b1;
        else             promote       = 1'b1;
      end else if (ahead_below || !ahead_in_line || !ahead_lanes_ok
                   || (held_at_header[ahead_port] && bad_status[ahead_port] && !ahead_empty)) begin
        // A frame waiting at its header whose status turns bad is dropped as a bad head, since
        // it never reaches an end item that would fail it.
        resolve       = 1'b1;
        release_ahead = 1'b1;
        cancel_now[ahead_port] = !ahead_empty;
      end
    end
  end

  always_ff @(posedge clk_core)
    cancel <= rst_core ? 2'b00 : cancel_now;

`ifndef SYNTHESIS
  // The frames before the one ahead never reach its lane, and a stall abort never meets an
  // end item, which the in-order commit relies on.
  always_ff @(posedge clk_core)
    if (!rst_core) begin
      assert (!(resolve && ahead_reserved && fill_count == LANE_W'(3)))
      else $fatal(1, "arbiter: a unit took the lane of the frame ahead");
      assert (!(resolve && ahead_reserved && message_open && LANE_W'(message_lane - next_lane) < fill_count))
      else $fatal(1, "arbiter: an empty unit went into the lane of the open message");
      assert (!(end_item_any[0] && aborting[0]) && !(end_item_any[1] && aborting[1]))
      else $fatal(1, "arbiter: a stall abort met an end item");
      assert (!(ended_commit && ended_message[0] && !ended_continues[0] && (ended_fill == LANE_W'(3) || start_dropped)))
      else $fatal(1, "arbiter: an ended frame came in order over a lane still in use");
      assert (!(ended_commit && (order_commit || seq_sent || resolve)))
      else $fatal(1, "arbiter: an ended frame came in order beside another frame (%0b %0b %0b %0d %0d %0d %0d)", order_commit, seq_sent, resolve, ended_count, ahead_valid, state[0], state[1]);
    end
`endif

  // TAKES
  logic [1:0] take_order, take_ahead;
  logic       order_new_open;                 // in-order message start in flight, status unknown
  logic [1:0] shadow_ok, ahead_ok;
  logic [LANE_W-1:0] take_lane;
  logic [1:0][LANE_W-1:0] lane_ahead;
  logic       gap_declared, first_taken;

  // No frame is taken in order and no gap declared while the frame ahead is anything but
  // waiting for E, so these never meet its resolution. The test uses only registered
  // compares and states, to keep the engines' items off the takes.
  logic ahead_blocks;
  assign ahead_blocks = ended_blocks
                        || (ahead_valid && (!ahead_settled || !expected_known || ahead_equal || ahead_below
                                            || !ahead_in_line || !ahead_lanes_ok
                                            || (held_at_header[ahead_port] && bad_status[ahead_port])));
  // A gap is decided a cycle after its conditions hold, from registered conditions and the
  // lowest head registered with them. It is dropped if E has moved or a head equal to E has
  // come meanwhile, and never decided twice in a row.
  logic        gap_ready, gap_armed;
  logic [63:0] gap_seq;
  assign gap_ready    = central_idle && !ahead_blocks && !(|candidate) && (gap_both || gap_down || gap_expired);
  assign gap_declared = gap_armed && central_idle && !ahead_blocks && !expected_moved && !(|candidate);

`ifndef SYNTHESIS
  // The first ended frame's full number, kept here only to check that it stays at E or E + 1.
  logic [63:0] ended_seq_full;

  always_ff @(posedge clk_core) begin
    if (ended_commit)                      ended_seq_full <= expected_plus;
    if (ended_push && ended_count == 2'd0) ended_seq_full <= ahead_seq;
    if (!rst_core && ended_count != 2'd0 && ended_settled && !expected_moved)
      assert (ended_seq_full == expected || ended_seq_full == expected_plus)
      else $fatal(1, "arbiter: the first ended frame is neither at E nor at E + 1");
  end

  always_ff @(posedge clk_core)
    if (!rst_core)
      assert (!(gap_declared && ended_count != 2'd0 && gap_seq > ended_seq_full))
      else $fatal(1, "arbiter: a gap passed an ended frame");
`endif

  // The gap's records wait for that cycle too, since they carry the new E.
  always_ff @(posedge clk_core) begin
    gap_loading <= !rst_core && gap_declared;
    first_loading   <= !rst_core && first_taken;
    promote_loading <= !rst_core && promote_first;
    gap_armed <= !rst_core && gap_ready && !gap_declared && !gap_armed && !gap_loading;
    gap_seq   <= picked_seq;
  end
  assign first_taken  = central_idle && !ahead_blocks && !expected_known && |candidate;
  assign take_order   = central_idle && !ahead_blocks && |candidate ? (choose_b ? 2'b10 : 2'b01) : 2'b00;

  assign order_new_open = order_active && frame_class[order_port] == CLASS_NEW
                          && (state[order_port] == START || state[order_port] == DATA)
                          && !good_status[order_port];

  // The wish to take a head ahead is registered, and the take checks again only flops, so the
  // sequence compares stay off the deframer clear. The wish is formed only from a settled head
  // and not in the cycle after E moves, when the compares are stale, and a head that the idle
  // sequence control can take in order is never taken ahead.
  logic [1:0] ahead_wanted, reserve_one, lane_clash;

  // The lane of the frame that a wish would take is checked against the open message with the
  // wish, and the take waits if any lane state has moved since.
  logic [LANE_W*3+2:0] lane_view, lane_view_q;
  logic                lanes_changed;

  // Frame E fills one lane, and two while a message is open: a message start that went out
  // ahead with a message open leaves an empty unit when it fails, and its other copy or the
  // gap marker then takes the lane after it. A frame is never taken past the open message's
  // lane, because the lanes it skips get empty units when it comes in order, and a control
  // frame at E leaves the message open.
  logic [LANE_W-1:0]   lane_offset;

  assign lane_offset = message_open ? LANE_W'(2) : LANE_W'(1);

  assign lane_view     = {next_lane, message_open, message_lane, ended_last_lane, ended_messages};
  assign lanes_changed = lane_view != lane_view_q;

  always_ff @(posedge clk_core)
    lane_view_q <= lane_view;

  for (genvar p = 0; p < 2; p++) begin : g_clash
    logic [LANE_W-1:0] lane_wished, lane_skipped, message_after;
    assign lane_wished   = shadow_ok[p]           ? next_lane + LANE_W'(1)
                         : ended_messages != 2'd0 ? ended_last_lane + LANE_W'(1)
                         :                          next_lane + lane_offset;
    assign lane_skipped  = lane_wished - next_lane;
    assign message_after = message_lane - next_lane;
    assign lane_clash[p] = (message_open && message_after <= lane_skipped)
                           || (!shadow_ok[p] && (lane_skipped == '0 || (message_open && lane_skipped == LANE_W'(1))));
  end

  for (genvar p = 0; p < 2; p++) begin : g_wanted
    // While E is provisional a copy at or below E + 1 is taken, one lane past the frame in
    // transfer, so that it never has to be dropped for want of lanes: a higher one could be
    // the only good copy of its frame.
    assign shadow_ok[p] = order_new_open && order_port != 1'(p) && ended_count == 2'd0
                          && (equal[p] || (provisional && (below[p] || seq_next[p])));
    // Behind ended frames only their own port's next frame is taken, while a lane is left.
    assign ahead_ok[p]  = expected_known && !provisional && head_in_line[p]
                          && (ended_count == 2'd0
                              || (ended_port == 1'(p) && ended_messages != 2'd3 && ended_settled && !ended_equal));

    always_ff @(posedge clk_core) begin
      ahead_wanted[p] <= !rst_core && usable[p] && (shadow_ok[p] || ahead_ok[p]) && !lane_clash[p];
      reserve_one[p]  <= shadow_ok[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++)
      // Neither a take in order on the same port nor a resolution can meet this one, and a gap
      // declared in the same cycle jumps E to this very frame at most (it is the lowest head).
      take_ahead[p] = ahead_wanted[p] && !ahead_valid && !ended_changed && !(|count_on_status) && engine_idle[p] && usable[p]
                      && !bad_status[p] && central_count == 2'd0 && !lanes_changed
                      && !(candidate[p] && central_idle);
    if (take_ahead == 2'b11) take_ahead = 2'b01;
  end

  for (genvar p = 0; p < 2; p++) begin : g_lane_ahead
    assign lane_ahead[p] = reserve_one[p]         ? next_lane + LANE_W'(1)
                         : ended_messages != 2'd0 ? ended_last_lane + LANE_W'(1)
                         :                          next_lane + lane_offset;
  end
  assign take_lane = lane_ahead[take_ahead[1]];
  assign take      = take_order | take_ahead;
  assign abort     = aborting | (cancel & in_transfer);

  for (genvar e = 0; e < 2; e++) begin : g_clear
    assign deframer_clear[e] = take[e] || aborting[e] || cancel[e];
  end

  // FRAMES THAT END AHEAD
  // Only a frame taken at E + 1 (not the other copy of a frame in transfer) with E final can end
  // ahead, since nothing can then pass it or need its lane. E may reach it meanwhile, and then it
  // comes in order as an ended frame; an early promotion waits for the end instead.
  assign ahead_in_place = ahead_valid && !ahead_empty && !ahead_shadow && ahead_settled && !expected_moved
                          && expected_known && !provisional && ahead_in_line && ahead_lanes_ok
                          && ended_count != 2'd3 && !ended_changed && !ended_commit;

  for (genvar e = 0; e < 2; e++) begin : g_ends
    assign frame_ends[e]   = ahead_in_place && ahead_port == 1'(e) && ahead_mode[e] && state[e] == PARK;
    // The control frame's header is judged a cycle before, from the deframer's registered fields.
    always_ff @(posedge clk_core)
      control_ready[e] <= !rst_core && state[e] == HEADER && ahead_mode[e] && !aborting[e] && !cancel[e]
                          && item_valid[e] && item_kind[e] == ITEM_HEADER && header_checked[e]
                          && header_class[e] == CLASS_CONTROL && good_status[e] && !control_ends[e];

    assign control_ends[e] = ahead_in_place && ahead_port == 1'(e) && ahead_mode[e] && state[e] == HEADER
                             && control_ready[e] && !cancel[e];

    // The control frame joins the ended frames a cycle later, its header read out in SKIP.
    always_ff @(posedge clk_core)
      control_pushing[e] <= !rst_core && control_ends[e];
  end

  // The first ended frame comes in order once E reaches it. Its compare stays valid across its
  // own step, because E and the first ended frame's number step together. A message frame fills the lanes skipped
  // before it. It first abandons an open message, in a step of its own, because the abandon
  // carries E as its sequence number. The central records that read E must be out first.
  assign ended_fill    = ended_lane[0] - next_lane;
  assign ended_records = ended_message[0] && !ended_continues[0] && ended_fill != '0;
  assign ended_ready   = ended_count != 2'd0 && ended_settled && ended_equal
                         && (!expected_moved || ended_stepped) && central_count == 2'd0;
  assign ended_abandon = ended_ready && ended_message[0] && !ended_continues[0] && message_open;
  assign ended_commit  = ended_ready && !ended_abandon;
  assign ended_blocks  = ended_count != 2'd0 && (!ended_settled || ended_equal);

  assign ended_push_message = |ending_done;
  assign ended_push         = ended_push_message || |control_pushing;
  assign ended_push_lane    = ending_done[1] ? frame_lane[1] : frame_lane[0];
  assign ended_push_fin     = ending_done[1] ? header_fin[1] : header_fin[0];
  assign ended_push_continues = ended_push_message && frame_class[ending_done[1]] == CLASS_CONTINUE;
  assign ended_kept         = ended_count - 2'(ended_commit);

  // COUNTER EVENTS
  logic [1:0] count_duplicates, count_bad_heads;
  logic       count_accepted, count_gap, count_control, count_rsv, count_length;
  logic       count_opcode, count_orphan, count_retry, count_abandon, count_request;
  logic       count_waited_bad;
  logic       count_ahead_duplicate, count_ahead_bad;
  logic       count_status_duplicate, count_status_bad;

  // The toggle survives a core reset so that the reset itself is not seen as a gap.
  always_ff @(posedge clk_core) begin
    if (por_core)
      gap_toggle <= 1'b0;
    else if (count_gap)
      gap_toggle <= !gap_toggle;
  end

  assign count_duplicates = 2'(drop_duplicate[0]) + 2'(drop_duplicate[1]);
  assign count_bad_heads  = 2'(drop_bad[0] || short_drop[0]) + 2'(drop_bad[1] || short_drop[1]);

  // IN-ORDER FRAME ENDS
  // The in-order engine's frame ends good at its end item, or when it is promoted while
  // parked at a good end.

  for (genvar e = 0; e < 2; e++) begin : g_commit
    // A cancel reaches only an engine ahead, so the in-order commit does not wait on it, and
    // no stall abort can meet an end item, since the reader has then left the frame.
    assign commit[e] = in_order[e] && ((end_item_any[e] && item_good[e]) || state[e] == PARK);

    // Decoded per engine from flops, so the step needs no select behind the commit.
    assign no_record[e] = frame_class[e] == CLASS_CONTROL || frame_class[e] == CLASS_ORPHAN
                          || (frame_class[e] != CLASS_NEW && frame_class[e] != CLASS_CONTINUE && !message_open);
  end

  assign commit_steps = |(commit & no_record);

  assign order_commit = |commit;
  assign order_fail   = order_active && end_bad[order_port];
  assign commit_class = frame_class_t'(commit[1] ? frame_class[1] : frame_class[0]);
  assign commit_fin   = commit[1] ? header_fin[1] : header_fin[0];
  assign commit_lane  = commit[1] ? frame_lane[1] : frame_lane[0];

  // A failed first copy leaves an empty unit when its other copy took a lane ahead, even when
  // that copy has failed as well, since that copy goes on in order from the lane after it.
  // A copy taken ahead in the cycle of the failure counts as well. A message start that went
  // out ahead while a message was open leaves an empty unit too, because the open message is
  // kept for the frame's other copy and the gap could not also abandon a dropped start.
  assign empty_on_fail = order_active && frame_class[order_port] == CLASS_NEW
                         && ((ahead_valid && ahead_shadow) || (|take_ahead && reserve_one[take_ahead[1]])
                             || message_open);


  // E
  // E is written on its own, from two strobes, so that it stays one multiplexer level per bit.
  logic expected_load, expected_step;
  // The first frame from ahead comes only by the resolution's first branch, never early.
  assign promote_first = ahead_steady && central_idle && !expected_known && !ahead_empty;
  assign expected_load = first_loading || gap_loading || promote_loading;
  assign expected_step = commit_steps || seq_sent || ended_commit;

  // E + 1 is kept in a register of its own, so the late step strobe selects a flop and never
  // reaches the carry chain. Every load comes from a register a cycle after its decision.
  logic [63:0] load_value;

  // The first frame's number is the lowest head's, which gap_seq registers in every cycle, and
  // a frame ahead keeps its number in ahead_seq until a take the cycle after its promotion.
  assign load_value = gap_loading ? gap_end : promote_loading ? ahead_seq : gap_seq;

  always_ff @(posedge clk_core)
    if (rst_core)           expected <= '0;
    else if (expected_load) expected <= load_value;
    else if (expected_step) expected <= expected_plus;

  always_ff @(posedge clk_core)
    if (rst_core)           expected_plus <= 64'd1;
    else if (expected_load) expected_plus <= load_value + 64'd1;
    else if (expected_step) expected_plus <= expected_plus + 64'd1;

`ifndef SYNTHESIS
  logic reset_seen;

  always_ff @(posedge clk_core) begin
    if (rst_core) reset_seen <= 1'b1;
    if (!rst_core && reset_seen)
      assert (expected_plus == expected + 64'd1) else $fatal(1, "arbiter: E + 1 out of step with E");
  end
`endif

  always_ff @(posedge clk_core)
    if (rst_core) begin
      gap_first <= '0;
      gap_end   <= '0;
    end else if (gap_declared) begin
      gap_first <= expected;
      gap_end   <= gap_seq;
    end

  // ENGINE STATE
  for (genvar e = 0; e < 2; e++) begin : g_engine
    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        state[e]            <= IDLE;
        frame_class[e]      <= CLASS_NEW;
        frame_length[e]     <= '0;
        frame_lane[e]       <= '0;
        sent_start[e]       <= 1'b0;
        waited_bad[e]       <= 1'b0;
        stall_count[e]      <= '0;
        stalled[e]          <= 1'b0;
        empty_after_drop[e] <= 1'b0;
        ending[e]           <= 1'b0;
        ending_done[e]      <= 1'b0;
        discarding[e]       <= 1'b0;
        record_own[e]       <= 1'b0;
        record_request[e]   <= 1'b0;
        record_lane[e]      <= '0;
        record_ctl[e]       <= '0;
        record_word[e]      <= '0;
        record_steps[e]     <= 1'b0;
        record_then[e]      <= THEN_IDLE;
      end else begin
        // The time-out is compared a cycle late to keep the 32-bit compare off the decision path.
        if (in_transfer[e] && !pb_valid[e] && state[e] != IDLE) stall_count[e] <= stall_count[e] + 32'd1;
        else                                                     stall_count[e] <= '0;
        stalled[e] <= stall_count[e] >= stall_timeout;

        unique case (state[e])
          IDLE:
            if (take[e]) begin
              frame_length[e] <= head_length[e];
              frame_lane[e]   <= take_lane;
              sent_start[e]   <= 1'b0;
              waited_bad[e]   <= 1'b0;
              state[e]        <= HEADER;
            end

          HEADER:
            // A frame cancelled at its header never took its lane.
            if (cancel[e]) begin
              state[e] <= IDLE;
            end else if (aborting[e]) begin
              state[e] <= IDLE;
            end else if (ahead_mode[e]) begin
              // Ahead of E only a new message goes on; anything else waits at its header. A
              // frame promoted in this cycle keeps the lane ahead, which the promotion counts.
              if (header_new_now[e]) begin
                frame_class[e] <= CLASS_NEW;
                state[e]       <= START;
              end else if (header_cont_now[e]) begin
                frame_class[e] <= CLASS_CONTINUE;
                frame_lane[e]  <= ended_last_lane;
                state[e]       <= START;
              end else if (control_ends[e]) begin
                frame_class[e] <= CLASS_CONTROL;
                discarding[e]  <= 1'b1;
                state[e]       <= SKIP;
              end
            end else if (in_order[e] && item_valid[e] && (item_kind[e] == ITEM_END || header_checked[e])) begin
              frame_class[e] <= header_class[e];
              if (item_kind[e] == ITEM_END) begin
                state[e] <= SKIP;
              end else if (header_class[e] == CLASS_NEW && message_open && bad_status[e]) begin
                waited_bad[e] <= 1'b1;
                state[e]      <= SKIP;
              end else if (header_class[e] == CLASS_NEW && message_open && !good_status[e]) begin
                // A new message closes the open one only once its own FCS is known good, so that
                // a corrupted copy whose header reads as a new message cannot abandon it.
                state[e] <= HEADER;
              end else if (header_class[e] == CLASS_NEW) begin
                frame_lane[e] <= next_lane;
                if (message_open) begin
                  record_request[e] <= 1'b1;
                  record_lane[e]    <= message_lane;
                  record_ctl[e]     <= LI_ABANDON;
                  record_word[e]    <= AB_NEW_MSG;
                  record_steps[e]   <= 1'b0;
                  record_then[e]    <= THEN_START;
                  state[e]          <= RECORD;
                end else begin
                  state[e] <= START;
                end
              end else if (header_class[e] == CLASS_CONTINUE) begin
                frame_lane[e] <= message_lane;
                state[e]      <= START;
              end else begin
                state[e] <= SKIP;
              end
            end

          START:
            if (cancel[e] && frame_class[e] == CLASS_CONTINUE) begin
              state[e] <= IDLE;
            end else if (cancel[e]) begin
              // Cut before its start word: the lane still gets an empty unit.
              record_request[e] <= 1'b1;
              record_ctl[e]     <= LI_GAP;
              record_word[e]    <= 4'd1;
              record_lane[e]    <= frame_lane[e];
              record_steps[e]   <= 1'b0;
              record_then[e]    <= THEN_IDLE;
              state[e]          <= RECORD;
            end else if (aborting[e]) begin
              state[e] <= IDLE;
            end else if (engine_grant[e]) begin
              sent_start[e] <= 1'b1;
              state[e]      <= DATA;
            end

          // A frame that ended ahead joins the ended frames a cycle after its frame end has
          // left, and its engine stays here until then.
          RECORD:
            if (ending_done[e]) begin
              ending_done[e] <= 1'b0;
              ending[e]      <= 1'b0;
              state[e]       <= IDLE;
            end else if (record_done[e] && ending[e]) begin
              record_request[e] <= 1'b0;
              record_own[e]     <= 1'b0;
              ending_done[e]    <= 1'b1;
            end else if (record_done[e]) begin
              record_request[e] <= 1'b0;
              unique case (record_then[e])
                THEN_START: state[e] <= START;
                THEN_END: begin
                  record_request[e] <= 1'b1;
                  record_lane[e]    <= frame_lane[e];
                  record_ctl[e]     <= LI_FRAME_END;
                  record_word[e]    <= {3'd0, header_fin[e]};
                  record_steps[e]   <= 1'b1;
                  record_then[e]    <= THEN_IDLE;
                end
                default: state[e] <= IDLE;
              endcase
            end

          DROP:
            if (engine_grant[e]) begin
              if (empty_after_drop[e]) begin
                record_request[e] <= 1'b1;
                record_lane[e]    <= frame_lane[e];
                record_ctl[e]     <= LI_ABANDON;
                record_word[e]    <= AB_EMPTY;
                record_steps[e]   <= 1'b0;
                record_then[e]    <= THEN_IDLE;
                state[e]          <= RECORD;
              end else begin
                state[e] <= IDLE;
              end
            end

          PARK:
            if (cancel[e]) begin
              empty_after_drop[e] <= frame_class[e] != CLASS_CONTINUE;
              state[e]            <= DROP;
            end else if (frame_ends[e]) begin
              record_request[e] <= 1'b1;
              record_lane[e]    <= frame_lane[e];
              record_ctl[e]     <= LI_FRAME_END;
              record_word[e]    <= {3'd0, header_fin[e]};
              record_steps[e]   <= 1'b0;
              record_own[e]     <= 1'b1;
              record_then[e]    <= THEN_IDLE;
              ending[e]         <= 1'b1;
              state[e]          <= RECORD;
            end

          default: ;
        endcase

        // CANCEL IN TRANSFER
        if (cancel[e] && (state[e] == DATA || state[e] == SKIP)) begin
          empty_after_drop[e] <= frame_class[e] != CLASS_CONTINUE;
          state[e]            <= DROP;
        end

        // FAILED FRAME
        // In order, a started frame is rolled back and its message kept open for the other
        // copy, unless that copy is already ahead in a lane of its own. Ahead, the frame leaves
        // an empty unit in its lane.
        if (end_bad[e] && !discarding[e] && (state[e] == DATA || state[e] == SKIP || state[e] == START)) begin
          if (!in_order[e] && frame_class[e] == CLASS_CONTINUE) begin
            // A continuation ahead rolls back in its message's lane and leaves no unit.
            state[e] <= sent_start[e] ? DROP : IDLE;
          end else if (!in_order[e]) begin
            empty_after_drop[e] <= 1'b1;
            if (sent_start[e]) begin
              state[e] <= DROP;
            end else begin
              record_request[e] <= 1'b1;
              record_ctl[e]     <= LI_GAP;
              record_word[e]    <= 4'd1;
              record_lane[e]    <= frame_lane[e];
              record_steps[e]   <= 1'b0;
              record_then[e]    <= THEN_IDLE;
              state[e]          <= RECORD;
            end
          end else begin
            empty_after_drop[e] <= empty_on_fail && frame_class[e] == CLASS_NEW;
            state[e] <= sent_start[e] ? DROP : IDLE;
          end
        end

        // GOOD END
        if (ahead_mode[e] && end_good[e]) state[e] <= PARK;

        // A control frame that ended ahead is read out with no record; its status is known good.
        if (discarding[e] && end_item_any[e]) begin
          discarding[e] <= 1'b0;
          state[e]      <= IDLE;
        end

        if (commit[e]) begin
          state[e] <= IDLE;
          unique case (frame_class[e])
            CLASS_NEW, CLASS_CONTINUE: begin
              record_request[e] <= 1'b1;
              record_steps[e]   <= 1'b1;
              record_lane[e]    <= frame_lane[e];
              record_ctl[e]     <= LI_FRAME_END;
              record_word[e]    <= {3'd0, header_fin[e]};
              record_then[e]    <= THEN_IDLE;
              state[e]          <= RECORD;
              // A message start that went out ahead of E closes the open message only now.
              if (frame_class[e] == CLASS_NEW && message_open) begin
                record_lane[e]  <= message_lane;
                record_ctl[e]   <= LI_ABANDON;
                record_word[e]  <= AB_NEW_MSG;
                record_steps[e] <= 1'b0;
                record_then[e]  <= THEN_END;
              end
            end
            CLASS_CONTROL, CLASS_ORPHAN: ;
            default:
              if (message_open) begin
                record_request[e] <= 1'b1;
                record_steps[e]   <= 1'b1;
                record_lane[e]    <= message_lane;
                record_ctl[e]     <= LI_ABANDON;
                record_then[e]    <= THEN_IDLE;
                state[e]          <= RECORD;
                unique case (frame_class[e])
                  CLASS_RSV:    record_word[e] <= AB_RSV;
                  CLASS_LENGTH: record_word[e] <= AB_LENGTH;
                  default:      record_word[e] <= AB_OPCODE;
                endcase
              end
          endcase
        end

        if (state[e] == IDLE) empty_after_drop[e] <= 1'b0;
      end
    end
  end

  // SEQUENCE CONTROL
  always_ff @(posedge clk_core) begin
    count_accepted        <= 1'b0;
    count_gap             <= 1'b0;
    count_control         <= 1'b0;
    count_rsv             <= 1'b0;
    count_length          <= 1'b0;
    count_opcode          <= 1'b0;
    count_orphan          <= 1'b0;
    count_retry           <= 1'b0;
    count_waited_bad      <= 1'b0;
    count_abandon         <= 1'b0;
    count_ahead_duplicate <= 1'b0;
    count_ahead_bad       <= 1'b0;
    count_status_duplicate <= 1'b0;
    count_status_bad       <= 1'b0;
    expected_moved        <= expected_load || expected_step || first_taken || promote_first;

    if (rst_core) begin
      expected_known   <= 1'b0;
      provisional      <= 1'b0;
      message_open     <= 1'b0;
      message_lane     <= '0;
      next_lane        <= '0;
      start_dropped    <= 1'b0;
      order_active     <= 1'b0;
      order_port       <= 1'b0;
      ahead_valid      <= 1'b0;
      ahead_shadow     <= 1'b0;
      ahead_port       <= 1'b0;
      ahead_seq        <= '0;
      ahead_lane       <= '0;
      ahead_empty      <= 1'b0;
      ahead_late_count <= 1'b0;
      ahead_settled    <= 1'b0;
      count_on_status  <= '0;
      gap_timer        <= '0;
      gap_timer_done   <= 1'b0;
      central_count    <= '0;
      central_lane     <= '0;
      central_ctl      <= '0;
      central_word     <= '0;
      ended_count      <= '0;
      ended_seq0       <= 1'b0;
      ended_port       <= 1'b0;
      ended_message    <= '0;
      ended_fin        <= '0;
      ended_continues  <= '0;
      ended_chain_open <= 1'b0;
      ended_lane       <= '0;
      ended_messages   <= '0;
      ended_last_lane  <= '0;
      ended_settled    <= 1'b0;
      ended_stepped    <= 1'b0;
      ended_changed    <= 1'b0;
    end else begin
      gap_timer_done <= gap_timer >= gap_timeout;
      if (central_idle && gap_waiting && !gap_expired) gap_timer <= gap_timer + 32'd1;
      else                                             gap_timer <= '0;

      ahead_settled <= ahead_valid && !(|take_ahead);

      for (int p = 0; p < 2; p++)
        if (count_on_status[p] && status_pop[p]) begin
          count_on_status[p] <= 1'b0;
          count_status_duplicate <= status_good[p];
          count_status_bad       <= !status_good[p];
        end

      if (central_done) begin
        central_count   <= central_count - 2'd1;
        central_lane[0] <= central_lane[1];
        central_ctl[0]  <= central_ctl[1];
        central_word[0] <= central_word[1];
      end

      // IN-ORDER TAKE
      if (|take_order) begin
        order_active <= 1'b1;
        order_port   <= choose_b;
        if (!expected_known) begin
          expected_known <= 1'b1;
          provisional    <= 1'b1;
        end
      end

      // GAP
      // A lane keeps a message open after its first frame is dropped, so that message is
      // abandoned at a gap like any open one. Its marker follows in the same lane, and the
      // abandon's cause tells the merge to stay there, so frame E never needs a second lane.
      if (gap_declared) begin
        count_gap     <= 1'b1;
        count_abandon <= message_open || start_dropped;
        message_open  <= 1'b0;
        start_dropped <= 1'b0;
        next_lane     <= next_lane + 1'b1;
        central_count   <= message_open || start_dropped ? 2'd2 : 2'd1;
        central_lane[0] <= message_open ? message_lane : next_lane;
        central_ctl[0]  <= message_open || start_dropped ? LI_ABANDON : LI_GAP;
        central_word[0] <= message_open ? AB_GAP : start_dropped ? AB_GAP_HERE : 4'd0;
        central_lane[1] <= next_lane;
        central_ctl[1]  <= LI_GAP;
        central_word[1] <= 4'd0;
      end

      // TAKE AHEAD
      if (|take_ahead) begin
        ahead_valid      <= 1'b1;
        ahead_shadow     <= reserve_one[take_ahead[1]];
        ahead_port       <= take_ahead[1];
        ahead_seq        <= head_seq[take_ahead[1]];
        ahead_lane       <= take_lane;
        ahead_empty      <= 1'b0;
        ahead_late_count <= 1'b0;
      end

      // AHEAD FAILS
      if (ahead_valid && !ahead_empty && end_bad[ahead_port] && !in_order[ahead_port]) begin
        if (reserved_now[ahead_port] && frame_class[ahead_port] != CLASS_CONTINUE) ahead_empty <= 1'b1;
        else                                                                     ahead_valid <= 1'b0;
        if (provisional) ahead_late_count <= 1'b1;
        else             count_ahead_bad  <= 1'b1;
      end

      // ENDED FRAMES
      // An entry joins when its frame end has left, or at once for a control frame, and leaves
      // the frame-ahead slot free. The first entry leaves when it comes in order.
      if (ended_commit) begin
        ended_message[1:0]   <= ended_message[2:1];
        ended_continues[1:0] <= ended_continues[2:1];
        ended_fin[1:0]       <= ended_fin[2:1];
        ended_lane[1:0]      <= ended_lane[2:1];
        ended_seq0       <= expected_plus[0];      // E is at the first, so the next is E + 1
      end
      if (ended_push) begin
        ahead_valid <= 1'b0;
        ended_port  <= ahead_port;
        if (ended_count == 2'd0) ended_seq0 <= ahead_seq[0];
        ended_message[ended_kept]   <= ended_push_message;
        ended_continues[ended_kept] <= ended_push_continues;
        ended_fin[ended_kept]       <= ended_push_fin;
        ended_lane[ended_kept]      <= ended_push_lane;
        if (ended_push_message && !ended_push_continues) ended_last_lane <= ended_push_lane;
        if (ended_push_message) ended_chain_open <= !ended_push_fin;
      end
      ended_count    <= ended_kept + 2'(ended_push);
      ended_messages <= ended_messages - 2'(ended_commit && ended_message[0] && !ended_continues[0])
                        + 2'(ended_push_message && !ended_push_continues);
      ended_changed  <= ended_push || ended_commit;
      ended_stepped  <= ended_commit;
      ended_settled  <= (ended_kept != 2'd0 || ended_push) && !(ended_push && ended_count == 2'd0);

      // The first ended frame in order: a message frame fills the lanes skipped before it and
      // abandons an open message, as a frame ahead promoted there would.
      if (ended_abandon) begin
        count_abandon   <= 1'b1;
        message_open    <= 1'b0;
        central_count   <= 2'd1;
        central_lane[0] <= message_lane;
        central_ctl[0]  <= LI_ABANDON;
        central_word[0] <= AB_NEW_MSG;
      end

      if (ended_commit) begin
        count_accepted <= 1'b1;
        count_control  <= !ended_message[0];
        if (ended_message[0] && ended_continues[0]) begin
          message_open <= !ended_fin[0];
        end else if (ended_message[0]) begin
          message_open  <= !ended_fin[0];
          message_lane  <= ended_lane[0];
          next_lane     <= ended_lane[0] + LANE_W'(1);
          start_dropped <= 1'b0;
          if (ended_records) begin
            central_count   <= 2'(ended_fill);
            central_lane[0] <= next_lane;
            central_ctl[0]  <= LI_GAP;
            central_word[0] <= 4'd1;
            central_lane[1] <= next_lane + LANE_W'(1);
            central_ctl[1]  <= LI_GAP;
            central_word[1] <= 4'd1;
          end
        end
      end

      // RESOLUTION
      // Skipped lanes before the frame ahead get empty units. An empty or dropped frame
      // ahead also passes its own lane.
      if (resolve) begin
        ahead_valid <= 1'b0;
        // A dropped start in the first skipped lane is closed as an empty unit, as the next
        // message start would have replaced it there.
        if (ahead_reserved) begin
          central_count   <= 2'(fill_count);
          central_lane[0] <= next_lane;
          central_lane[1] <= next_lane + LANE_W'(1);
          central_ctl[0]  <= start_dropped ? LI_ABANDON : LI_GAP;
          central_word[0] <= start_dropped ? AB_EMPTY : 4'd1;
          central_ctl[1]  <= LI_GAP;
          central_word[1] <= 4'd1;
          next_lane       <= release_ahead ? ahead_lane + LANE_W'(1) : ahead_lane;
          if (fill_count != '0) start_dropped <= 1'b0;
        end
        if (promote) begin
          order_active <= 1'b1;
          order_port   <= ahead_port;
          if (!expected_known) begin
            expected_known <= 1'b1;
            provisional    <= 1'b1;
          end
        end
        // A frame dropped because E is past it is a duplicate. One dropped for want of lanes
        // is counted as the head it would have stayed: a duplicate if good, a bad head if not,
        // once its status is known.
        if (release_ahead) begin
          if (ahead_late_count) begin
            count_ahead_duplicate <= expected_known && ahead_below;
            count_ahead_bad       <= !(expected_known && ahead_below);
          end else if (cancel_now[ahead_port]) begin
            if (ahead_below || state[ahead_port] == PARK || good_status[ahead_port])
              count_ahead_duplicate <= 1'b1;
            else if (bad_status[ahead_port])
              count_ahead_bad <= 1'b1;
            else
              count_on_status[ahead_port] <= 1'b1;
          end
        end
      end

      // IN-ORDER HEADER
      if (order_active && state[order_port] == HEADER && in_order[order_port] && !aborting[order_port]
          && item_valid[order_port] && item_kind[order_port] == ITEM_HEADER && header_checked[order_port]
          && header_class[order_port] == CLASS_NEW && message_open && good_status[order_port]) begin
        count_abandon <= 1'b1;
        message_open  <= 1'b0;
      end

      // IN-ORDER FAILURE
      if (order_fail) begin
        // A message start that went out with a message open is the frame that would have
        // waited for its status, so it counts as such.
        count_retry      <= !waited_bad[order_port] && !(message_open && frame_class[order_port] == CLASS_NEW);
        count_waited_bad <= waited_bad[order_port] || (message_open && frame_class[order_port] == CLASS_NEW);
        order_active     <= 1'b0;
        if (sent_start[order_port] && frame_class[order_port] == CLASS_NEW) begin
          if (empty_on_fail) begin
            next_lane     <= frame_lane[order_port] + LANE_W'(1);
            start_dropped <= 1'b0;
          end else begin
            start_dropped <= 1'b1;
          end
        end
        // A failed first frame leaves E unknown, and the held heads start over.
        if (provisional) begin
          expected_known <= 1'b0;
          provisional    <= 1'b0;
        end
      end

      // IN-ORDER GOOD END
      if (order_commit) begin
        count_accepted <= 1'b1;
        provisional    <= 1'b0;
        unique case (commit_class)
          CLASS_NEW, CLASS_CONTINUE: begin
            message_open <= !commit_fin;
            message_lane <= commit_lane;
            if (commit_class == CLASS_NEW) begin
              next_lane     <= commit_lane + 1'b1;
              start_dropped <= 1'b0;
              count_abandon <= message_open;
            end
          end
          CLASS_CONTROL: count_control <= 1'b1;
          CLASS_ORPHAN:  count_orphan  <= 1'b1;
          default: begin
            count_rsv     <= commit_class == CLASS_RSV;
            count_length  <= commit_class == CLASS_LENGTH;
            count_opcode  <= commit_class == CLASS_OPCODE;
            count_abandon <= message_open;
            message_open  <= 1'b0;
          end
        endcase
      end

      // The in-order engine is done once it is idle again.
      if (order_active && state[order_port] == IDLE && !(|take_order) && !promote)
        order_active <= 1'b0;
    end
  end

  // SNAPSHOT REQUESTS

  snapshot_requester requester (
    .clk_core,
    .rst_core,
    .stale_map, .stale_settling,
    .port_a_up,
    .port_b_up,
    .request_interval,
    .dst_mac     (req_dst_mac),
    .src_mac     (req_src_mac),
    .src_ip      (req_src_ip),
    .dst_ip      (req_dst_ip),
    .ports       (req_ports),
    .gap_first,
    .gap_end,
    .rq_a_data,
    .rq_a_valid,
    .rq_a_ready,
    .rq_b_data,
    .rq_b_valid,
    .rq_b_ready,
    .request_sent (count_request)
  );

  // COUNTERS
  // The twelve counters are kept in LUT RAM. Each counter's new events wait in a pending count
  // until a sweep, one counter a cycle, adds them in, and a read returns the RAM word plus its
  // pending count, so every read equals what a flop counter would show. A counter read takes
  // the RAM read port and holds the sweep for that cycle. The first sweep after a core reset
  // reads the words it has not yet written as zero, which clears the counters.
  localparam int COUNTERS = 12;

  logic [COUNTERS-1:0][2:0] counter_events;
  logic [COUNTERS-1:0][5:0] pending;        // at most 21 events in one sweep of 18 cycles
  logic [31:0]              counter_ram [16];
  logic [3:0]               sweep_index, counter_index;
  logic                     first_sweep, counter_read;
  logic [31:0]              counter_word, counter_sum;

  assign counter_events = {
    3'(count_request), 3'(count_abandon), 3'(count_retry),
    3'(count_bad_heads) + 3'(count_waited_bad) + 3'(count_ahead_bad) + 3'(count_status_bad),
    3'(count_orphan), 3'(count_opcode), 3'(count_length), 3'(count_rsv),
    3'(count_control), 3'(count_gap), 3'(count_duplicates) + 3'(count_ahead_duplicate) + 3'(count_status_duplicate),
    3'(count_accepted)
  };

  assign counter_read  = window && !rg_write && offset[7:4] == 4'h1 && offset[3:0] < 4'(COUNTERS);
  assign counter_index = counter_read ? offset[3:0] : sweep_index;
  assign counter_word  = first_sweep && counter_index >= sweep_index ? '0 : counter_ram[counter_index];
  assign counter_sum   = counter_word + 32'(pending[counter_index]);

  always_ff @(posedge clk_core)
    if (!rst_core && !counter_read) counter_ram[sweep_index] <= counter_sum;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      pending     <= '0;
      sweep_index <= '0;
      first_sweep <= 1'b1;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (!counter_read && sweep_index == 4'(i)) pending[i] <= 6'(counter_events[i]);
        else                                       pending[i] <= pending[i] + 6'(counter_events[i]);
      end
      if (!counter_read) begin
        sweep_index <= sweep_index == 4'(COUNTERS - 1) ? '0 : sweep_index + 4'd1;
        if (sweep_index == 4'(COUNTERS - 1)) first_sweep <= 1'b0;
      end
    end
  end

  // REGISTER WINDOW
  always_ff @(posedge clk_core) begin
    if (por_core) begin
      gap_timeout      <= 32'd1500;
      request_interval <= 32'd75000;
      stall_timeout    <= 32'd150;
      req_dst_mac      <= '0;
      req_src_mac      <= '0;
      req_src_ip       <= '0;
      req_dst_ip       <= '0;
      req_ports        <= '0;
    end else if (window && rg_write) begin
      unique case (offset)
        8'h00: gap_timeout         <= rg_wdata;
        8'h01: request_interval    <= rg_wdata;
        8'h02: stall_timeout       <= rg_wdata;
        8'h08: req_dst_mac[47:32]  <= rg_wdata[15:0];
        8'h09: req_dst_mac[31:0]   <= rg_wdata;
        8'h0A: req_src_mac[47:32]  <= rg_wdata[15:0];
        8'h0B: req_src_mac[31:0]   <= rg_wdata;
        8'h0C: req_src_ip          <= rg_wdata;
        8'h0D: req_dst_ip          <= rg_wdata;
        8'h0E: req_ports           <= rg_wdata;
        default: ;
      endcase
    end
  end

  logic        read_hit;
  logic [31:0] read_data;
  always_comb begin
    read_hit  = 1'b1;
    read_data = '0;
    unique case (offset)
      8'h00: read_data = gap_timeout;
      8'h01: read_data = request_interval;
      8'h02: read_data = stall_timeout;
      8'h04: read_data = expected[63:32];
      8'h05: read_data = expected[31:0];
      8'h06: read_data = {31'd0, expected_known && !provisional};
      8'h08: read_data = {16'd0, req_dst_mac[47:32]};
      8'h09: read_data = req_dst_mac[31:0];
      8'h0A: read_data = {16'd0, req_src_mac[47:32]};
      8'h0B: read_data = req_src_mac[31:0];
      8'h0C: read_data = req_src_ip;
      8'h0D: read_data = req_dst_ip;
      8'h0E: read_data = req_ports;
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15,
      8'h16, 8'h17, 8'h18, 8'h19, 8'h1A, 8'h1B:
             read_data = counter_sum;
      8'h20: read_data = gap_first[63:32];
      8'h21: read_data = gap_first[31:0];
      8'h22: read_data = gap_end[63:32];
      8'h23: read_data = gap_end[31:0];
      default: read_hit = 1'b0;
    endcase
  end

  // Undefined offsets are left unanswered so the bus reports no such address.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      rg_ack   <= 1'b0;
      rg_rdata <= '0;
    end else begin
      rg_ack   <= window && read_hit;
      rg_rdata <= window && read_hit && !rg_write ? read_data : '0;
    end
  end

endmodule
