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
  logic              message_open;
  logic [LANE_W-1:0] message_lane;
  logic [LANE_W-1:0] next_lane;
  logic              start_dropped;        // next lane holds a started message whose first frame failed
  logic [63:0]       gap_first, gap_end;   // last gap, first missing and first after

  // HEAD COMPARES
  // The 64-bit compares are registered. A head is used only once it has been held for a cycle, and
  // no decision is taken in the cycle after E moves, so the registered results are never stale.
  // A settled head is still held, because only drop and take move a reader out of HELD.
  logic [1:0] seq_below, seq_equal, head_settled;
  logic       b_lower, expected_moved;

  // Below and equal come from one subtract, its borrow and a zero test of its difference.
  logic [64:0] seq_difference [2];
  for (genvar p = 0; p < 2; p++) begin : g_difference
    assign seq_difference[p] = {1'b0, head_seq[p]} - {1'b0, expected};
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 2; p++) begin
      seq_below[p] <= seq_difference[p][64];
      seq_equal[p] <= seq_difference[p][63:0] == '0;
    end
    b_lower      <= head_seq[1] < head_seq[0];
    head_settled <= rst_core ? 2'b00 : head_valid & ~drop & ~take;
  end

  // HEAD CLASSIFICATION
  // While E is provisional every head is held, so that a first frame whose sequence was
  // corrupted cannot make the good copy on the other port a duplicate. Only the drops need the
  // flag, because E is provisional only while the transfer state is out of IDLE.
  logic [1:0] usable, below, equal, above, bad_status, good_status;
  logic [1:0] drop_duplicate, drop_bad, candidate, good_above;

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

      candidate[p]  = usable[p] && !bad_status[p] && (equal[p] || !expected_known);
      good_above[p] = usable[p] && above[p] && good_status[p];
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
  logic [1:0]      drained;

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
  logic [63:0] picked_seq;
  logic [31:0] gap_timer;
  logic        gap_timer_done;

  // The timer also runs against a down port, whose reader may wait in a frame that a stopped
  // receive clock left open.
  assign gap_both    = good_above == 2'b11;
  assign gap_down    = (good_above[0] && drained[1]) || (good_above[1] && drained[0]);
  assign gap_waiting = (good_above[0] && port_empty[1]) || (good_above[1] && port_empty[0]);
  assign gap_expired = gap_waiting && gap_timer_done;

  // The first frame and a gap both take E from a head, so one multiplexer serves both. A gap
  // needs a known E and the first frame an unknown one, so E's state picks the rule.
  logic pick_b;
  always_comb begin
    if (!expected_known) pick_b = choose_b;
    else if (gap_both)    pick_b = b_lower;
    else                  pick_b = !good_above[0];
  end
  assign picked_seq = head_seq[pick_b];

  // TRANSFER STATE
  typedef enum logic [2:0] {
    IDLE, HEADER, START, DATA, SKIP, EMIT, DROP
  } state_t;

  typedef enum logic [2:0] {
    CLASS_NEW, CLASS_CONTINUE, CLASS_CONTROL, CLASS_ORPHAN,
    CLASS_RSV, CLASS_LENGTH, CLASS_OPCODE
  } frame_class_t;

  state_t            state;
  frame_class_t      frame_class;
  logic              xfer_port;
  logic              sent_start;
  logic [LANE_W-1:0] frame_lane;
  logic [31:0]       stall_count;

  // Pending lane records: each is a sequence pair followed by one control word.
  logic              emit_return_start;     // after the records, go on with the frame start
  logic [1:0]        emit_phase;
  logic [LANE_W-1:0] emit_lane, second_lane;
  logic [3:0]        emit_word;
  logic [3:0]        emit_ctl;
  logic              second_valid;

  // DEFRAMER
  logic        deframer_clear;
  logic        item_valid, item_pop, item_good;
  logic [1:0]  item_kind;
  logic [2:0]  item_bytes;
  logic [31:0] item_data;
  logic        header_done, header_checked, header_fin, rsv_error, length_error, extended_length;
  logic [15:0] frame_length;
  logic [3:0]  opcode;
  logic        deframer_ready;

  deframer deframer (
    .clk_core,
    .rst_core,
    .clear           (deframer_clear),
    .frame_length,
    .in_data         (xfer_data[xfer_port]),
    .in_valid        (xfer_valid[xfer_port]),
    .in_ready        (deframer_ready),
    .item_valid,
    .item_pop,
    .item_kind,
    .item_bytes,
    .item_data,
    .item_good,
    .header_done,
    .header_checked,
    .fin             (header_fin),
    .opcode,
    .rsv_error,
    .length_error,
    .extended_length
  );

  assign xfer_ready = xfer_port ? {deframer_ready, 1'b0} : {1'b0, deframer_ready};

  // The class is decoded a cycle after the header fields load, in step with the length check,
  // so that only length_error is left in front of the header decisions.
  frame_class_t header_class, field_class;
  always_ff @(posedge clk_core) begin
    if (!header_done)                               field_class <= CLASS_LENGTH;
    else if (rsv_error)                             field_class <= CLASS_RSV;
    else if (opcode == 4'd1 || opcode == 4'd2)      field_class <= CLASS_NEW;
    else if (opcode == 4'd0 && message_open)        field_class <= CLASS_CONTINUE;
    else if (opcode == 4'd0)                        field_class <= CLASS_ORPHAN;
    else if (opcode >= 4'd8 && opcode <= 4'd10 && header_fin && !extended_length)
                                                    field_class <= CLASS_CONTROL;
    else                                            field_class <= CLASS_OPCODE;
  end

  always_comb begin
    if (!header_checked || length_error) header_class = CLASS_LENGTH;
    else                                 header_class = field_class;
  end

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

  // ABORT
  // Only a stall aborts a transfer. A port that goes down closes its open frame with a bad
  // status, and a frame whose status already reads good is whole in the buffer.
  logic stalled, aborting;
  assign aborting = (state == HEADER || state == START || state == DATA || state == SKIP)
                    && in_transfer[xfer_port] && stalled && !good_status[xfer_port];

  // LANE WORDS AND ITEM POPS
  always_comb begin
    push      = 1'b0;
    push_lane = frame_lane;
    push_word = '0;
    item_pop  = 1'b0;

    unique case (state)
      HEADER:
        if (!aborting && item_valid && item_kind == ITEM_HEADER && header_checked
            && !(header_class == CLASS_NEW || header_class == CLASS_CONTINUE))
          item_pop = 1'b1;

      START:
        if (!aborting && out_room) begin
          push      = 1'b1;
          push_word = {frame_class == CLASS_NEW ? LI_MSG_START : LI_FRAME_START, 32'd0};
        end

      DATA:
        if (!aborting && item_valid) begin
          if (item_kind == ITEM_END || item_bytes == 3'd0) begin
            item_pop = 1'b1;
          end else if (out_room) begin
            push      = 1'b1;
            push_word = {4'(item_bytes - 3'd1), item_data};
            item_pop  = 1'b1;
          end
        end

      SKIP:
        if (!aborting && item_valid) item_pop = 1'b1;

      EMIT:
        if (out_room) begin
          push      = 1'b1;
          push_lane = emit_lane;
          unique case (emit_phase)
            2'd0:    push_word = {LI_SEQ_HI, expected[63:32]};
            2'd1:    push_word = {LI_SEQ_LO, expected[31:0]};
            default: push_word = {emit_ctl, 28'd0, emit_word};
          endcase
        end

      DROP:
        if (out_room) begin
          push      = 1'b1;
          push_word = {LI_FRAME_DROP, 32'd0};
        end

      default: ;
    endcase
  end

  assign take = state == IDLE && |candidate ? (choose_b ? 2'b10 : 2'b01) : 2'b00;
  assign deframer_clear = |take || aborting;
  assign abort = aborting ? (xfer_port ? 2'b10 : 2'b01) : 2'b00;

  // COUNTER EVENTS
  logic [1:0] count_duplicates, count_bad_heads;
  logic       count_accepted, count_gap, count_control, count_rsv, count_length;

  // The toggle survives a core reset so that the reset itself is not seen as a gap.
  always_ff @(posedge clk_core) begin
    if (por_core)
      gap_toggle <= 1'b0;
    else if (count_gap)
      gap_toggle <= !gap_toggle;
  end
  logic       count_opcode, count_orphan, count_retry, count_abandon, count_request;
  logic       count_waited_bad;             // a new message that waited for its status and failed
  logic       waited_bad;

  assign count_duplicates = 2'(drop_duplicate[0]) + 2'(drop_duplicate[1]);
  assign count_bad_heads  = 2'(drop_bad[0] || short_drop[0]) + 2'(drop_bad[1] || short_drop[1]);

  // Only DATA and SKIP pop an end item, so it is decoded here without the header class.
  logic end_item_any, end_item;
  assign end_item_any = (state == DATA || state == SKIP) && item_valid && item_kind == ITEM_END;
  assign end_item     = end_item_any && !aborting;

  // E
  // E is written on its own, from two strobes, so that it stays one multiplexer level per bit.
  // Every gap condition leaves the other port without a candidate, so a gap and a take never
  // meet. A frame that ends good and leaves a lane record steps E only once the record has taken
  // its sequence words from E, which is still in time for the next decision in IDLE.
  logic expected_load, expected_step, step_pending, frame_end_emits, seq_sent;
  logic gap_declared, first_taken;
  assign gap_declared    = state == IDLE && (gap_both || gap_down || gap_expired);
  assign first_taken     = state == IDLE && !expected_known && |candidate;
  assign frame_end_emits = frame_class == CLASS_NEW || frame_class == CLASS_CONTINUE
                           || (frame_class != CLASS_CONTROL && frame_class != CLASS_ORPHAN && message_open);
  assign seq_sent        = state == EMIT && out_room && emit_phase == 2'd1;
  assign expected_load   = first_taken || gap_declared;
  assign expected_step   = (end_item && item_good && !frame_end_emits) || (seq_sent && step_pending);

  always_ff @(posedge clk_core)
    if (rst_core || seq_sent)              step_pending <= 1'b0;
    else if (end_item && item_good)        step_pending <= frame_end_emits;

  always_ff @(posedge clk_core)
    if (rst_core)           expected <= '0;
    else if (expected_load) expected <= picked_seq;
    else if (expected_step) expected <= expected + 64'd1;

  always_ff @(posedge clk_core)
    if (rst_core) begin
      gap_first <= '0;
      gap_end   <= '0;
    end else if (gap_declared) begin
      gap_first <= expected;
      gap_end   <= picked_seq;
    end

  // SEQUENCE CONTROL
  always_ff @(posedge clk_core) begin
    count_accepted <= 1'b0;
    count_gap      <= 1'b0;
    count_control  <= 1'b0;
    count_rsv      <= 1'b0;
    count_length   <= 1'b0;
    count_opcode   <= 1'b0;
    count_orphan   <= 1'b0;
    count_retry    <= 1'b0;
    count_waited_bad <= 1'b0;
    count_abandon  <= 1'b0;
    expected_moved <= expected_load || expected_step;

    if (rst_core) begin
      state             <= IDLE;
      waited_bad        <= 1'b0;
      expected_known    <= 1'b0;
      provisional       <= 1'b0;
      message_open      <= 1'b0;
      message_lane      <= '0;
      next_lane         <= '0;
      start_dropped     <= 1'b0;
      frame_class       <= CLASS_NEW;
      frame_length      <= '0;
      xfer_port         <= 1'b0;
      sent_start        <= 1'b0;
      frame_lane        <= '0;
      stall_count       <= '0;
      stalled           <= 1'b0;
      gap_timer         <= '0;
      gap_timer_done    <= 1'b0;
      emit_return_start <= 1'b0;
      emit_phase        <= '0;
      emit_lane         <= '0;
      emit_ctl          <= '0;
      emit_word         <= '0;
      second_valid      <= 1'b0;
      second_lane       <= '0;
    end else begin
      // Both time-outs are compared a cycle late to keep the 32-bit compares off the decision path.
      if (in_transfer[xfer_port] && !pb_valid[xfer_port] && state != IDLE) stall_count <= stall_count + 32'd1;
      else                                                                  stall_count <= '0;
      stalled        <= stall_count >= stall_timeout;
      gap_timer_done <= gap_timer >= gap_timeout;

      if (state == IDLE && gap_waiting && !gap_expired) gap_timer <= gap_timer + 32'd1;
      else                                              gap_timer <= '0;

      // GAP RECORDS
      // The records of a gap are prepared in every IDLE cycle, so that the gap decision reaches
      // only the state and the counters. Every other way into EMIT sets them again. A lane keeps
      // a message open after its first frame is dropped, so that message is abandoned at a gap
      // like any open one and the marker takes the lane after it.
      if (state == IDLE) begin
        emit_phase        <= '0;
        emit_return_start <= 1'b0;
        emit_lane         <= message_open ? message_lane : next_lane;
        emit_ctl          <= message_open || start_dropped ? LI_ABANDON : LI_GAP;
        emit_word         <= message_open || start_dropped ? AB_GAP : '0;
        second_valid      <= message_open || start_dropped;
        second_lane       <= next_lane + LANE_W'(start_dropped);
      end

      unique case (state)
        IDLE:
          if (|candidate) begin
            xfer_port    <= choose_b;
            frame_length <= head_length[choose_b];
            sent_start   <= 1'b0;
            state        <= HEADER;
            if (!expected_known) begin
              expected_known <= 1'b1;
              provisional    <= 1'b1;
            end
          end else if (gap_both || gap_down || gap_expired) begin
            count_gap     <= 1'b1;
            count_abandon <= message_open || start_dropped;
            message_open  <= 1'b0;
            start_dropped <= 1'b0;
            next_lane     <= next_lane + LANE_W'(start_dropped) + 1'b1;
            state         <= EMIT;
          end

        HEADER:
          if (aborting) begin
            count_retry <= 1'b1;
            state       <= IDLE;
          end else if (item_valid && (item_kind == ITEM_END || header_checked)) begin
            frame_class <= header_class;
            if (item_kind == ITEM_END) begin
              state <= SKIP;
            end else if (header_class == CLASS_NEW && message_open && bad_status[xfer_port]) begin
              waited_bad <= 1'b1;
              state      <= SKIP;
            end else if (header_class == CLASS_NEW && message_open && !good_status[xfer_port]) begin
              // A new message closes the open one only once its own FCS is known good, so that
              // a corrupted copy whose header reads as a new message cannot abandon it.
              state <= HEADER;
            end else if (header_class == CLASS_NEW) begin
              frame_lane <= next_lane;
              if (message_open) begin
                count_abandon     <= 1'b1;
                message_open      <= 1'b0;
                emit_lane         <= message_lane;
                emit_ctl          <= LI_ABANDON;
                emit_word         <= AB_NEW_MSG;
                emit_phase        <= '0;
                emit_return_start <= 1'b1;
                second_valid      <= 1'b0;
                state             <= EMIT;
              end else begin
                state <= START;
              end
            end else if (header_class == CLASS_CONTINUE) begin
              frame_lane <= message_lane;
              state      <= START;
            end else begin
              state <= SKIP;
            end
          end

        START:
          if (aborting) begin
            count_retry <= 1'b1;
            state       <= IDLE;
          end else if (out_room) begin
            sent_start <= 1'b1;
            state      <= DATA;
          end

        EMIT:
          if (out_room) begin
            emit_phase <= emit_phase + 2'd1;
            if (emit_phase == 2'd2) begin
              emit_phase <= '0;
              if (second_valid) begin
                second_valid <= 1'b0;
                emit_lane    <= second_lane;
                emit_ctl     <= LI_GAP;
                emit_word    <= '0;
              end else if (emit_return_start) begin
                emit_return_start <= 1'b0;
                state             <= START;
              end else begin
                state <= IDLE;
              end
            end
          end

        DROP:
          if (out_room) state <= IDLE;

        default: ;
      endcase

      // FRAME END
      if (state == DATA || state == SKIP) begin
        if (aborting || (end_item && !item_good)) begin
          count_retry      <= !waited_bad;
          count_waited_bad <= waited_bad;
          waited_bad       <= 1'b0;
          if (sent_start) state <= DROP;
          else            state <= IDLE;
          if (sent_start && frame_class == CLASS_NEW) start_dropped <= 1'b1;
        end else if (end_item) begin
          count_accepted    <= 1'b1;
          provisional       <= 1'b0;
          emit_phase        <= '0;
          emit_return_start <= 1'b0;
          second_valid      <= 1'b0;
          state             <= IDLE;

          unique case (frame_class)
            CLASS_NEW, CLASS_CONTINUE: begin
              emit_lane    <= frame_lane;
              emit_ctl     <= LI_FRAME_END;
              emit_word    <= {3'd0, header_fin};
              message_open <= !header_fin;
              message_lane <= frame_lane;
              if (frame_class == CLASS_NEW) begin
                next_lane     <= frame_lane + 1'b1;
                start_dropped <= 1'b0;
              end
              state        <= EMIT;
            end
            CLASS_CONTROL: count_control <= 1'b1;
            CLASS_ORPHAN:  count_orphan  <= 1'b1;
            default: begin
              count_rsv     <= frame_class == CLASS_RSV;
              count_length  <= frame_class == CLASS_LENGTH;
              count_opcode  <= frame_class == CLASS_OPCODE;
              count_abandon <= message_open;
              message_open  <= 1'b0;
              emit_lane     <= message_lane;
              emit_ctl      <= LI_ABANDON;
              unique case (frame_class)
                CLASS_RSV:    emit_word <= AB_RSV;
                CLASS_LENGTH: emit_word <= AB_LENGTH;
                default:      emit_word <= AB_OPCODE;
              endcase
              if (message_open) state <= EMIT;
            end
          endcase
        end
      end

      // A failed first frame leaves E unknown, and the held heads start over.
      if (provisional && (aborting || (end_item_any && !item_good))) begin
        expected_known <= 1'b0;
        provisional    <= 1'b0;
      end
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

  logic [COUNTERS-1:0][1:0] counter_events;
  logic [COUNTERS-1:0][4:0] pending;        // at most 19 events in one sweep of 18 cycles
  logic [31:0]              counter_ram [16];
  logic [3:0]               sweep_index, counter_index;
  logic                     first_sweep, counter_read;
  logic [31:0]              counter_word, counter_sum;

  assign counter_events = {
    2'(count_request), 2'(count_abandon), 2'(count_retry), count_bad_heads + 2'(count_waited_bad),
    2'(count_orphan), 2'(count_opcode), 2'(count_length), 2'(count_rsv),
    2'(count_control), 2'(count_gap), count_duplicates, 2'(count_accepted)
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
        if (!counter_read && sweep_index == 4'(i)) pending[i] <= 5'(counter_events[i]);
        else                                       pending[i] <= pending[i] + 5'(counter_events[i]);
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
