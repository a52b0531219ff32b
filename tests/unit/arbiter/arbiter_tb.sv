// Unit testbench for the sequence arbiter, deframer and snapshot requester.
`timescale 1ns / 1ps

module arbiter_tb;
  import fh_pkg::*;

  typedef logic [7:0] bytes_t[$];

  localparam int STATUS_GOOD    = 0;
  localparam int STATUS_FCS     = 1;
  localparam int STATUS_ABORTED = 2;

  // REGISTER OFFSETS
  localparam logic [7:0] R_GAP_TIMEOUT      = 8'h00;
  localparam logic [7:0] R_REQUEST_INTERVAL = 8'h01;
  localparam logic [7:0] R_STALL_TIMEOUT    = 8'h02;
  localparam logic [7:0] R_EXPECTED_HI      = 8'h04;
  localparam logic [7:0] R_EXPECTED_LO      = 8'h05;
  localparam logic [7:0] R_STATE            = 8'h06;
  localparam logic [7:0] R_REQ_DST_MAC_HI   = 8'h08;
  localparam logic [7:0] R_REQ_DST_MAC_LO   = 8'h09;
  localparam logic [7:0] R_REQ_SRC_MAC_HI   = 8'h0A;
  localparam logic [7:0] R_REQ_SRC_MAC_LO   = 8'h0B;
  localparam logic [7:0] R_REQ_SRC_IP       = 8'h0C;
  localparam logic [7:0] R_REQ_DST_IP       = 8'h0D;
  localparam logic [7:0] R_REQ_PORTS        = 8'h0E;
  localparam logic [7:0] R_ACCEPTED         = 8'h10;
  localparam logic [7:0] R_DUPLICATES       = 8'h11;
  localparam logic [7:0] R_GAPS             = 8'h12;
  localparam logic [7:0] R_CONTROL_FRAMES   = 8'h13;
  localparam logic [7:0] R_RSV_ERRORS       = 8'h14;
  localparam logic [7:0] R_LENGTH_ERRORS    = 8'h15;
  localparam logic [7:0] R_OPCODE_ERRORS    = 8'h16;
  localparam logic [7:0] R_ORPHANS          = 8'h17;
  localparam logic [7:0] R_BAD_HEADS        = 8'h18;
  localparam logic [7:0] R_RETRIES          = 8'h19;
  localparam logic [7:0] R_ABANDONED        = 8'h1A;
  localparam logic [7:0] R_REQUESTS         = 8'h1B;
  localparam logic [7:0] R_GAP_FIRST_LO     = 8'h21;
  localparam logic [7:0] R_GAP_END_LO       = 8'h23;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #5 clk = !clk;

  logic rst_core = 1'b1;
  logic por_core = 1'b1;

  logic [1:0][35:0] pb_data = '0;
  logic [1:0]       pb_valid = '0, pb_ready, status_valid = '0, status_good = '0, status_pop;
  logic [1:0]       port_up = 2'b11;

  logic [NUM_LANES-1:0][35:0] li_data;
  logic [NUM_LANES-1:0]       li_valid;
  logic [NUM_LANES-1:0]       li_ready = '0;
  logic [NUM_LANES-1:0]       lane_drained = '0, skip_pending = '0, lane_skip;

  logic [1:0][35:0] rq_data;
  logic [1:0]       rq_valid;
  logic [1:0]       rq_ready = '0;

  logic [NUM_SYMBOLS-1:0] stale_map = '0;

  logic        rg_valid = 1'b0, rg_write = 1'b0, rg_ack;
  logic [15:0] rg_addr = '0;
  logic [31:0] rg_wdata = '0, rg_rdata;
  logic        gap_toggle;

  arbiter dut (
    .clk_core          (clk),
    .rst_core,
    .por_core,
    .pb_a_data         (pb_data[0]),
    .pb_a_valid        (pb_valid[0]),
    .pb_a_ready        (pb_ready[0]),
    .pb_a_status_valid (status_valid[0]),
    .pb_a_status_good  (status_good[0]),
    .pb_a_status_pop   (status_pop[0]),
    .port_a_up         (port_up[0]),
    .pb_b_data         (pb_data[1]),
    .pb_b_valid        (pb_valid[1]),
    .pb_b_ready        (pb_ready[1]),
    .pb_b_status_valid (status_valid[1]),
    .pb_b_status_good  (status_good[1]),
    .pb_b_status_pop   (status_pop[1]),
    .port_b_up         (port_up[1]),
    .li_data,
    .li_valid,
    .li_ready,
    .lane_drained,                // low by default, so empty units go through the lanes
    .lane_skip,
    .skip_pending,
    .rq_a_data         (rq_data[0]),
    .rq_a_valid        (rq_valid[0]),
    .rq_a_ready        (rq_ready[0]),
    .rq_b_data         (rq_data[1]),
    .rq_b_valid        (rq_valid[1]),
    .rq_b_ready        (rq_ready[1]),
    .stale_map, .stale_settling(1'b0),
    .rg_valid,
    .rg_write,
    .rg_addr,
    .rg_wdata,
    .rg_ack,
    .rg_rdata,
    .gap_toggle
  );

  // BOOKKEEPING
  int cycle = 0;
  int passes = 0;
  int failures = 0;
  int ready_percent = 70;
  int request_ready_percent = 60;
  string case_name = "";

  logic [35:0] port_words  [2][$];
  int          port_times  [2][$];
  bit          status_bits [2][$];
  int          status_times[2][$];
  int          port_free   [2];

  logic [36:0] lane_got    [NUM_LANES][$];
  logic [36:0] lane_expect [NUM_LANES][$];
  int          lane_start  [NUM_LANES];
  int          gap_cycle;
  int          last_lane_cycle;
  int          protocol_errors;
  int          pending_peak;
  bit          unit_open      [NUM_LANES];
  int          lane_word_cycle[NUM_LANES];
  int          lane_mark      [NUM_LANES];
  int          flag_errors;
  bit          message_held   [NUM_LANES];   // the lane's last frame end had no FIN
  int          open_empties   [NUM_LANES];   // empty units that met such a lane

  // A flag for an empty unit is kept in the lane's stream as this token.
  localparam logic [36:0] SKIP_TOKEN = {1'b0, LI_GAP, 32'h8000_0001};

  // Flop counters kept beside the RAM counters, to check every read of a counter
  logic [31:0] shadow_count [12];
  logic [31:0] shadow_read;

  bytes_t      request_frames [2][$];
  bytes_t      request_partial[2];
  int          request_order[$];

  task automatic pass_fail(bit ok, string what);
    if (ok) passes++;
    else begin
      failures++;
      $display("FAIL %s: %s", case_name, what);
    end
  endtask

  // LANE RECORDING
  // A drop removes the rolled-back frame, start word included, and leaves a drop token.
  function automatic void record_lane(int k, logic [35:0] w);
    logic [3:0] ctl;
    ctl = w[35:32];
    last_lane_cycle = cycle;
    lane_word_cycle[k] = cycle;
    if (ctl == LI_MSG_START || ctl == LI_FRAME_START) unit_open[k] = 1'b1;
    if (ctl == LI_FRAME_END) unit_open[k] = !w[0];
    if (ctl == LI_ABANDON || ctl == LI_GAP) unit_open[k] = 1'b0;
    if (message_held[k] && ((ctl == LI_GAP && w[0]) || (ctl == LI_ABANDON && w[3:0] == AB_EMPTY))) open_empties[k]++;
    if (ctl == LI_FRAME_END) message_held[k] = !w[0];
    if (ctl == LI_ABANDON || ctl == LI_GAP) message_held[k] = 1'b0;
    if (ctl <= 4'd3) begin
      for (int i = 0; i <= int'(ctl); i++) lane_got[k].push_back({1'b1, 28'd0, w[31-8*i -: 8]});
    end else if (ctl == LI_MSG_START || ctl == LI_FRAME_START) begin
      if (lane_start[k] >= 0) protocol_errors++;
      lane_start[k] = lane_got[k].size();
      lane_got[k].push_back({1'b0, w});
    end else if (ctl == LI_FRAME_DROP) begin
      if (lane_start[k] < 0) protocol_errors++;
      while (lane_got[k].size() > lane_start[k]) void'(lane_got[k].pop_back());
      lane_start[k] = -1;
      lane_got[k].push_back({1'b0, w});
    end else begin
      if (ctl == LI_FRAME_END || ctl == LI_ABANDON || ctl == LI_GAP) lane_start[k] = -1;
      if (ctl == LI_GAP) gap_cycle = cycle;
      lane_got[k].push_back({1'b0, w});
    end
  endfunction

  // A flag may stand only for a lane that holds no open unit, reports drained and took no word
  // in the last three cycles.
  function automatic void record_skip(int k);
    if (unit_open[k] || !lane_drained[k] || skip_pending[k] || cycle - lane_word_cycle[k] <= 3) flag_errors++;
    if (message_held[k]) open_empties[k]++;
    last_lane_cycle = cycle;
    lane_got[k].push_back(SKIP_TOKEN);
  endfunction

  // PORT BUFFER AND LANE MODELS
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (status_pop[p] && !(pb_valid[p] && pb_ready[p] && pb_data[p][35:34] == PB_END)) protocol_errors++;
      if (pb_valid[p] && pb_ready[p]) begin
        if ((pb_data[p][35:34] == PB_END) != status_pop[p]) protocol_errors++;
        void'(port_words[p].pop_front());
        void'(port_times[p].pop_front());
      end
      if (status_pop[p]) begin
        if (!status_valid[p]) protocol_errors++;
        else begin
          void'(status_bits[p].pop_front());
          void'(status_times[p].pop_front());
        end
      end
    end

    for (int k = 0; k < NUM_LANES; k++) begin
      if (li_valid[k] && li_ready[k]) record_lane(k, li_data[k]);
      if (lane_skip[k]) record_skip(k);
    end

    for (int i = 0; i < 12; i++)
      if (int'(dut.pending[i]) > pending_peak) pending_peak = int'(dut.pending[i]);

    if (rg_valid && !rg_write && rg_addr[7:4] == 4'h1 && rg_addr[3:0] < 4'd12)
      shadow_read = shadow_count[rg_addr[3:0]];
    for (int i = 0; i < 12; i++)
      shadow_count[i] = rst_core ? 32'd0 : shadow_count[i] + 32'(dut.counter_events[i]);

    for (int p = 0; p < 2; p++) begin
      if (rq_valid[p] && rq_ready[p]) begin
        int count;
        count = int'(rq_data[p][33:32]) + 1;
        if (rq_data[p][35]) request_partial[p] = {};
        for (int i = 0; i < count; i++) request_partial[p].push_back(rq_data[p][31-8*i -: 8]);
        if (rq_data[p][34]) begin
          request_frames[p].push_back(request_partial[p]);
          request_order.push_back(p);
        end
      end
    end

    cycle++;

    for (int k = 0; k < NUM_LANES; k++) li_ready[k] <= $urandom_range(99) < ready_percent;
    for (int p = 0; p < 2; p++) begin
      rq_ready[p]     <= $urandom_range(99) < request_ready_percent;
      pb_valid[p]     <= port_words[p].size() != 0 && port_times[p][0] <= cycle;
      pb_data[p]      <= port_words[p].size() != 0 ? port_words[p][0] : '0;
      status_valid[p] <= status_times[p].size() != 0 && status_times[p][0] <= cycle;
      status_good[p]  <= status_bits[p].size() != 0 ? status_bits[p][0] : 1'b0;
    end
  end

  // FRAME BUILDING
  function automatic bytes_t text(string s);
    bytes_t b;
    for (int i = 0; i < s.len(); i++) b.push_back(s[i]);
    return b;
  endfunction

  function automatic bytes_t filler(int n, int seed);
    bytes_t b;
    for (int i = 0; i < n; i++) b.push_back(8'(8'h20 + (i * 7 + seed) % 90));
    return b;
  endfunction

  // form: 0 shortest length field, 1 16-bit, 2 64-bit
  function automatic bytes_t datagram(logic [63:0] seq, int opcode, bit fin, bytes_t payload,
                                      bit masked = 0, logic [31:0] key = 32'h0,
                                      int rsv = 0, int form = 0, int length_delta = 0);
    bytes_t b;
    logic [63:0] declared;
    declared = 64'(payload.size() + length_delta);
    for (int i = 7; i >= 0; i--) b.push_back(seq[8*i +: 8]);
    b.push_back({fin, 3'(rsv), 4'(opcode)});
    if (form == 0 && declared < 126) begin
      b.push_back({masked, declared[6:0]});
    end else if (form == 2) begin
      b.push_back({masked, 7'd127});
      for (int i = 7; i >= 0; i--) b.push_back(declared[8*i +: 8]);
    end else begin
      b.push_back({masked, 7'd126});
      b.push_back(declared[15:8]);
      b.push_back(declared[7:0]);
    end
    if (masked) for (int i = 0; i < 4; i++) b.push_back(key[31-8*i -: 8]);
    for (int j = 0; j < payload.size(); j++)
      b.push_back(payload[j] ^ (masked ? key[31-8*(j%4) -: 8] : 8'h00));
    return b;
  endfunction

  // Words are released from cycle `at` on, one every `pace` cycles, with an optional pause.
  function automatic int put(int p, bytes_t d, int at = 0, int pace = 1, int status = STATUS_GOOD,
                             int pause_word = -1, int pause = 0, int keep_words = -1);
    int t, n, words;
    t = at > port_free[p] ? at : port_free[p];
    n = d.size();
    words = (n + 3) / 4;
    if (keep_words >= 0 && keep_words < words) words = keep_words;
    port_words[p].push_back({PB_START, 2'd0, 16'd0, 16'(n)});
    port_times[p].push_back(t);
    for (int w = 0; w < words; w++) begin
      logic [31:0] data;
      int count;
      t += pace;
      if (w == pause_word) t += pause;
      count = n - 4 * w > 4 ? 4 : n - 4 * w;
      data = '0;
      for (int i = 0; i < count; i++) data[31-8*i -: 8] = d[4*w+i];
      port_words[p].push_back({PB_DATA, 2'(count - 1), data});
      port_times[p].push_back(t);
    end
    t += pace;
    port_words[p].push_back({PB_END, 2'd0, status == STATUS_GOOD ? 32'h1 :
                                          status == STATUS_FCS  ? 32'h2 : 32'h8});
    port_times[p].push_back(t);
    status_bits[p].push_back(status == STATUS_GOOD);
    status_times[p].push_back(t);
    port_free[p] = t + 1;
    return t;
  endfunction

  // EXPECTED LANE STREAMS
  function automatic void expect_word(int k, logic [3:0] ctl, logic [31:0] data);
    lane_expect[k].push_back({1'b0, ctl, data});
  endfunction

  function automatic void expect_seq(int k, logic [63:0] seq);
    expect_word(k, LI_SEQ_HI, seq[63:32]);
    expect_word(k, LI_SEQ_LO, seq[31:0]);
  endfunction

  function automatic void expect_frame(int k, bit first, bytes_t payload, logic [63:0] seq, bit fin);
    expect_word(k, first ? LI_MSG_START : LI_FRAME_START, 32'd0);
    foreach (payload[i]) lane_expect[k].push_back({1'b1, 28'd0, payload[i]});
    expect_seq(k, seq);
    expect_word(k, LI_FRAME_END, {31'd0, fin});
  endfunction

  function automatic void expect_drop(int k);
    expect_word(k, LI_FRAME_DROP, 32'd0);
  endfunction

  function automatic void expect_abandon(int k, logic [63:0] seq, logic [3:0] cause);
    expect_seq(k, seq);
    expect_word(k, LI_ABANDON, {28'd0, cause});
  endfunction

  function automatic void expect_gap(int k, logic [63:0] seq);
    expect_seq(k, seq);
    expect_word(k, LI_GAP, 32'd0);
  endfunction

  // An empty unit closes a dropped start with an empty abandon, and is a bare gap word
  // anywhere else.
  function automatic void expect_empty(int k);
    logic [36:0] last;
    last = lane_expect[k].size() != 0 ? lane_expect[k][lane_expect[k].size() - 1] : '0;
    if (lane_expect[k].size() != 0 && !last[36] && last[35:32] == LI_FRAME_DROP)
      expect_word(k, LI_ABANDON, {28'd0, AB_EMPTY});
    else
      expect_word(k, LI_GAP, 32'd1);
  endfunction

  function automatic void expect_skip(int k);
    lane_expect[k].push_back(SKIP_TOKEN);
  endfunction

  function automatic string token_text(logic [36:0] t);
    if (t == SKIP_TOKEN) return "skip flag";
    if (t[36]) return $sformatf("byte %02h", t[7:0]);
    return $sformatf("ctl %h data %08h", t[35:32], t[31:0]);
  endfunction

  // UNIT ORDER
  // The merge reads one unit from each lane in turn, so the lanes are compared as the unit
  // sequence that this order gives. It stays on a lane after an abandon with the gap-here
  // cause, because the gap marker behind a dropped start follows in the same lane. Empty units
  // (an abandon with the empty cause, or a gap word with bit 0 set) stand for frames taken on
  // the other port and are left out, after a check that they carry no committed frame.
  typedef logic [36:0] unit_t[$];

  // A dropped frame leaves only its drop word here, and the lane rolls it back, so drop words
  // are not compared.
  function automatic bit is_end_of_unit(logic [36:0] t);
    return !t[36] && ((t[35:32] == LI_FRAME_END && t[0]) || t[35:32] == LI_ABANDON || t[35:32] == LI_GAP);
  endfunction

  function automatic bit is_empty_unit(unit_t u);
    logic [36:0] last;
    last = u[u.size() - 1];
    return !last[36] && ((last[35:32] == LI_ABANDON && last[3:0] == AB_EMPTY)
                         || (last[35:32] == LI_GAP && last[0]));
  endfunction

  function automatic bit stays_on_lane(unit_t u);
    logic [36:0] last;
    last = u[u.size() - 1];
    return !last[36] && last[35:32] == LI_ABANDON && last[3:0] == AB_GAP_HERE;
  endfunction

  task automatic unit_sequence(input logic [36:0] lanes [NUM_LANES][$], input bit skip_empty,
                               output unit_t units[$], output int leftover, output int bad_empty);
    int position [NUM_LANES];
    int k;
    units = {};
    bad_empty = 0;
    for (int j = 0; j < NUM_LANES; j++) position[j] = 0;
    k = 0;
    forever begin
      unit_t u;
      int i;
      bit done;
      done = 1'b0;
      for (i = position[k]; i < lanes[k].size(); i++) begin
        if (!lanes[k][i][36] && lanes[k][i][35:32] == LI_FRAME_DROP) continue;
        u.push_back(lanes[k][i]);
        if (is_end_of_unit(lanes[k][i])) begin
          done = 1'b1;
          break;
        end
      end
      if (!done) break;
      position[k] = i + 1;
      if (skip_empty && is_empty_unit(u)) begin
        foreach (u[j]) if (!u[j][36] && u[j][35:32] == LI_FRAME_END) bad_empty++;
      end else begin
        units.push_back(u);
      end
      if (!stays_on_lane(u)) k = (k + 1) % NUM_LANES;
    end
    leftover = 0;
    for (int j = 0; j < NUM_LANES; j++) leftover += lanes[j].size() - position[j];
  endtask

  function automatic string unit_text(unit_t u);
    string text;
    int bytes;
    text = "";
    bytes = 0;
    foreach (u[i]) begin
      if (u[i][36]) begin
        bytes++;
        continue;
      end
      if (bytes != 0) text = {text, $sformatf("%0dB ", bytes)};
      bytes = 0;
      if (u[i][35:32] != LI_SEQ_HI) text = {text, $sformatf("%h:%0h ", u[i][35:32], u[i][31:0])};
    end
    return text;
  endfunction

  task automatic check_lanes();
    unit_t got[$], want[$];
    int got_left, want_left, bad_empty, unused;
    bit ok;
    string why;
    unit_sequence(lane_got, 1'b1, got, got_left, bad_empty);
    unit_sequence(lane_expect, 1'b1, want, want_left, unused);
    ok = got.size() == want.size() && got_left == want_left;
    why = $sformatf("%0d units and %0d tokens left over, expected %0d and %0d",
                    got.size(), got_left, want.size(), want_left);
    for (int i = 0; i < got.size() && i < want.size(); i++)
      if (got[i] != want[i]) begin
        why = $sformatf("unit %0d is %s, expected %s", i, unit_text(got[i]), unit_text(want[i]));
        ok = 1'b0;
        break;
      end
    pass_fail(ok, why);
    if (!ok && $test$plusargs("dump"))
      foreach (got[i]) $display("  unit %0d: %s", i, unit_text(got[i]));
    pass_fail(bad_empty == 0, $sformatf("%0d empty units hold a committed frame", bad_empty));
    pass_fail(protocol_errors == 0, $sformatf("%0d handshake or lane protocol errors", protocol_errors));
    pass_fail(flag_errors == 0, $sformatf("%0d empty-unit flags for a busy lane", flag_errors));
  endtask

  // EXACT LANE STREAMS
  // Each lane is compared word for word, empty units and drop words included.
  function automatic string lane_difference(int k, int count, bit whole);
    for (int i = 0; i < count; i++) begin
      if (i >= lane_got[k].size())
        return $sformatf("lane %0d ends after %0d tokens, expected %s next", k, i, token_text(lane_expect[k][i]));
      if (lane_got[k][i] != lane_expect[k][i])
        return $sformatf("lane %0d token %0d is %s, expected %s", k, i, token_text(lane_got[k][i]),
                         token_text(lane_expect[k][i]));
    end
    if (whole && lane_got[k].size() > count)
      return $sformatf("lane %0d has %s after its %0d expected tokens", k, token_text(lane_got[k][count]), count);
    return "";
  endfunction

  function automatic void dump_lanes();
    for (int k = 0; k < NUM_LANES; k++) begin
      string line;
      int bytes;
      line = "";
      bytes = 0;
      foreach (lane_got[k][i]) begin
        if (lane_got[k][i][36]) begin
          bytes++;
          continue;
        end
        if (bytes != 0) line = {line, $sformatf("%0dB ", bytes)};
        bytes = 0;
        if (lane_got[k][i] == SKIP_TOKEN) line = {line, "skip "};
        else line = {line, $sformatf("%h:%0h ", lane_got[k][i][35:32], lane_got[k][i][31:0])};
      end
      if (bytes != 0) line = {line, $sformatf("%0dB", bytes)};
      $display("  lane %0d: %s", k, line);
    end
  endfunction

  task automatic check_lane_words();
    string why;
    bit ok;
    ok = 1'b1;
    for (int k = 0; k < NUM_LANES; k++) begin
      why = lane_difference(k, lane_expect[k].size(), 1'b1);
      pass_fail(why == "", why);
      if (why != "") ok = 1'b0;
    end
    if (!ok && $test$plusargs("dump")) dump_lanes();
  endtask

  // The expectations so far are marked, and later each lane must hold exactly those.
  function automatic void mark_lanes();
    for (int k = 0; k < NUM_LANES; k++) lane_mark[k] = lane_expect[k].size();
  endfunction

  task automatic check_lanes_held(string moment);
    string why;
    bit ok;
    ok = 1'b1;
    for (int k = 0; k < NUM_LANES; k++) begin
      why = lane_difference(k, lane_mark[k], 1'b1);
      pass_fail(why == "", {moment, ": ", why});
      if (why != "") ok = 1'b0;
    end
    if (!ok && $test$plusargs("dump")) dump_lanes();
  endtask

  // REGISTER ACCESS
  task automatic register_access(bit write, logic [7:0] offset, logic [31:0] wdata, output logic [31:0] rdata,
                                 output bit acked);
    @(negedge clk);
    rg_valid = 1'b1;
    rg_write = write;
    rg_addr  = {8'h04, offset};
    rg_wdata = wdata;
    @(negedge clk);
    rg_valid = 1'b0;
    acked = 1'b0;
    rdata = '0;
    for (int i = 0; i < 64 && !acked; i++) begin
      if (rg_ack) begin
        acked = 1'b1;
        rdata = rg_rdata;
      end else begin
        @(negedge clk);
      end
    end
  endtask

  task automatic write_register(logic [7:0] offset, logic [31:0] value);
    logic [31:0] unused;
    bit acked;
    register_access(1'b1, offset, value, unused, acked);
    pass_fail(acked, $sformatf("write to offset %02h not acknowledged", offset));
  endtask

  task automatic check_register(logic [7:0] offset, logic [31:0] expected, string name);
    logic [31:0] value;
    bit acked;
    register_access(1'b0, offset, 32'd0, value, acked);
    pass_fail(acked && value == expected,
              $sformatf("%s reads %0d (ack %0d), expected %0d", name, value, acked, expected));
  endtask

  // CASE CONTROL
  task automatic clear_lanes();
    for (int k = 0; k < NUM_LANES; k++) begin
      lane_got[k]    = {};
      lane_expect[k] = {};
      lane_start[k]  = -1;
      unit_open[k]   = 1'b0;
      message_held[k] = 1'b0;
      open_empties[k] = 0;
      lane_word_cycle[k] = -100;
      lane_mark[k]   = 0;
    end
    protocol_errors = 0;
    flag_errors = 0;
    pending_peak = 0;
    gap_cycle = -1;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_core = 1'b1;
    repeat (4) @(negedge clk);
    rst_core = 1'b0;
    clear_lanes();
  endtask

  task automatic begin_case(string name);
    case_name = name;
    port_up = 2'b11;
    lane_drained = '0;
    skip_pending = '0;
    core_reset();
    write_register(R_GAP_TIMEOUT, 32'd1500);
    write_register(R_STALL_TIMEOUT, 32'd150);
  endtask

  task automatic wait_quiet();
    int start;
    start = cycle;
    while (port_words[0].size() != 0 || port_words[1].size() != 0 || cycle - last_lane_cycle < 400) begin
      @(negedge clk);
      if (cycle - start > 50000) begin
        pass_fail(1'b0, "traffic never drained");
        break;
      end
    end
  endtask

  function automatic int now();
    return cycle + 4;
  endfunction

  task automatic wait_until(int at);
    while (cycle < at) @(negedge clk);
  endtask

  // SCENARIOS
  task automatic case_duplicates(bit b_first);
    int t;
    bytes_t m[4];
    begin_case(b_first ? "duplicates, B first" : "duplicates, A first");
    t = now();
    for (int i = 0; i < 4; i++) begin
      m[i] = text($sformatf("{\"s\":\"BTC%0d\",\"b\":[[\"1.5\",\"2\"]]}", i));
      void'(put(b_first ? 1 : 0, datagram(64'd100 + 64'(i), 1, 1'b1, m[i]), t + 20 * i));
      void'(put(b_first ? 0 : 1, datagram(64'd100 + 64'(i), 1, 1'b1, m[i]), t + 45 + 20 * i, 2));
      expect_frame(i, 1'b1, m[i], 64'd100 + 64'(i), 1'b1);
    end
    wait_quiet();
    check_lanes();
    check_register(R_ACCEPTED, 4, "ACCEPTED");
    check_register(R_DUPLICATES, 4, "DUPLICATES");
    check_register(R_EXPECTED_LO, 104, "EXPECTED_LO");
    check_register(R_STATE, 1, "STATE");
  endtask

  task automatic case_bad_copy();
    int t;
    bytes_t m0, m1;
    begin_case("bad FCS copy in transfer, good copy waiting");
    m0 = text("{\"s\":\"ETH\",\"a\":[[\"2000\",\"1\"]]}");
    m1 = filler(60, 3);
    t = now();
    void'(put(0, datagram(64'd200, 1, 1'b1, m0), t));
    void'(put(0, datagram(64'd201, 1, 1'b1, m1), t + 40, 3, STATUS_FCS));
    void'(put(1, datagram(64'd201, 1, 1'b1, m1), t + 50));
    expect_frame(0, 1'b1, m0, 64'd200, 1'b1);
    expect_drop(1);
    expect_frame(1, 1'b1, m1, 64'd201, 1'b1);
    wait_quiet();
    check_lanes();
    check_register(R_ACCEPTED, 2, "ACCEPTED");
    check_register(R_RETRIES, 1, "RETRIES");
    check_register(R_BAD_HEADS, 0, "BAD_HEADS");
  endtask

  task automatic case_corrupted_sequence();
    int t;
    bytes_t m[3];
    begin_case("corrupted sequence number with bad status");
    write_register(R_GAP_TIMEOUT, 32'd100);
    for (int i = 0; i < 3; i++) m[i] = filler(20 + i, i);
    t = now();
    void'(put(0, datagram(64'd5000, 1, 1'b1, m[0]), t, 1, STATUS_FCS));
    void'(put(1, datagram(64'd299, 1, 1'b1, m[0]), t + 30));
    void'(put(0, datagram((64'd1 << 40) + 64'd300, 1, 1'b1, m[1]), t + 80, 1, STATUS_FCS));
    void'(put(1, datagram(64'd300, 1, 1'b1, m[1]), t + 400));
    void'(put(0, datagram(64'd301, 1, 1'b1, m[2]), t + 600));
    void'(put(1, datagram(64'd301, 1, 1'b1, m[2]), t + 620));
    expect_drop(0);
    expect_frame(0, 1'b1, m[0], 64'd299, 1'b1);
    expect_frame(1, 1'b1, m[1], 64'd300, 1'b1);
    expect_frame(2, 1'b1, m[2], 64'd301, 1'b1);
    wait_quiet();
    check_lanes();
    check_register(R_RETRIES, 1, "RETRIES");
    check_register(R_BAD_HEADS, 1, "BAD_HEADS");
    check_register(R_GAPS, 0, "GAPS");
    check_register(R_ACCEPTED, 3, "ACCEPTED");
    check_register(R_DUPLICATES, 1, "DUPLICATES");
    check_register(R_EXPECTED_HI, 0, "EXPECTED_HI");
    check_register(R_EXPECTED_LO, 302, "EXPECTED_LO");
  endtask

  task automatic case_port_lost();
    int t;
    bytes_t m0, m1, m2;
    begin_case("port lost mid-frame");
    m0 = filler(12, 1);
    m1 = filler(100, 2);
    m2 = filler(30, 3);
    t = now();
    void'(put(0, datagram(64'd400, 1, 1'b1, m0), t));
    void'(put(1, datagram(64'd400, 1, 1'b1, m0), t + 5));
    void'(put(0, datagram(64'd401, 1, 1'b1, m1), t + 60, 2, STATUS_ABORTED, -1, 0, 20));
    void'(put(1, datagram(64'd401, 1, 1'b1, m1), t + 160));
    void'(put(0, datagram(64'd402, 1, 1'b1, m2), t + 400));
    void'(put(1, datagram(64'd402, 1, 1'b1, m2), t + 410));
    expect_frame(0, 1'b1, m0, 64'd400, 1'b1);
    expect_drop(1);
    expect_frame(1, 1'b1, m1, 64'd401, 1'b1);
    expect_frame(2, 1'b1, m2, 64'd402, 1'b1);
    while (cycle < t + 90) @(negedge clk);
    port_up[0] = 1'b0;
    while (cycle < t + 300) @(negedge clk);
    port_up[0] = 1'b1;
    wait_quiet();
    check_lanes();
    check_register(R_RETRIES, 1, "RETRIES");
    check_register(R_ACCEPTED, 3, "ACCEPTED");
    check_register(R_DUPLICATES, 2, "DUPLICATES");
    check_register(R_GAPS, 0, "GAPS");
  endtask

  task automatic case_stall();
    int t;
    bytes_t m0, m1, m2;
    begin_case("stall mid-frame");
    write_register(R_STALL_TIMEOUT, 32'd40);
    m0 = filler(8, 4);
    m1 = filler(64, 5);
    m2 = filler(16, 6);
    t = now();
    void'(put(0, datagram(64'd450, 1, 1'b1, m0), t));
    void'(put(0, datagram(64'd451, 1, 1'b1, m1), t + 30, 1, STATUS_GOOD, 6, 120));
    void'(put(1, datagram(64'd451, 1, 1'b1, m1), t + 50));
    void'(put(0, datagram(64'd452, 1, 1'b1, m2), t + 300));
    void'(put(1, datagram(64'd452, 1, 1'b1, m2), t + 300));
    expect_frame(0, 1'b1, m0, 64'd450, 1'b1);
    expect_drop(1);
    expect_frame(1, 1'b1, m1, 64'd451, 1'b1);
    expect_frame(2, 1'b1, m2, 64'd452, 1'b1);
    wait_quiet();
    check_lanes();
    check_register(R_RETRIES, 1, "RETRIES");
    check_register(R_ACCEPTED, 3, "ACCEPTED");
    check_register(R_DUPLICATES, 1, "DUPLICATES");
  endtask

  task automatic case_gap_both();
    int t;
    bytes_t m[5];
    begin_case("gap on both feeds");
    for (int i = 0; i < 5; i++) m[i] = filler(10 + 3 * i, 10 + i);
    t = now();
    void'(put(0, datagram(64'd499, 1, 1'b1, m[0]), t));
    void'(put(1, datagram(64'd499, 1, 1'b1, m[0]), t + 3));
    void'(put(0, datagram(64'd502, 1, 1'b1, m[2]), t + 60));
    void'(put(0, datagram(64'd503, 1, 1'b1, m[3]), t + 90));
    void'(put(1, datagram(64'd501, 1, 1'b1, m[1]), t + 80));
    void'(put(1, datagram(64'd502, 1, 1'b1, m[2]), t + 100));
    void'(put(1, datagram(64'd503, 1, 1'b1, m[3]), t + 120));
    expect_frame(0, 1'b1, m[0], 64'd499, 1'b1);
    expect_gap(1, 64'd501);
    expect_frame(2, 1'b1, m[1], 64'd501, 1'b1);
    expect_frame(3, 1'b1, m[2], 64'd502, 1'b1);
    expect_frame(0, 1'b1, m[3], 64'd503, 1'b1);
    wait_quiet();
    check_lanes();
    check_register(R_GAPS, 1, "GAPS");
    check_register(R_GAP_FIRST_LO, 500, "GAP_FIRST_LO");
    check_register(R_GAP_END_LO, 501, "GAP_END_LO");
    check_register(R_DUPLICATES, 3, "DUPLICATES");
    check_register(R_ACCEPTED, 4, "ACCEPTED");
  endtask

  task automatic case_dropped_start_gap();
    int t;
    bytes_t m0, m1, m2;
    begin_case("first frame of a message dropped, then a gap");
    m0 = filler(10, 70);
    m1 = filler(40, 71);
    m2 = filler(12, 72);
    port_up[1] = 1'b0;
    t = now();
    void'(put(0, datagram(64'd650, 1, 1'b1, m0), t));
    void'(put(0, datagram(64'd651, 1, 1'b0, m1), t + 30, 2, STATUS_FCS));
    void'(put(0, datagram(64'd652, 1, 1'b1, m2), t + 150));
    expect_frame(0, 1'b1, m0, 64'd650, 1'b1);
    expect_drop(1);
    expect_abandon(1, 64'd652, AB_GAP_HERE);
    expect_gap(1, 64'd652);
    expect_frame(2, 1'b1, m2, 64'd652, 1'b1);
    wait_quiet();
    check_lanes();
    check_lane_words();
    check_register(R_RETRIES, 1, "RETRIES");
    check_register(R_ABANDONED, 1, "ABANDONED");
    check_register(R_GAPS, 1, "GAPS");
    check_register(R_GAP_FIRST_LO, 651, "GAP_FIRST_LO");
  endtask

  task automatic case_gap_timeout();
    int t, ready_at;
    bytes_t m0, m2;
    begin_case("gap by time-out, port B silent");
    write_register(R_GAP_TIMEOUT, 32'd200);
    m0 = filler(10, 20);
    m2 = filler(14, 22);
    t = now();
    void'(put(0, datagram(64'd600, 1, 1'b1, m0), t));
    ready_at = put(0, datagram(64'd602, 1, 1'b1, m2), t + 40);
    expect_frame(0, 1'b1, m0, 64'd600, 1'b1);
    expect_gap(1, 64'd602);
    expect_frame(2, 1'b1, m2, 64'd602, 1'b1);
    wait_quiet();
    check_lanes();
    pass_fail(gap_cycle - ready_at >= 200 && gap_cycle - ready_at < 240,
              $sformatf("gap marker %0d cycles after the later head was complete", gap_cycle - ready_at));
    check_register(R_GAPS, 1, "GAPS");
    check_register(R_GAP_FIRST_LO, 601, "GAP_FIRST_LO");
    check_register(R_GAP_END_LO, 602, "GAP_END_LO");
  endtask

  task automatic case_fragment_gap();
    int t;
    bytes_t m0, m1, m3;
    begin_case("fragmented message with a gap inside");
    m0 = text("{\"s\":\"SOL\",\"b\":[[\"21.5\",");
    m1 = text("\"3\"],[\"21.4\",");
    m3 = text("{\"s\":\"XRP\"}");
    t = now();
    for (int p = 0; p < 2; p++) begin
      void'(put(p, datagram(64'd700, 1, 1'b0, m0), t + 5 * p));
      void'(put(p, datagram(64'd701, 0, 1'b0, m1), t + 30 + 5 * p));
      void'(put(p, datagram(64'd703, 1, 1'b1, m3), t + 60 + 5 * p));
    end
    expect_frame(0, 1'b1, m0, 64'd700, 1'b0);
    expect_frame(0, 1'b0, m1, 64'd701, 1'b0);
    expect_abandon(0, 64'd703, AB_GAP);
    expect_gap(1, 64'd703);
    expect_frame(2, 1'b1, m3, 64'd703, 1'b1);
    wait_quiet();
    check_lanes();
    check_register(R_GAPS, 1, "GAPS");
    check_register(R_ABANDONED, 1, "ABANDONED");
    check_register(R_ACCEPTED, 3, "ACCEPTED");
    check_register(R_DUPLICATES, 3, "DUPLICATES");
  endtask

  task automatic case_control_frames();
    int t;
    bytes_t m800, m802, m804, m806, m807, m808;
    begin_case("control frames between fragments, orphan, new message while open");
    m800 = text("{\"s\":\"ADA\",");
    m802 = text("\"b\":[[\"0.45\",\"100\"]]");
    m804 = text("}");
    m806 = text("\"x\":1}");
    m807 = text("{\"s\":\"DOT\",\"a\":[");
    m808 = text("{\"s\":\"DOT\"}");
    t = now();
    void'(put(0, datagram(64'd800, 1, 1'b0, m800), t));
    void'(put(0, datagram(64'd801, 9, 1'b1, text("hb")), t));
    void'(put(0, datagram(64'd802, 0, 1'b0, m802), t));
    void'(put(0, datagram(64'd803, 10, 1'b1, text("hb"), 1'b1, 32'hA1B2C3D4), t));
    void'(put(0, datagram(64'd804, 0, 1'b1, m804), t));
    void'(put(0, datagram(64'd805, 8, 1'b1, filler(2, 0)), t));
    void'(put(0, datagram(64'd806, 0, 1'b1, m806), t));
    void'(put(0, datagram(64'd807, 1, 1'b0, m807), t));
    void'(put(0, datagram(64'd808, 2, 1'b1, m808), t));
    expect_frame(0, 1'b1, m800, 64'd800, 1'b0);
    expect_frame(0, 1'b0, m802, 64'd802, 1'b0);
    expect_frame(0, 1'b0, m804, 64'd804, 1'b1);
    expect_frame(1, 1'b1, m807, 64'd807, 1'b0);
    expect_abandon(1, 64'd808, AB_NEW_MSG);
    expect_frame(2, 1'b1, m808, 64'd808, 1'b1);
    wait_quiet();
    check_lanes();
    check_register(R_CONTROL_FRAMES, 3, "CONTROL_FRAMES");
    check_register(R_ORPHANS, 1, "ORPHANS");
    check_register(R_ABANDONED, 1, "ABANDONED");
    check_register(R_ACCEPTED, 9, "ACCEPTED");
  endtask


  task automatic case_control_both();
    int t;
    bytes_t m;
    begin_case("control frame on both feeds");
    m = text("{\"s\":\"ADA\"}");
    t = now();
    for (int p = 0; p < 2; p++) begin
      void'(put(p, datagram(64'd1000, 9, 1'b1, text("hb")), t + 5 * p));
      void'(put(p, datagram(64'd1001, 1, 1'b1, m), t + 30 + 5 * p));
    end
    expect_frame(0, 1'b1, m, 64'd1001, 1'b1);
    wait_quiet();
    check_lanes();
    check_register(R_CONTROL_FRAMES, 1, "CONTROL_FRAMES");
    check_register(R_ACCEPTED, 2, "ACCEPTED");
  endtask

  task automatic case_masked();
    int t;
    bytes_t m[8];
    int sizes[8] = '{13, 130, 200, 50, 77, 0, 1, 126};
    bit masks[8] = '{1, 0, 1, 0, 1, 0, 1, 1};
    int forms[8] = '{0, 0, 0, 2, 2, 0, 0, 0};
    begin_case("masked and unmasked frames, every length form");
    t = now();
    for (int i = 0; i < 8; i++) begin
      m[i] = filler(sizes[i], 30 + i);
      void'(put(i % 2, datagram(64'd900 + 64'(i), 1, 1'b1, m[i], masks[i], 32'h3C5A_96F1 + 32'(i), 0, forms[i]),
                t + 60 * i));
      expect_frame(i % 4, 1'b1, m[i], 64'd900 + 64'(i), 1'b1);
    end
    wait_quiet();
    check_lanes();
    check_register(R_ACCEPTED, 8, "ACCEPTED");
    check_register(R_LENGTH_ERRORS, 0, "LENGTH_ERRORS");
  endtask

  task automatic case_errors();
    int t;
    bytes_t m950, m952, m955, m959, short_frame;
    begin_case("RSV, length and opcode errors");
    m950 = text("{\"s\":\"LTC\",");
    m952 = text("{\"s\":\"BCH\",");
    m955 = text("{\"s\":\"XLM\",");
    m959 = text("{\"s\":\"TRX\"}");
    for (int i = 7; i >= 0; i--) short_frame.push_back(8'(64'd958 >> (8 * i)));
    short_frame.push_back(8'h81);
    short_frame.push_back(8'h7F);
    short_frame.push_back(8'h00);
    short_frame.push_back(8'h00);
    t = now();
    void'(put(0, datagram(64'd950, 1, 1'b0, m950), t));
    void'(put(0, datagram(64'd951, 1, 1'b1, filler(9, 1), 1'b0, 0, 4), t));
    void'(put(0, datagram(64'd952, 1, 1'b0, m952), t));
    void'(put(0, datagram(64'd953, 1, 1'b1, filler(9, 2), 1'b0, 0, 0, 0, 2), t));
    void'(put(0, datagram(64'd954, 3, 1'b1, filler(5, 3)), t));
    void'(put(0, datagram(64'd955, 1, 1'b0, m955), t));
    void'(put(0, datagram(64'd956, 9, 1'b0, filler(4, 4)), t));
    void'(put(0, datagram(64'd957, 9, 1'b1, filler(10, 5), 1'b0, 0, 0, 1), t));
    void'(put(0, short_frame, t));
    void'(put(0, datagram(64'd959, 1, 1'b1, m959), t));
    expect_word(0, LI_MSG_START, 0);
    foreach (m950[i]) lane_expect[0].push_back({1'b1, 28'd0, m950[i]});
    expect_seq(0, 64'd950);
    expect_word(0, LI_FRAME_END, 0);
    expect_abandon(0, 64'd951, AB_RSV);
    expect_frame(1, 1'b1, m952, 64'd952, 1'b0);
    expect_abandon(1, 64'd953, AB_LENGTH);
    expect_frame(2, 1'b1, m955, 64'd955, 1'b0);
    expect_abandon(2, 64'd956, AB_OPCODE);
    expect_frame(3, 1'b1, m959, 64'd959, 1'b1);
    wait_quiet();
    check_lanes();
    check_register(R_RSV_ERRORS, 1, "RSV_ERRORS");
    check_register(R_LENGTH_ERRORS, 2, "LENGTH_ERRORS");
    check_register(R_OPCODE_ERRORS, 3, "OPCODE_ERRORS");
    check_register(R_ABANDONED, 3, "ABANDONED");
    check_register(R_ACCEPTED, 10, "ACCEPTED");
    check_register(R_EXPECTED_LO, 960, "EXPECTED_LO");
  endtask

  task automatic case_core_reset();
    int t;
    bytes_t m0, m1, m2;
    begin_case("core reset mid-frame");
    m0 = filler(10, 40);
    m1 = filler(160, 41);
    m2 = filler(24, 42);
    t = now();
    void'(put(0, datagram(64'd1000, 1, 1'b1, m0), t));
    void'(put(1, datagram(64'd1000, 1, 1'b1, m0), t + 2));
    void'(put(0, datagram(64'd1001, 1, 1'b1, m1), t + 40, 3));
    void'(put(1, datagram(64'd1001, 1, 1'b1, m1), t + 45, 3));
    void'(put(0, datagram(64'd1002, 1, 1'b1, m2), t + 300));
    void'(put(1, datagram(64'd1002, 1, 1'b1, m2), t + 310));
    while (cycle < t + 80) @(negedge clk);
    core_reset();
    check_register(R_STATE, 0, "STATE right after reset");
    expect_frame(0, 1'b1, m2, 64'd1002, 1'b1);
    wait_quiet();
    check_lanes();
    check_register(R_ACCEPTED, 1, "ACCEPTED");
    check_register(R_DUPLICATES, 1, "DUPLICATES");
    check_register(R_BAD_HEADS, 0, "BAD_HEADS");
    check_register(R_EXPECTED_LO, 1003, "EXPECTED_LO");
  endtask

  // FRAMES AHEAD OF E
  // A frame that follows one lost on its own port is parsed as it arrives, in a lane past the
  // ones the missing frame may still fill. It must be in its lane before the missing frame
  // comes from the other port, and the lanes it skipped get empty units.
  task automatic case_ahead(int kind);
    int t, b_end, arrived;
    bytes_t m0, m1, m2;
    begin_case(kind == 0 ? "frame ahead behind a ping only the other port has"
             : kind == 1 ? "frame ahead behind a message only the other port has"
             :             "frame ahead behind a frame that fails on the other port");
    write_register(R_GAP_TIMEOUT, 32'd400);
    m0 = filler(16, 90);
    m1 = text("{\"s\":\"AVAX\",\"b\":[[\"1\",\"2\"]]}");
    m2 = filler(200, 91);
    t = now();
    void'(put(0, datagram(64'd1100, 1, 1'b1, m0), t));
    void'(put(1, datagram(64'd1100, 1, 1'b1, m0), t + 30));
    arrived = put(0, datagram(64'd1102, 1, 1'b1, m2), t + 60);
    b_end = put(1, kind == 0 ? datagram(64'd1101, 9, 1'b1, text("hb")) : datagram(64'd1101, 1, 1'b1, m1),
                arrived - 20, 1, kind == 2 ? STATUS_FCS : STATUS_GOOD);
    void'(put(1, datagram(64'd1102, 1, 1'b1, m2), b_end + 40));
    expect_frame(0, 1'b1, m0, 64'd1100, 1'b1);
    if (kind == 0) begin
      expect_empty(1);
    end else if (kind == 1) begin
      expect_frame(1, 1'b1, m1, 64'd1101, 1'b1);
    end else begin
      expect_drop(1);
      expect_abandon(1, 64'd1102, AB_GAP_HERE);
      expect_gap(1, 64'd1102);
    end
    expect_frame(2, 1'b1, m2, 64'd1102, 1'b1);
    while (cycle < b_end) @(negedge clk);
    pass_fail(dut.ahead_valid && dut.ahead_seq == 64'd1102 && dut.sent_start[0],
              "port A's frame 1102 is not in a lane ahead when port B's frame 1101 ends");
    wait_quiet();
    check_lanes();
    check_lane_words();
    check_register(R_ACCEPTED, kind == 2 ? 2 : 3, "ACCEPTED");
    check_register(R_DUPLICATES, 2, "DUPLICATES");
    check_register(R_BAD_HEADS, 0, "BAD_HEADS");
    check_register(R_RETRIES, kind == 2 ? 1 : 0, "RETRIES");
    check_register(R_ABANDONED, kind == 2 ? 1 : 0, "ABANDONED");
    check_register(R_GAPS, kind == 2 ? 1 : 0, "GAPS");
    check_register(R_CONTROL_FRAMES, kind == 0 ? 1 : 0, "CONTROL_FRAMES");
    check_register(R_EXPECTED_LO, 1103, "EXPECTED_LO");
  endtask

  // Both copies of a frame fail while they overlap, the copy ahead first. The in-order copy
  // then leaves an empty unit too, so the gap marker finds its own lane.
  task automatic case_both_copies_fail();
    int t;
    bytes_t m0, m1, m2;
    begin_case("both copies fail while overlapping, the copy ahead first");
    m0 = filler(12, 93);
    m1 = filler(100, 94);
    m2 = filler(20, 95);
    t = now();
    void'(put(0, datagram(64'd1300, 1, 1'b1, m0), t));
    void'(put(0, datagram(64'd1301, 1, 1'b1, m1), t + 40, 6, STATUS_FCS));
    void'(put(1, datagram(64'd1301, 1, 1'b1, m1), t + 50, 1, STATUS_FCS));
    void'(put(1, datagram(64'd1300, 1, 1'b1, m0), t + 300));
    void'(put(0, datagram(64'd1302, 1, 1'b1, m2), t + 400));
    void'(put(1, datagram(64'd1302, 1, 1'b1, m2), t + 410));
    expect_frame(0, 1'b1, m0, 64'd1300, 1'b1);
    expect_gap(1, 64'd1302);
    expect_frame(2, 1'b1, m2, 64'd1302, 1'b1);
    wait_quiet();
    check_lanes();
    check_register(R_ACCEPTED, 2, "ACCEPTED");
    check_register(R_RETRIES, 1, "RETRIES");
    check_register(R_BAD_HEADS, 1, "BAD_HEADS");
    check_register(R_GAPS, 1, "GAPS");
    check_register(R_ABANDONED, 0, "ABANDONED");
    check_register(R_DUPLICATES, 2, "DUPLICATES");
    check_register(R_EXPECTED_LO, 1303, "EXPECTED_LO");
  endtask

  // Counterexamples of the arbitration model, one case each.
  task automatic case_ahead_header_fails();
    int t;
    bytes_t m0, m2, m3;
    begin_case("frame ahead waits at its header and fails, other port down");
    write_register(R_GAP_TIMEOUT, 32'd300);
    m0 = filler(12, 100);
    m2 = filler(30, 101);
    m3 = filler(16, 102);
    port_up[1] = 1'b0;
    t = now();
    void'(put(0, datagram(64'd1400, 1, 1'b1, m0), t));
    void'(put(0, datagram(64'd1402, 0, 1'b0, m2), t + 40, 1, STATUS_FCS));
    void'(put(0, datagram(64'd1403, 1, 1'b1, m3), t + 200));
    expect_frame(0, 1'b1, m0, 64'd1400, 1'b1);
    expect_gap(1, 64'd1403);
    expect_frame(2, 1'b1, m3, 64'd1403, 1'b1);
    wait_quiet();
    check_lanes();
    check_register(R_BAD_HEADS, 1, "BAD_HEADS");
    check_register(R_GAPS, 1, "GAPS");
    check_register(R_GAP_FIRST_LO, 1401, "GAP_FIRST_LO");
    check_register(R_GAP_END_LO, 1403, "GAP_END_LO");
  endtask

  task automatic case_first_frame_far_copy();
    int t;
    bytes_t m0, m2, m3;
    begin_case("first frame in transfer, the other port's head two above it, then a gap");
    write_register(R_GAP_TIMEOUT, 32'd300);
    m0 = filler(120, 103);
    m2 = filler(24, 104);
    m3 = filler(16, 105);
    t = now();
    void'(put(1, datagram(64'd1500, 1, 1'b1, m0), t, 2));
    void'(put(0, datagram(64'd1502, 1, 1'b1, m2), t + 30));
    void'(put(0, datagram(64'd1503, 1, 1'b1, m3), t + 700));
    expect_frame(0, 1'b1, m0, 64'd1500, 1'b1);
    expect_gap(1, 64'd1502);
    expect_frame(2, 1'b1, m2, 64'd1502, 1'b1);
    expect_frame(3, 1'b1, m3, 64'd1503, 1'b1);
    while (cycle < t + 320) @(negedge clk);
    port_up[1] = 1'b0;
    wait_quiet();
    check_lanes();
    check_register(R_ACCEPTED, 3, "ACCEPTED");
    check_register(R_GAPS, 1, "GAPS");
    check_register(R_GAP_END_LO, 1502, "GAP_END_LO");
  endtask

  task automatic case_first_frame_fails_twice();
    int t;
    bytes_t m0, m1, m3;
    begin_case("first frame fails on both ports while a ping is ahead, then a gap");
    write_register(R_GAP_TIMEOUT, 32'd300);
    m0 = filler(60, 106);
    m1 = filler(20, 107);
    m3 = filler(16, 108);
    t = now();
    void'(put(0, datagram(64'd1600, 1, 1'b1, m0), t, 1, STATUS_FCS));
    void'(put(1, datagram(64'd1600, 1, 1'b1, m0), t + 60, 3, STATUS_FCS));
    void'(put(0, datagram(64'd1601, 9, 1'b1, text("hb")), t + 100));
    void'(put(1, datagram(64'd1601, 9, 1'b1, text("hb")), t + 400));
    void'(put(0, datagram(64'd1603, 1, 1'b1, m3), t + 600));
    void'(put(1, datagram(64'd1603, 1, 1'b1, m3), t + 610));
    expect_gap(0, 64'd1603);
    expect_frame(1, 1'b1, m3, 64'd1603, 1'b1);
    wait_quiet();
    check_lanes();
    check_register(R_CONTROL_FRAMES, 1, "CONTROL_FRAMES");
    check_register(R_RETRIES, 2, "RETRIES");
    check_register(R_ABANDONED, 0, "ABANDONED");
    check_register(R_GAPS, 1, "GAPS");
  endtask

  task automatic case_promoted_start_fails();
    int t;
    bytes_t m0, m1, m2, m3;
    begin_case("message start ahead promoted while a message is open, then fails, then a gap");
    write_register(R_GAP_TIMEOUT, 32'd300);
    m0 = text("{\"s\":\"NEAR\",");
    m1 = text("\"b\":[[\"7\",\"8\"]]");
    m2 = filler(120, 109);
    m3 = filler(16, 110);
    t = now();
    void'(put(0, datagram(64'd1700, 1, 1'b0, m0), t));
    void'(put(1, datagram(64'd1700, 1, 1'b0, m0), t + 100));
    void'(put(0, datagram(64'd1702, 1, 1'b1, m2), t + 30, 6, STATUS_FCS));
    void'(put(1, datagram(64'd1701, 0, 1'b0, m1), t + 120));
    void'(put(0, datagram(64'd1703, 1, 1'b1, m3), t + 700));
    void'(put(1, datagram(64'd1703, 1, 1'b1, m3), t + 710));
    expect_frame(0, 1'b1, m0, 64'd1700, 1'b0);
    expect_frame(0, 1'b0, m1, 64'd1701, 1'b0);
    expect_abandon(0, 64'd1703, AB_GAP);
    expect_gap(1, 64'd1703);
    expect_frame(2, 1'b1, m3, 64'd1703, 1'b1);
    wait_quiet();
    check_lanes();
    check_register(R_BAD_HEADS, 1, "BAD_HEADS");
    check_register(R_RETRIES, 0, "RETRIES");
    check_register(R_ABANDONED, 1, "ABANDONED");
    check_register(R_GAPS, 1, "GAPS");
  endtask

  task automatic case_ahead_after_promoted_fail();
    int t;
    bytes_t m0, m1, m2;
    begin_case("frame ahead keeps its lane when a promoted start fails with a message open");
    write_register(R_GAP_TIMEOUT, 32'd300);
    m0 = text("{\"s\":\"OPEN\",\"b\":[[\"1\",\"2\"]],\"x\":\"padding padding padding padding padding padding\",");
    m1 = filler(150, 111);
    m2 = filler(60, 112);
    t = now();
    void'(put(0, datagram(64'd1900, 1, 1'b0, m0), t, 3));
    void'(put(1, datagram(64'd1901, 1, 1'b1, m1), t + 20, 4, STATUS_FCS));
    void'(put(0, datagram(64'd1902, 1, 1'b1, m2), t + 110));
    expect_frame(0, 1'b1, m0, 64'd1900, 1'b0);
    expect_abandon(0, 64'd1902, AB_GAP);
    expect_gap(1, 64'd1902);
    expect_frame(2, 1'b1, m2, 64'd1902, 1'b1);
    while (cycle < t + 260) @(negedge clk);
    port_up[1] = 1'b0;
    wait_quiet();
    check_lanes();
    check_register(R_BAD_HEADS, 1, "BAD_HEADS");
    check_register(R_ABANDONED, 1, "ABANDONED");
    check_register(R_GAPS, 1, "GAPS");
    check_register(R_GAP_END_LO, 1902, "GAP_END_LO");
  endtask

  // Port A's corrupted copies of frames n and n + 1, numbered n + 2 and n + 3, are message
  // starts that fail after they went out ahead with a message open. Their empty units bring the
  // next lane three past the lane of the message that frame n + 1 left open. Frame E is then a
  // ping, which leaves that message open, so a copy at E + 1 taken two lanes on would skip the
  // open lane and fill it with an empty unit when it comes in order. It must stay at its head.
  task automatic case_ahead_skips_open_message();
    int t, a_first_end, a_second_end, b_second_end, ping_at, cont_end, b_last_end;
    logic [63:0] n;
    bytes_t m0, m1, m3, m4;
    begin_case("frame ahead would skip the lane of a message held open across a ping");
    n  = 64'd3500;
    m0 = text("{\"s\":\"DOGE\",\"b\":[[\"0.1\",\"50\"],");
    m1 = text("{\"s\":\"SHIB\",\"a\":[[\"0.00001\",\"9000\"],");
    m3 = text("[\"0.00002\",\"100\"]]}");
    m4 = text("{\"s\":\"PEPE\",\"b\":[[\"0.3\",\"7\"]]}");
    t = now();

    // Two message starts on B, the corrupted copies on A a word every eight cycles
    void'(put(1, datagram(n, 1, 1'b0, m0), t));
    a_first_end  = put(0, datagram(n + 2, 1, 1'b0, m0), t + 20, 8, STATUS_FCS);
    b_second_end = put(1, datagram(n + 1, 1, 1'b0, m1), t + 30);
    a_second_end = put(0, datagram(n + 3, 1, 1'b0, m1), a_first_end + 1, 8, STATUS_FCS);

    // The ping, then the continuation once A's second copy has failed
    ping_at    = a_first_end + 50;
    void'(put(1, datagram(n + 2, 9, 1'b1, text("hb")), ping_at));
    cont_end   = put(1, datagram(n + 3, 0, 1'b1, m3), a_second_end + 40);
    b_last_end = put(1, datagram(n + 4, 1, 1'b1, m4), cont_end + 20);
    void'(put(0, datagram(n + 4, 1, 1'b1, m4), b_last_end + 60));

    // Frame n + 1's message stays open in lane 1 while lanes 2 and 3 take the empty units.
    expect_frame(0, 1'b1, m0, n, 1'b0);
    expect_abandon(0, n + 1, AB_NEW_MSG);
    expect_frame(1, 1'b1, m1, n + 1, 1'b0);
    expect_empty(2);
    expect_drop(3);
    expect_empty(3);
    mark_lanes();
    expect_frame(1, 1'b0, m3, n + 3, 1'b1);
    expect_frame(0, 1'b1, m4, n + 4, 1'b1);

    wait_until(ping_at - 6);
    pass_fail(b_second_end < ping_at - 30 && port_words[0].size() != 0 && status_times[0][0] > cycle + 20,
              "port A's copy numbered n + 3 is not still arriving when the ping is due");
    pass_fail(dut.expected == n + 2 && dut.message_open && dut.message_lane == 1 && dut.next_lane == 0,
              $sformatf("before the ping E is %0d, message open %0d in lane %0d, next lane %0d; expected %0d, 1, 1, 0",
                        dut.expected, dut.message_open, dut.message_lane, dut.next_lane, n + 2));
    pass_fail(!(dut.ahead_valid && dut.ahead_seq == n + 3),
              $sformatf("port A's copy numbered n + 3 is taken ahead into lane %0d", dut.ahead_lane));

    wait_until(a_second_end + 30);
    check_lanes_held("before the continuation");
    check_register(R_EXPECTED_LO, 32'(n + 3), "EXPECTED_LO before the continuation");
    check_register(R_CONTROL_FRAMES, 1, "CONTROL_FRAMES before the continuation");

    wait_quiet();
    check_lanes();
    check_lane_words();
    for (int k = 0; k < NUM_LANES; k++)
      pass_fail(open_empties[k] == 0, $sformatf("lane %0d got %0d empty units while its message was open", k, open_empties[k]));
    check_register(R_ACCEPTED, 5, "ACCEPTED");
    check_register(R_CONTROL_FRAMES, 1, "CONTROL_FRAMES");
    check_register(R_BAD_HEADS, 2, "BAD_HEADS");
    check_register(R_RETRIES, 0, "RETRIES");
    check_register(R_ABANDONED, 1, "ABANDONED");
    check_register(R_DUPLICATES, 1, "DUPLICATES");
    check_register(R_GAPS, 0, "GAPS");
    check_register(R_ORPHANS, 0, "ORPHANS");
    check_register(R_EXPECTED_LO, 32'(n + 5), "EXPECTED_LO");
  endtask

  // A message left open by a frame without FIN is abandoned by the frame ahead only once that
  // frame is in order and known good.
  task automatic case_ahead_open_message();
    int t, arrived;
    bytes_t m0, m1, m2;
    begin_case("frame ahead closes an open message once in order");
    m0 = text("{\"s\":\"LINK\",");
    m1 = text("\"b\":[[\"5\",\"6\"]]");
    m2 = filler(120, 92);
    t = now();
    void'(put(0, datagram(64'd1200, 1, 1'b0, m0), t));
    void'(put(1, datagram(64'd1200, 1, 1'b0, m0), t + 200));
    arrived = put(0, datagram(64'd1202, 1, 1'b1, m2), t + 40);
    void'(put(1, datagram(64'd1201, 0, 1'b0, m1), t + 260));
    void'(put(1, datagram(64'd1202, 1, 1'b1, m2), t + 400));
    expect_frame(0, 1'b1, m0, 64'd1200, 1'b0);
    expect_frame(0, 1'b0, m1, 64'd1201, 1'b0);
    expect_abandon(0, 64'd1202, AB_NEW_MSG);
    expect_frame(1, 1'b1, m2, 64'd1202, 1'b1);
    wait_quiet();
    check_lanes();
    check_register(R_ACCEPTED, 3, "ACCEPTED");
    check_register(R_ABANDONED, 1, "ABANDONED");
    check_register(R_EXPECTED_LO, 1203, "EXPECTED_LO");
  endtask

  // FRAMES THAT END AHEAD
  // A frame ahead at E + 1 hands over its frame end, with its own sequence number, before E
  // reaches it. It comes in order later, when the lane that it skipped gets its empty unit.
  task automatic case_ended_frame_end();
    int t, a_end;
    bytes_t m0, m2, m3;
    begin_case("frame ahead ends before the ping that only the other port has");
    m0 = filler(16, 120);
    m2 = text("{\"s\":\"ATOM\",\"a\":[[\"9.5\",\"4\"]]}");
    m3 = filler(24, 121);
    t = now();
    void'(put(0, datagram(64'd2100, 1, 1'b1, m0), t));
    void'(put(1, datagram(64'd2100, 1, 1'b1, m0), t + 40));
    void'(put(0, datagram(64'd2102, 1, 1'b1, m2), t + 60));
    void'(put(1, datagram(64'd2101, 9, 1'b1, text("hb")), t + 600));
    void'(put(1, datagram(64'd2102, 1, 1'b1, m2), t + 640));
    a_end = put(0, datagram(64'd2103, 1, 1'b1, m3), t + 700);
    void'(put(1, datagram(64'd2103, 1, 1'b1, m3), a_end + 30));
    expect_frame(0, 1'b1, m0, 64'd2100, 1'b1);
    expect_frame(2, 1'b1, m2, 64'd2102, 1'b1);
    mark_lanes();
    expect_empty(1);
    expect_frame(3, 1'b1, m3, 64'd2103, 1'b1);

    wait_until(t + 560);
    check_lanes_held("before frame 2101 arrives");
    check_register(R_EXPECTED_LO, 2101, "EXPECTED_LO before frame 2101");
    check_register(R_ACCEPTED, 1, "ACCEPTED before frame 2101");

    wait_quiet();
    check_lanes();
    check_lane_words();
    check_register(R_ACCEPTED, 4, "ACCEPTED");
    check_register(R_CONTROL_FRAMES, 1, "CONTROL_FRAMES");
    check_register(R_DUPLICATES, 3, "DUPLICATES");
    check_register(R_BAD_HEADS, 0, "BAD_HEADS");
    check_register(R_GAPS, 0, "GAPS");
    check_register(R_EXPECTED_LO, 2104, "EXPECTED_LO");
  endtask

  // The ping at E + 1 is read out at its header, and the text frame behind it takes the
  // lane after the next one while it arrives.
  task automatic case_ended_ping();
    int t, start, a_end;
    bytes_t m0, m1, m3, m4;
    string why;
    begin_case("ping read out ahead, the text frame behind it parsed ahead");
    m0 = filler(16, 122);
    m1 = text("{\"s\":\"ALGO\",\"b\":[[\"0.18\",\"700\"]]}");
    m3 = filler(150, 123);
    m4 = filler(20, 124);
    t = now();
    void'(put(0, datagram(64'd2200, 1, 1'b1, m0), t));
    void'(put(1, datagram(64'd2200, 1, 1'b1, m0), t + 40));
    void'(put(0, datagram(64'd2202, 9, 1'b1, text("hb")), t + 60));
    void'(put(0, datagram(64'd2203, 1, 1'b1, m3), t + 80, 2));
    void'(put(1, datagram(64'd2201, 1, 1'b1, m1), t + 700));
    void'(put(1, datagram(64'd2202, 9, 1'b1, text("hb")), t + 740));
    void'(put(1, datagram(64'd2203, 1, 1'b1, m3), t + 760));
    a_end = put(0, datagram(64'd2204, 1, 1'b1, m4), t + 850);
    void'(put(1, datagram(64'd2204, 1, 1'b1, m4), a_end + 30));
    expect_frame(0, 1'b1, m0, 64'd2200, 1'b1);
    start = lane_expect[2].size();
    expect_frame(2, 1'b1, m3, 64'd2203, 1'b1);
    mark_lanes();
    expect_frame(1, 1'b1, m1, 64'd2201, 1'b1);
    expect_frame(3, 1'b1, m4, 64'd2204, 1'b1);

    // Frame 2203 is still arriving here, a word every two cycles until about t + 162.
    wait_until(t + 135);
    why = lane_difference(2, start + 1 + 20, 1'b0);
    pass_fail(why == "", {"frame 2203 while it arrives: ", why});

    wait_until(t + 560);
    check_lanes_held("before frame 2201 arrives");
    check_register(R_CONTROL_FRAMES, 0, "CONTROL_FRAMES before frame 2201");
    check_register(R_ACCEPTED, 1, "ACCEPTED before frame 2201");
    check_register(R_EXPECTED_LO, 2201, "EXPECTED_LO before frame 2201");

    wait_quiet();
    check_lanes();
    check_lane_words();
    check_register(R_ACCEPTED, 5, "ACCEPTED");
    check_register(R_CONTROL_FRAMES, 1, "CONTROL_FRAMES");
    check_register(R_DUPLICATES, 4, "DUPLICATES");
    check_register(R_BAD_HEADS, 0, "BAD_HEADS");
    check_register(R_EXPECTED_LO, 2205, "EXPECTED_LO");
  endtask

  // ping_first 1: a ping and a text frame end ahead, 0: two text frames. The frame behind
  // them goes to the lane after the last ended message frame and ends ahead as the third.
  task automatic case_two_ended(bit ping_first);
    int t, a_end;
    logic [63:0] base;
    bytes_t m0, m1, m2, m3, m4, m5;
    begin_case(ping_first ? "two frames end ahead, ping then text" : "two frames end ahead, text then text");
    base = ping_first ? 64'd2300 : 64'd2400;
    m0 = filler(16, 125);
    m1 = filler(30, 126);
    m2 = ping_first ? text("hb") : filler(40, 127);
    m3 = filler(40, 128);
    m4 = filler(60, 129);
    m5 = filler(20, 130);
    t = now();
    void'(put(0, datagram(base, 1, 1'b1, m0), t));
    void'(put(1, datagram(base, 1, 1'b1, m0), t + 40));
    void'(put(0, datagram(base + 2, ping_first ? 9 : 1, 1'b1, m2), t + 60));
    void'(put(0, datagram(base + 3, 1, 1'b1, m3), t + 100));
    void'(put(0, datagram(base + 4, 1, 1'b1, m4), t + 140));
    if (ping_first) void'(put(1, datagram(base + 1, 1, 1'b1, m1), t + 700));
    else            void'(put(1, datagram(base + 1, 9, 1'b1, text("hb")), t + 700));
    void'(put(1, datagram(base + 2, ping_first ? 9 : 1, 1'b1, m2), t + 740));
    void'(put(1, datagram(base + 3, 1, 1'b1, m3), t + 760));
    void'(put(1, datagram(base + 4, 1, 1'b1, m4), t + 780));
    a_end = put(0, datagram(base + 5, 1, 1'b1, m5), t + 900);
    void'(put(1, datagram(base + 5, 1, 1'b1, m5), a_end + 30));
    expect_frame(0, 1'b1, m0, base, 1'b1);
    if (ping_first) begin
      expect_frame(2, 1'b1, m3, base + 3, 1'b1);
      expect_frame(3, 1'b1, m4, base + 4, 1'b1);
      mark_lanes();
      expect_frame(1, 1'b1, m1, base + 1, 1'b1);
      expect_frame(0, 1'b1, m5, base + 5, 1'b1);
    end else begin
      expect_frame(2, 1'b1, m2, base + 2, 1'b1);
      expect_frame(3, 1'b1, m3, base + 3, 1'b1);
      expect_frame(0, 1'b1, m4, base + 4, 1'b1);
      mark_lanes();
      expect_empty(1);
      expect_frame(1, 1'b1, m5, base + 5, 1'b1);
    end

    wait_until(t + 560);
    check_lanes_held("before the frame at E arrives");
    check_register(R_ACCEPTED, 1, "ACCEPTED before the frame at E");
    check_register(R_EXPECTED_LO, 32'(base + 1), "EXPECTED_LO before the frame at E");

    wait_quiet();
    check_lanes();
    check_lane_words();
    check_register(R_ACCEPTED, 6, "ACCEPTED");
    check_register(R_CONTROL_FRAMES, 1, "CONTROL_FRAMES");
    check_register(R_DUPLICATES, 5, "DUPLICATES");
    check_register(R_BAD_HEADS, 0, "BAD_HEADS");
    check_register(R_EXPECTED_LO, 32'(base + 6), "EXPECTED_LO");
  endtask

  // A continuation behind an ended message frame without FIN goes on into that frame's lane.
  // fails 1: the continuation fails its FCS, rolls back there and its copy comes in order.
  task automatic case_ended_continuation(bit fails);
    int t, a_end;
    logic [63:0] base;
    bytes_t m0, m1, m2, m3, m4;
    begin_case(fails ? "continuation behind an ended frame fails, its copy comes in order"
                     : "continuation behind an ended frame without FIN");
    base = fails ? 64'd2550 : 64'd2500;
    m0 = filler(16, 131);
    m1 = filler(30, 132);
    m2 = text("{\"s\":\"FIL\",\"b\":[[\"4.1\",\"12\"],");
    m3 = text("[\"4.0\",\"30\"]]}");
    m4 = filler(20, 133);
    t = now();
    void'(put(0, datagram(base, 1, 1'b1, m0), t));
    void'(put(1, datagram(base, 1, 1'b1, m0), t + 40));
    void'(put(0, datagram(base + 2, 1, 1'b0, m2), t + 60));
    void'(put(0, datagram(base + 3, 0, 1'b1, m3), t + 100, 1, fails ? STATUS_FCS : STATUS_GOOD));
    void'(put(1, datagram(base + 1, 1, 1'b1, m1), t + 700));
    void'(put(1, datagram(base + 2, 1, 1'b0, m2), t + 740));
    void'(put(1, datagram(base + 3, 0, 1'b1, m3), t + 760));
    a_end = put(0, datagram(base + 4, 1, 1'b1, m4), t + 850);
    void'(put(1, datagram(base + 4, 1, 1'b1, m4), a_end + 30));
    expect_frame(0, 1'b1, m0, base, 1'b1);
    expect_frame(2, 1'b1, m2, base + 2, 1'b0);
    if (fails) expect_drop(2);
    else       expect_frame(2, 1'b0, m3, base + 3, 1'b1);
    mark_lanes();
    expect_frame(1, 1'b1, m1, base + 1, 1'b1);
    if (fails) expect_frame(2, 1'b0, m3, base + 3, 1'b1);
    expect_frame(3, 1'b1, m4, base + 4, 1'b1);

    wait_until(t + 560);
    check_lanes_held("before the frame at E arrives");
    check_register(R_EXPECTED_LO, 32'(base + 1), "EXPECTED_LO before the frame at E");

    wait_quiet();
    check_lanes();
    check_lane_words();
    check_register(R_ACCEPTED, 5, "ACCEPTED");
    check_register(R_DUPLICATES, fails ? 3 : 4, "DUPLICATES");
    check_register(R_BAD_HEADS, fails ? 1 : 0, "BAD_HEADS");
    check_register(R_RETRIES, 0, "RETRIES");
    check_register(R_ORPHANS, 0, "ORPHANS");
    check_register(R_ABANDONED, 0, "ABANDONED");
    check_register(R_EXPECTED_LO, 32'(base + 5), "EXPECTED_LO");
  endtask

  // The ended frame closes the open message only when E reaches it, with its own sequence
  // number on the abandon.
  task automatic case_ended_open_message();
    int t, a_end;
    bytes_t m0, m1, m2, m3;
    begin_case("ended text frame while a message is open");
    m0 = text("{\"s\":\"ICP\",");
    m1 = text("\"b\":[[\"3.3\",\"8\"]],");
    m2 = text("{\"s\":\"APT\",\"a\":[[\"6.6\",\"2\"]]}");
    m3 = filler(20, 134);
    t = now();
    void'(put(0, datagram(64'd2600, 1, 1'b0, m0), t));
    void'(put(1, datagram(64'd2600, 1, 1'b0, m0), t + 40));
    void'(put(0, datagram(64'd2602, 1, 1'b1, m2), t + 60));
    void'(put(1, datagram(64'd2601, 0, 1'b0, m1), t + 700));
    void'(put(1, datagram(64'd2602, 1, 1'b1, m2), t + 740));
    a_end = put(0, datagram(64'd2603, 1, 1'b1, m3), t + 850);
    void'(put(1, datagram(64'd2603, 1, 1'b1, m3), a_end + 30));
    expect_frame(0, 1'b1, m0, 64'd2600, 1'b0);
    expect_frame(3, 1'b1, m2, 64'd2602, 1'b1);
    mark_lanes();
    expect_frame(0, 1'b0, m1, 64'd2601, 1'b0);
    expect_abandon(0, 64'd2602, AB_NEW_MSG);
    expect_empty(1);
    expect_empty(2);
    expect_frame(0, 1'b1, m3, 64'd2603, 1'b1);

    wait_until(t + 560);
    check_lanes_held("before frame 2601 arrives");
    check_register(R_ABANDONED, 0, "ABANDONED before frame 2601");
    check_register(R_EXPECTED_LO, 2601, "EXPECTED_LO before frame 2601");

    wait_quiet();
    check_lanes();
    check_lane_words();
    check_register(R_ACCEPTED, 4, "ACCEPTED");
    check_register(R_ABANDONED, 1, "ABANDONED");
    check_register(R_DUPLICATES, 3, "DUPLICATES");
    check_register(R_BAD_HEADS, 0, "BAD_HEADS");
    check_register(R_EXPECTED_LO, 2604, "EXPECTED_LO");
  endtask

  // Port B falls silent after the first frame. The frame behind the two ended frames ends
  // ahead as well. The gap jumps E to the first ended frame, and the three ended frames come
  // in order after the marker.
  task automatic case_ended_gap();
    int t, a_end;
    bytes_t m0, m2, m3, m4, m5;
    begin_case("gap declared while two frames have ended ahead");
    write_register(R_GAP_TIMEOUT, 32'd400);
    m0 = filler(16, 135);
    m2 = filler(40, 136);
    m3 = filler(40, 137);
    m4 = filler(30, 138);
    m5 = filler(20, 139);
    t = now();
    void'(put(0, datagram(64'd2700, 1, 1'b1, m0), t));
    void'(put(1, datagram(64'd2700, 1, 1'b1, m0), t + 40));
    void'(put(0, datagram(64'd2702, 1, 1'b1, m2), t + 60));
    void'(put(0, datagram(64'd2703, 1, 1'b1, m3), t + 100));
    void'(put(0, datagram(64'd2704, 1, 1'b1, m4), t + 140));
    void'(put(1, datagram(64'd2704, 1, 1'b1, m4), t + 1000));
    a_end = put(0, datagram(64'd2705, 1, 1'b1, m5), t + 1100);
    void'(put(1, datagram(64'd2705, 1, 1'b1, m5), a_end + 30));
    expect_frame(0, 1'b1, m0, 64'd2700, 1'b1);
    expect_frame(2, 1'b1, m2, 64'd2702, 1'b1);
    expect_frame(3, 1'b1, m3, 64'd2703, 1'b1);
    expect_frame(0, 1'b1, m4, 64'd2704, 1'b1);
    mark_lanes();
    expect_gap(1, 64'd2702);
    expect_frame(1, 1'b1, m5, 64'd2705, 1'b1);

    wait_until(t + 300);
    check_lanes_held("before the gap");
    check_register(R_GAPS, 0, "GAPS before the gap");

    wait_quiet();
    check_lanes();
    check_lane_words();
    check_register(R_GAPS, 1, "GAPS");
    check_register(R_GAP_FIRST_LO, 2701, "GAP_FIRST_LO");
    check_register(R_GAP_END_LO, 2702, "GAP_END_LO");
    check_register(R_ACCEPTED, 5, "ACCEPTED");
    check_register(R_DUPLICATES, 3, "DUPLICATES");
    check_register(R_BAD_HEADS, 0, "BAD_HEADS");
    check_register(R_ABANDONED, 0, "ABANDONED");
    check_register(R_EXPECTED_LO, 2706, "EXPECTED_LO");
  endtask

  // Frame E fails on B while frame E + 1 has ended on A. Its start is dropped and kept open,
  // B's next frame makes a gap on both feeds, whose marker follows the abandon in the dropped
  // start's lane, and the ended frame follows the marker.
  task automatic case_ended_in_order_fails();
    int t, a_end;
    bytes_t m0, m1, m2, m3;
    begin_case("frame at E fails on B while a frame has ended ahead on A");
    m0 = filler(16, 140);
    m1 = filler(80, 141);
    m2 = filler(40, 142);
    m3 = filler(20, 143);
    t = now();
    void'(put(0, datagram(64'd2800, 1, 1'b1, m0), t));
    void'(put(1, datagram(64'd2800, 1, 1'b1, m0), t + 40));
    void'(put(0, datagram(64'd2802, 1, 1'b1, m2), t + 60));
    void'(put(1, datagram(64'd2801, 1, 1'b1, m1), t + 300, 2, STATUS_FCS));
    void'(put(1, datagram(64'd2802, 1, 1'b1, m2), t + 500));
    a_end = put(0, datagram(64'd2803, 1, 1'b1, m3), t + 700);
    void'(put(1, datagram(64'd2803, 1, 1'b1, m3), a_end + 30));
    expect_frame(0, 1'b1, m0, 64'd2800, 1'b1);
    expect_frame(2, 1'b1, m2, 64'd2802, 1'b1);
    mark_lanes();
    expect_drop(1);
    expect_abandon(1, 64'd2802, AB_GAP_HERE);
    expect_gap(1, 64'd2802);
    expect_frame(3, 1'b1, m3, 64'd2803, 1'b1);

    wait_until(t + 290);
    check_lanes_held("before frame 2801 arrives");

    wait_quiet();
    check_lanes();
    check_lane_words();
    check_register(R_RETRIES, 1, "RETRIES");
    check_register(R_ABANDONED, 1, "ABANDONED");
    check_register(R_GAPS, 1, "GAPS");
    check_register(R_GAP_FIRST_LO, 2801, "GAP_FIRST_LO");
    check_register(R_GAP_END_LO, 2802, "GAP_END_LO");
    check_register(R_ACCEPTED, 3, "ACCEPTED");
    check_register(R_DUPLICATES, 3, "DUPLICATES");
    check_register(R_BAD_HEADS, 0, "BAD_HEADS");
    check_register(R_EXPECTED_LO, 2804, "EXPECTED_LO");
  endtask

  // Port A loses frame k, which port B delivers late, while A's next three frames end ahead.
  // The text frame behind them is parsed ahead on A in the lane after the last ended message
  // frame, or the lane after the next one when none has ended, and its start must be in that
  // lane before B offers frame k. message_second 0: three pings end ahead, 1: a ping, a text
  // frame and a ping. late_message 0: frame k is a ping, 1: a text frame.
  task automatic case_three_ended(bit message_second, bit late_message);
    int t, b_start, a_end, start, ahead_lane, waiting;
    logic [63:0] k;
    bytes_t m0, late, m2, m4, m5;
    string why, ended, late_kind;
    ended = message_second ? "ping, text, ping" : "three pings";
    late_kind = late_message ? "text frame" : "ping";
    begin_case($sformatf("three frames end ahead (%s), frame at E a %s", ended, late_kind));
    k = 64'd3201 + (message_second ? 64'd20 : 64'd0) + (late_message ? 64'd10 : 64'd0);
    m0 = filler(16, 160);
    late = late_message ? text("{\"s\":\"HBAR\",\"b\":[[\"0.07\",\"5000\"]]}") : text("hb");
    m2 = text("{\"s\":\"KAS\",\"a\":[[\"0.12\",\"800\"]]}");
    m4 = text("{\"s\":\"TON\",\"b\":[[\"2.2\",\"30\"]]}");
    m5 = filler(20, 161);
    t = now();
    b_start = t + 700;

    // A's frames from k + 1 come back to back
    void'(put(0, datagram(k - 1, 1, 1'b1, m0), t));
    void'(put(1, datagram(k - 1, 1, 1'b1, m0), t + 40));
    void'(put(0, datagram(k + 1, 9, 1'b1, text("hb")), t + 60));
    void'(put(0, message_second ? datagram(k + 2, 1, 1'b1, m2) : datagram(k + 2, 9, 1'b1, text("hb")), t + 60));
    void'(put(0, datagram(k + 3, 9, 1'b1, text("hb")), t + 60));
    void'(put(0, datagram(k + 4, 1, 1'b1, m4), t + 60));

    // B's late copies
    void'(put(1, datagram(k, late_message ? 1 : 9, 1'b1, late), b_start));
    void'(put(1, datagram(k + 1, 9, 1'b1, text("hb")), b_start));
    void'(put(1, message_second ? datagram(k + 2, 1, 1'b1, m2) : datagram(k + 2, 9, 1'b1, text("hb")), b_start));
    void'(put(1, datagram(k + 3, 9, 1'b1, text("hb")), b_start));
    void'(put(1, datagram(k + 4, 1, 1'b1, m4), b_start));
    a_end = put(0, datagram(k + 5, 1, 1'b1, m5), t + 900);
    void'(put(1, datagram(k + 5, 1, 1'b1, m5), a_end + 30));

    // Frame k may fill lane 1 alone, so the message frames ahead take lane 2 and then lane 3.
    expect_frame(0, 1'b1, m0, k - 1, 1'b1);
    if (message_second) expect_frame(2, 1'b1, m2, k + 2, 1'b1);
    mark_lanes();
    ahead_lane = message_second ? 3 : 2;
    start = lane_expect[ahead_lane].size();
    expect_frame(ahead_lane, 1'b1, m4, k + 4, 1'b1);
    if (late_message) expect_frame(1, 1'b1, late, k, 1'b1);
    else              expect_empty(1);
    expect_frame(message_second ? 0 : 3, 1'b1, m5, k + 5, 1'b1);

    wait_until(b_start - 30);
    why = lane_difference(ahead_lane, start + 5, 1'b0);
    pass_fail(why == "", {"frame k + 4 before frame k is offered: ", why});
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane == ahead_lane) continue;
      why = lane_difference(lane, lane_mark[lane], 1'b1);
      pass_fail(why == "", {"before frame k is offered: ", why});
    end
    waiting = 0;
    foreach (port_times[0][i]) waiting += int'(port_times[0][i] <= cycle);
    pass_fail(waiting == 0, $sformatf("port A still holds %0d words of its frames ahead", waiting));
    check_register(R_EXPECTED_LO, 32'(k), "EXPECTED_LO before frame k");
    check_register(R_ACCEPTED, 1, "ACCEPTED before frame k");
    check_register(R_CONTROL_FRAMES, 0, "CONTROL_FRAMES before frame k");

    wait_quiet();
    check_lanes();
    check_lane_words();
    check_register(R_ACCEPTED, 7, "ACCEPTED");
    check_register(R_CONTROL_FRAMES, (late_message ? 0 : 1) + (message_second ? 2 : 3), "CONTROL_FRAMES");
    check_register(R_DUPLICATES, 6, "DUPLICATES");
    check_register(R_BAD_HEADS, 0, "BAD_HEADS");
    check_register(R_RETRIES, 0, "RETRIES");
    check_register(R_ABANDONED, 0, "ABANDONED");
    check_register(R_GAPS, 0, "GAPS");
    check_register(R_EXPECTED_LO, 32'(k + 6), "EXPECTED_LO");
  endtask

  // Port B's copy of frame n fails in order, so its lane keeps the message open for port A's
  // copy, and B's pong at n + 1 ends ahead meanwhile. The pong comes in order right behind A's
  // copy and takes no lane. Port A leads for the first four frames and port B for the next
  // three, so frame n goes to lane 3, the lane of the last frame that port A carried, and the
  // next lane is 0 when the pong comes. whole 0: frame n starts a message that a continuation
  // at n + 2 completes, 1: frame n is a whole message and n + 2 starts the next one.
  task automatic case_control_behind_failed_start(bit whole);
    int t, a_start;
    logic [63:0] base, n;
    bytes_t m[7], first, second;
    begin_case(whole ? "pong ended ahead comes in order behind a whole message whose first copy failed"
                     : "pong ended ahead comes in order behind a message start whose first copy failed");
    base = whole ? 64'd3100 : 64'd3000;
    n = base + 64'd7;
    for (int i = 0; i < 7; i++) m[i] = filler(24 + 4 * i, 150 + i);
    first  = whole ? text("{\"s\":\"SUI\",\"b\":[[\"1.25\",\"40\"]]}") : text("{\"s\":\"SUI\",\"b\":[[\"1.25\",\"40\"],");
    second = whole ? text("{\"s\":\"SEI\",\"a\":[[\"0.5\",\"9\"]]}") : text("[\"1.24\",\"15\"]]}");
    t = now();

    // Preceding traffic, the late copies clear of the early ones
    for (int i = 0; i < 7; i++) begin
      void'(put(i < 4 ? 0 : 1, datagram(base + 64'(i), 1, 1'b1, m[i]), t + 50 * i));
      void'(put(i < 4 ? 1 : 0, datagram(base + 64'(i), 1, 1'b1, m[i]), t + 50 * i + 25));
      expect_frame(i % 4, 1'b1, m[i], base + 64'(i), 1'b1);
    end

    // Frame n fails on B with the pong behind it, A's copies later
    t += 400;
    a_start = t + 300;
    void'(put(1, datagram(n, 1, whole, first), t, 2, STATUS_FCS));
    void'(put(1, datagram(n + 1, 10, 1'b1, text("hb")), t));
    void'(put(0, datagram(n, 1, whole, first), a_start));
    void'(put(0, datagram(n + 1, 10, 1'b1, text("hb")), a_start + 40));
    expect_drop(3);
    mark_lanes();
    expect_frame(3, 1'b1, first, n, whole);
    if (whole) expect_frame(0, 1'b1, second, n + 2, 1'b1);
    else       expect_frame(3, 1'b0, second, n + 2, 1'b1);

    wait_until(a_start - 40);
    check_lanes_held("before port A's copy of frame n");
    pass_fail(port_words[1].size() == 0, $sformatf("port B's pong is not read out ahead, %0d words left",
                                                   port_words[1].size()));
    check_register(R_EXPECTED_LO, 32'(n), "EXPECTED_LO before port A's copy of frame n");
    check_register(R_RETRIES, 1, "RETRIES before port A's copy of frame n");
    check_register(R_CONTROL_FRAMES, 0, "CONTROL_FRAMES before port A's copy of frame n");

    // Frame n + 2 on both ports once the pong is in order
    wait_until(a_start + 200);
    check_register(R_EXPECTED_LO, 32'(n + 2), "EXPECTED_LO after the pong");
    check_register(R_CONTROL_FRAMES, 1, "CONTROL_FRAMES after the pong");
    t = now();
    void'(put(1, datagram(n + 2, whole ? 1 : 0, 1'b1, second), t));
    void'(put(0, datagram(n + 2, whole ? 1 : 0, 1'b1, second), t + 40));

    wait_quiet();
    check_lanes();
    check_lane_words();
    check_register(R_ACCEPTED, 10, "ACCEPTED");
    check_register(R_CONTROL_FRAMES, 1, "CONTROL_FRAMES");
    check_register(R_RETRIES, 1, "RETRIES");
    check_register(R_DUPLICATES, 9, "DUPLICATES");
    check_register(R_BAD_HEADS, 0, "BAD_HEADS");
    check_register(R_ABANDONED, 0, "ABANDONED");
    check_register(R_ORPHANS, 0, "ORPHANS");
    check_register(R_GAPS, 0, "GAPS");
    check_register(R_EXPECTED_LO, 32'(n + 3), "EXPECTED_LO");
  endtask

  // IDLE LANES
  // Every lane reports drained throughout, even while it takes words, so only the arbiter's
  // own view of a lane keeps a flag off it. The empty unit of lane 1 goes as a flag. Later
  // lane 0 holds a dropped start, which an empty abandon closes inside the lane.
  task automatic case_idle_lane_skip();
    int t, a_end, flags;
    bytes_t m0, m2, m3, m4, m5;
    begin_case("empty unit for a drained lane goes to the merge as a flag");
    lane_drained = '1;
    m0 = filler(16, 144);
    m2 = filler(40, 145);
    m3 = filler(24, 146);
    m4 = filler(100, 147);
    m5 = filler(20, 148);
    t = now();
    void'(put(0, datagram(64'd2900, 1, 1'b1, m0), t));
    void'(put(1, datagram(64'd2900, 1, 1'b1, m0), t + 40));
    void'(put(0, datagram(64'd2902, 1, 1'b1, m2), t + 60));
    void'(put(1, datagram(64'd2901, 9, 1'b1, text("hb")), t + 400));
    void'(put(1, datagram(64'd2902, 1, 1'b1, m2), t + 420));
    a_end = put(0, datagram(64'd2903, 1, 1'b1, m3), t + 500);
    void'(put(1, datagram(64'd2903, 1, 1'b1, m3), a_end + 30));
    void'(put(0, datagram(64'd2904, 1, 1'b1, m4), t + 700, 3, STATUS_FCS));
    void'(put(1, datagram(64'd2904, 1, 1'b1, m4), t + 720));
    a_end = put(0, datagram(64'd2905, 1, 1'b1, m5), t + 1100);
    void'(put(1, datagram(64'd2905, 1, 1'b1, m5), a_end + 30));
    expect_frame(0, 1'b1, m0, 64'd2900, 1'b1);
    expect_skip(1);
    expect_frame(2, 1'b1, m2, 64'd2902, 1'b1);
    expect_frame(3, 1'b1, m3, 64'd2903, 1'b1);
    expect_drop(0);
    expect_empty(0);
    expect_frame(1, 1'b1, m4, 64'd2904, 1'b1);
    expect_frame(2, 1'b1, m5, 64'd2905, 1'b1);

    wait_quiet();
    check_lanes();
    check_lane_words();
    flags = 0;
    for (int k = 0; k < NUM_LANES; k++)
      foreach (lane_got[k][i]) flags += int'(lane_got[k][i] == SKIP_TOKEN);
    pass_fail(flags == 1, $sformatf("%0d empty-unit flags, expected 1", flags));
    check_register(R_ACCEPTED, 6, "ACCEPTED");
    check_register(R_CONTROL_FRAMES, 1, "CONTROL_FRAMES");
    check_register(R_RETRIES, 1, "RETRIES");
    check_register(R_DUPLICATES, 4, "DUPLICATES");
    check_register(R_BAD_HEADS, 0, "BAD_HEADS");
    check_register(R_EXPECTED_LO, 2906, "EXPECTED_LO");
    lane_drained = '0;
  endtask

  // FIRST FRAME AFTER A CORE RESET
  // The first frame is cut through on a provisional E. The other port's copy is taken ahead
  // into a lane of its own, and a failed first frame passes E to it.
  task automatic case_first_bad_fcs();
    int t;
    bytes_t m0, m1;
    logic [31:0] state;
    bit acked;
    begin_case("first frame fails its FCS, other port holds a good copy");
    m0 = filler(120, 80);
    m1 = filler(30, 81);
    t = now();
    void'(put(0, datagram(64'd2000, 1, 1'b1, m0), t, 3, STATUS_FCS));
    void'(put(1, datagram(64'd2000, 1, 1'b1, m0), t + 20));
    void'(put(0, datagram(64'd2001, 1, 1'b1, m1), t + 400));
    void'(put(1, datagram(64'd2001, 1, 1'b1, m1), t + 420));
    expect_drop(0);
    expect_frame(0, 1'b1, m0, 64'd2000, 1'b1);
    expect_frame(1, 1'b1, m1, 64'd2001, 1'b1);
    while (lane_got[0].size() < 60 && cycle - t < 20000) @(negedge clk);
    pass_fail(lane_got[0].size() >= 60, "the first frame reached its lane");
    register_access(1'b0, R_STATE, 32'd0, state, acked);
    pass_fail(acked && state == 0, $sformatf("STATE reads %0d while E is provisional", state));
    pass_fail(dut.ahead_valid && dut.ahead_port == 1'b1 && dut.g_port[1].reader.state == 3'd4,
              "port B's copy is not taken ahead during the first transfer");
    wait_quiet();
    check_lanes();
    check_register(R_RETRIES, 1, "RETRIES");
    check_register(R_BAD_HEADS, 0, "BAD_HEADS");
    check_register(R_DUPLICATES, 1, "DUPLICATES");
    check_register(R_ACCEPTED, 2, "ACCEPTED");
    check_register(R_STATE, 1, "STATE");
    check_register(R_EXPECTED_LO, 2002, "EXPECTED_LO");
  endtask

  // The corrupted sequence lies far above the good copy, which must not become a duplicate.
  task automatic case_first_corrupt_high();
    int t;
    bytes_t m0, m1;
    begin_case("first frame's sequence corrupted far above, bad FCS");
    m0 = filler(90, 82);
    m1 = filler(14, 83);
    t = now();
    void'(put(0, datagram((64'd1 << 40) + 64'd700, 1, 1'b1, m0), t, 2, STATUS_FCS));
    void'(put(1, datagram(64'd700, 1, 1'b1, m0), t + 12));
    void'(put(0, datagram(64'd701, 1, 1'b1, m1), t + 300));
    void'(put(1, datagram(64'd701, 1, 1'b1, m1), t + 320));
    expect_drop(0);
    expect_frame(0, 1'b1, m0, 64'd700, 1'b1);
    expect_frame(1, 1'b1, m1, 64'd701, 1'b1);
    wait_quiet();
    check_lanes();
    check_register(R_RETRIES, 1, "RETRIES");
    check_register(R_DUPLICATES, 1, "DUPLICATES");
    check_register(R_BAD_HEADS, 0, "BAD_HEADS");
    check_register(R_GAPS, 0, "GAPS");
    check_register(R_ACCEPTED, 2, "ACCEPTED");
    check_register(R_EXPECTED_HI, 0, "EXPECTED_HI");
    check_register(R_EXPECTED_LO, 702, "EXPECTED_LO");
  endtask

  // stall 0: port A's link drops and the buffer closes the frame aborted; 1: the frame stalls
  task automatic case_first_port_lost(bit stall);
    int t;
    bytes_t m0, m1;
    begin_case(stall ? "first frame stalls mid-frame" : "first frame's port goes down mid-frame");
    write_register(R_STALL_TIMEOUT, 32'd40);
    m0 = filler(100, 84);
    m1 = filler(20, 85);
    t = now();
    if (stall) void'(put(0, datagram(64'd3000, 1, 1'b1, m0), t, 1, STATUS_GOOD, 8, 150));
    else       void'(put(0, datagram(64'd3000, 1, 1'b1, m0), t, 2, STATUS_ABORTED, -1, 0, 12));
    void'(put(1, datagram(64'd3000, 1, 1'b1, m0), t + 10));
    void'(put(0, datagram(64'd3001, 1, 1'b1, m1), t + 400));
    void'(put(1, datagram(64'd3001, 1, 1'b1, m1), t + 410));
    expect_drop(0);
    expect_frame(0, 1'b1, m0, 64'd3000, 1'b1);
    expect_frame(1, 1'b1, m1, 64'd3001, 1'b1);
    if (!stall) begin
      while (cycle < t + 20) @(negedge clk);
      port_up[0] = 1'b0;
      while (cycle < t + 300) @(negedge clk);
      port_up[0] = 1'b1;
    end
    wait_quiet();
    check_lanes();
    check_register(R_RETRIES, 1, "RETRIES");
    check_register(R_ACCEPTED, 2, "ACCEPTED");
    check_register(R_DUPLICATES, 1, "DUPLICATES");
    check_register(R_GAPS, 0, "GAPS");
    check_register(R_EXPECTED_LO, 3002, "EXPECTED_LO");
  endtask

  // Both heads settle in the same cycle, so the lower sequence goes first.
  task automatic case_first_same_cycle(bit b_lower);
    int t;
    bytes_t m0, m1;
    int low, high;
    begin_case(b_lower ? "first frames in the same cycle, B lower" : "first frames in the same cycle, A lower");
    low  = b_lower ? 1 : 0;
    high = 1 - low;
    m0 = filler(40, 86);
    m1 = filler(40, 87);
    t = now();
    void'(put(low, datagram(64'd5000, 1, 1'b1, m0), t));
    void'(put(high, datagram(64'd5001, 1, 1'b1, m1), t));
    void'(put(low, datagram(64'd5001, 1, 1'b1, m1), t + 40));
    expect_frame(0, 1'b1, m0, 64'd5000, 1'b1);
    expect_frame(1, 1'b1, m1, 64'd5001, 1'b1);
    wait_quiet();
    check_lanes();
    check_register(R_ACCEPTED, 2, "ACCEPTED");
    check_register(R_DUPLICATES, 1, "DUPLICATES");
    check_register(R_RETRIES, 0, "RETRIES");
    check_register(R_GAPS, 0, "GAPS");
    check_register(R_EXPECTED_LO, 5002, "EXPECTED_LO");
  endtask

  // COUNTER SWEEP
  // Duplicates and aborted frames that end inside their sequence number come as fast as the
  // readers allow, on both ports, while the counters are read without a pause.
  task automatic case_counter_burst();
    int t, reads, mismatches;
    bytes_t m;
    logic [31:0] value;
    bit acked;
    begin_case("counter events at the readers' full rate with counters read throughout");
    m = filler(10, 90);
    t = now();
    for (int i = 0; i < 30; i++)
      for (int p = 0; p < 2; p++) begin
        void'(put(p, datagram(64'd8000 + 64'(i), 9, 1'b1, m), t));
        void'(put(p, filler(4, i), t, 1, STATUS_ABORTED, -1, 0, 0));
      end
    reads = 0;
    mismatches = 0;
    while (port_words[0].size() != 0 || port_words[1].size() != 0) begin
      register_access(1'b0, reads % 2 ? R_BAD_HEADS : R_DUPLICATES, 32'd0, value, acked);
      if (!acked || value != shadow_read) mismatches++;
      reads++;
    end
    pass_fail(mismatches == 0, $sformatf("%0d of %0d counter reads differ from a flop counter", mismatches, reads));
    wait_quiet();
    check_lanes();
    pass_fail(reads > 10, $sformatf("only %0d counter reads during the burst", reads));
    pass_fail(pending_peak <= 15, $sformatf("a pending count reached %0d", pending_peak));
    $display("counter burst: %0d reads, pending peak %0d", reads, pending_peak);
    check_register(R_CONTROL_FRAMES, 30, "CONTROL_FRAMES");
    check_register(R_ACCEPTED, 30, "ACCEPTED");
    check_register(R_DUPLICATES, 30, "DUPLICATES");
    check_register(R_BAD_HEADS, 60, "BAD_HEADS");
    check_register(R_EXPECTED_LO, 8030, "EXPECTED_LO");
  endtask

  // Back-to-back 256-byte frames with every lane ready must move at least three bytes a cycle.
  task automatic case_rate();
    int t, first_cycle, total;
    bytes_t m;
    begin_case("transfer rate");
    ready_percent = 100;
    m = filler(256, 60);
    t = now();
    for (int i = 0; i < 16; i++) begin
      void'(put(0, datagram(64'd1200 + 64'(i), 2, 1'b1, m), t));
      expect_frame(i % 4, 1'b1, m, 64'd1200 + 64'(i), 1'b1);
    end
    while (lane_got[0].size() == 0 && cycle - t < 20000) @(negedge clk);
    pass_fail(lane_got[0].size() != 0, "the first frame reached its lane");
    first_cycle = cycle;
    wait_quiet();
    total = last_lane_cycle - first_cycle;
    check_lanes();
    $display("rate: %0d bytes in %0d cycles", 16 * 256, total);
    pass_fail(16 * 256 >= 3 * total, $sformatf("%0d bytes took %0d cycles", 16 * 256, total));
    ready_percent = 70;
  endtask

  // SNAPSHOT REQUESTS
  function automatic bytes_t request_frame(int number, logic [NUM_SYMBOLS-1:0] map,
                                           logic [63:0] first, logic [63:0] after);
    bytes_t b;
    logic [47:0] dst, src;
    logic [31:0] sum;
    logic [15:0] header[10];
    int stale;
    dst = 48'h02_00_5E_10_20_30;
    src = 48'h02_AB_CD_EF_01_02;
    stale = 0;
    for (int i = 0; i < NUM_SYMBOLS; i++) stale += int'(map[i]);
    header = '{16'h4500, 16'd116, 16'(number), 16'h4000, 16'h4011, 16'h0000,
               16'hC0A8, 16'h0A02, 16'hC0A8, 16'h0A01};
    sum = 0;
    foreach (header[i]) sum += 32'(header[i]);
    while (sum[31:16] != 0) sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    header[5] = ~sum[15:0];
    for (int i = 5; i >= 0; i--) b.push_back(dst[8*i +: 8]);
    for (int i = 5; i >= 0; i--) b.push_back(src[8*i +: 8]);
    b.push_back(8'h08);
    b.push_back(8'h00);
    foreach (header[i]) begin
      b.push_back(header[i][15:8]);
      b.push_back(header[i][7:0]);
    end
    b.push_back(8'h9C); b.push_back(8'h41);
    b.push_back(8'h9C); b.push_back(8'h40);
    b.push_back(8'h00); b.push_back(8'd96);
    b.push_back(8'h00); b.push_back(8'h00);
    b.push_back(8'h46); b.push_back(8'h52);
    b.push_back(8'(stale >> 8)); b.push_back(8'(stale));
    for (int i = 3; i >= 0; i--) b.push_back(8'(number >> (8 * i)));
    for (int i = 7; i >= 0; i--) b.push_back(first[8*i +: 8]);
    for (int i = 7; i >= 0; i--) b.push_back(after[8*i +: 8]);
    for (int k = 0; k < 64; k++) b.push_back(map[8*k +: 8]);
    return b;
  endfunction

  task automatic check_request(int index, int port, int number, logic [NUM_SYMBOLS-1:0] map,
                               logic [63:0] first, logic [63:0] after);
    bytes_t want, seen;
    bit ok;
    string why;
    if (index >= request_order.size()) begin
      pass_fail(1'b0, $sformatf("request %0d never sent", index));
      return;
    end
    ok = request_order[index] == port;
    why = $sformatf("request %0d went out on port %0d", index, request_order[index]);
    if (ok) begin
      seen = request_frames[port].pop_front();
      want = request_frame(number, map, first, after);
      ok = seen.size() == want.size();
      why = $sformatf("request %0d is %0d bytes, expected %0d", index, seen.size(), want.size());
      for (int i = 0; ok && i < want.size(); i++)
        if (seen[i] !== want[i]) begin
          ok = 1'b0;
          why = $sformatf("request %0d byte %0d is %02h, expected %02h", index, i, seen[i], want[i]);
        end
    end
    pass_fail(ok, why);
  endtask

  task automatic case_requests();
    int t, sent;
    logic [NUM_SYMBOLS-1:0] map;
    bytes_t m;
    begin_case("snapshot requests");
    write_register(R_REQ_DST_MAC_HI, 32'h0200);
    write_register(R_REQ_DST_MAC_LO, 32'h5E10_2030);
    write_register(R_REQ_SRC_MAC_HI, 32'h02AB);
    write_register(R_REQ_SRC_MAC_LO, 32'hCDEF_0102);
    write_register(R_REQ_SRC_IP, 32'hC0A8_0A02);
    write_register(R_REQ_DST_IP, 32'hC0A8_0A01);
    write_register(R_REQ_PORTS, 32'h9C41_9C40);
    write_register(R_REQUEST_INTERVAL, 32'd300);
    request_order = {};
    request_frames[0] = {};
    request_frames[1] = {};

    port_up[1] = 1'b0;
    m = filler(10, 50);
    t = now();
    void'(put(0, datagram(64'd1100, 1, 1'b1, m), t));
    void'(put(0, datagram(64'd1105, 1, 1'b1, m), t + 30));
    expect_frame(0, 1'b1, m, 64'd1100, 1'b1);
    expect_gap(1, 64'd1105);
    expect_frame(2, 1'b1, m, 64'd1105, 1'b1);
    wait_quiet();
    check_lanes();
    port_up[1] = 1'b1;

    map = '0;
    map[0] = 1'b1;
    map[9] = 1'b1;
    map[37] = 1'b1;
    map[256] = 1'b1;
    map[511] = 1'b1;
    t = cycle;
    stale_map = map;
    while (cycle < t + 1000) @(negedge clk);
    port_up[1] = 1'b0;
    while (cycle < t + 1650) @(negedge clk);
    stale_map = '0;
    while (cycle < t + 2500) @(negedge clk);

    sent = request_order.size();
    pass_fail(sent == 6, $sformatf("%0d requests sent, expected 6", sent));
    for (int i = 0; i < 6; i++)
      check_request(i, i < 4 ? i % 2 : 0, i + 1, map, 64'd1101, 64'd1105);
    check_register(R_REQUESTS, 6, "REQUESTS");
  endtask

  // MAIN
  initial begin
    for (int p = 0; p < 2; p++) port_free[p] = 0;
    clear_lanes();
    repeat (3) @(negedge clk);
    por_core = 1'b0;

    case_duplicates(1'b0);
    case_duplicates(1'b1);
    case_bad_copy();
    case_corrupted_sequence();
    case_port_lost();
    case_stall();
    case_gap_both();
    case_gap_timeout();
    case_dropped_start_gap();
    case_fragment_gap();
    case_control_frames();
    case_control_both();
    case_masked();
    case_errors();
    case_core_reset();
    case_ahead(0);
    case_ahead(1);
    case_ahead(2);
    case_ahead_open_message();
    case_both_copies_fail();
    case_ahead_header_fails();
    case_first_frame_far_copy();
    case_first_frame_fails_twice();
    case_promoted_start_fails();
    case_ahead_after_promoted_fail();
    case_first_bad_fcs();
    case_first_corrupt_high();
    case_first_port_lost(1'b0);
    case_first_port_lost(1'b1);
    case_first_same_cycle(1'b0);
    case_first_same_cycle(1'b1);
    case_counter_burst();
    case_rate();
    case_requests();
    case_ended_frame_end();
    case_ended_ping();
    case_two_ended(1'b1);
    case_two_ended(1'b0);
    case_ended_continuation(1'b1);
    case_ended_open_message();
    case_ended_gap();
    case_ended_in_order_fails();
    case_idle_lane_skip();
    case_ended_continuation(1'b0);
    case_three_ended(1'b0, 1'b0);
    case_three_ended(1'b0, 1'b1);
    case_three_ended(1'b1, 1'b0);
    case_three_ended(1'b1, 1'b1);
    case_control_behind_failed_start(1'b0);
    case_control_behind_failed_start(1'b1);
    case_ahead_skips_open_message();

    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0) $fatal(1, "arbiter unit test failed");
    $finish;
  end

endmodule
