// Snapshot request frames, sent on the feed ports while any symbol is stale.
module snapshot_requester
  import fh_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic [NUM_SYMBOLS-1:0] stale_map,
  input  logic        stale_settling,
  input  logic        port_a_up,
  input  logic        port_b_up,

  input  logic [31:0] request_interval,
  input  logic [47:0] dst_mac,
  input  logic [47:0] src_mac,
  input  logic [31:0] src_ip,
  input  logic [31:0] dst_ip,
  input  logic [31:0] ports,                 // source port in 31:16, destination in 15:0
  input  logic [63:0] gap_first,
  input  logic [63:0] gap_end,

  output logic [35:0] rq_a_data,
  output logic        rq_a_valid,
  input  logic        rq_a_ready,
  output logic [35:0] rq_b_data,
  output logic        rq_b_valid,
  input  logic        rq_b_ready,

  output logic        request_sent
);

  localparam logic [15:0] IP_TOTAL_LENGTH = 16'd116;   // 20 + 8 + 88
  localparam logic [15:0] UDP_LENGTH      = 16'd96;
  localparam logic [15:0] MAGIC           = 16'h4652;
  localparam int          LAST_WORD       = 32;        // 130 bytes, two in the last word

  typedef enum logic [1:0] {IDLE, COUNT, SEND} state_t;

  state_t                  state;
  logic [31:0]             timer;
  logic                    port;                       // 1 for B
  logic [NUM_SYMBOLS-1:0]  map;
  logic [3:0]              count_step;
  logic [9:0]              stale_count;
  logic [31:0]             number;
  logic [63:0]             first, after;
  logic [5:0]              word_index;

  // START CONDITION
  // The map comes from the publisher across the die, so its OR is taken a word at a time into
  // flops and the start sees the map a cycle late. A copy taken in that cycle can be empty,
  // and the first count step drops it.
  localparam int WORDS = NUM_SYMBOLS / 32;

  logic [WORDS-1:0] word_any;
  logic any_up, due, start, stale_any;

  always_ff @(posedge clk_core)
    for (int w = 0; w < WORDS; w++) word_any[w] <= |stale_map[32*w +: 32];

  assign stale_any = |word_any;
  assign any_up    = port_a_up || port_b_up;
  assign start     = state == IDLE && due && any_up && stale_any && !stale_settling;

  // MAP COPY
  // The copy is read only in COUNT and SEND, so it is loaded in every IDLE cycle and turned in
  // every COUNT cycle, and neither the start nor an empty first step reaches its enable. Every
  // map word has its own flops for the state that it needs, kept beside it, so that no single
  // net enables all 512 flops.
  logic             last, ready, advance, send_stays;
  logic             shift_next, send_next, turn_next;
  logic [WORDS-1:0] word_shift;                // state is not IDLE
  logic [WORDS-1:0] word_send;                 // state is SEND
  logic [WORDS-1:0] word_turn;                 // state is SEND, word_index 17 to 31

  assign send_stays = state == SEND && !(advance && last);
  assign shift_next = !rst_core && ((state == IDLE && start) || (state == COUNT && !(count_step == 4'd0 && !stale_any))
                                    || send_stays);
  assign send_next  = !rst_core && ((state == COUNT && count_step == 4'd15) || send_stays);
  assign turn_next  = !rst_core && state == SEND && (advance ? word_index >= 6'd16 && word_index < 6'd31
                                                             : word_index > 6'd16 && !last);

  for (genvar w = 0; w < WORDS; w++) begin : g_map
    (* keep *)
    always_ff @(posedge clk_core) begin
      word_shift[w] <= shift_next;
      word_send[w]  <= send_next;
      word_turn[w]  <= turn_next;
    end

    always_ff @(posedge clk_core)
      if (!word_send[w] || (word_turn[w] && ready))
        map[32*w +: 32] <= word_shift[w] ? map[32 * ((w + 1) % WORDS) +: 32] : stale_map[32*w +: 32];
  end

  // HEADER CHECKSUM
  // The sum starts from the constant header words (0x4500, 116, 0x4000, 0x4011) and takes one
  // variable word per count step. Two more steps fold the carries back in on the same adder.
  localparam logic [19:0] CONSTANT_SUM = 20'h0C585;

  logic [19:0] header_sum, sum_base, sum_addend;
  logic [15:0] sum_operand, checksum;
  always_comb begin
    unique case (count_step)
      4'd0:    sum_operand = number[15:0];
      4'd1:    sum_operand = src_ip[31:16];
      4'd2:    sum_operand = src_ip[15:0];
      4'd3:    sum_operand = dst_ip[31:16];
      4'd4:    sum_operand = dst_ip[15:0];
      default: sum_operand = '0;
    endcase
  end

  assign sum_base   = count_step <= 4'd4 ? header_sum : 20'(header_sum[15:0]);
  assign sum_addend = count_step <= 4'd4 ? 20'(sum_operand) : 20'(header_sum[19:16]);
  assign checksum   = ~header_sum[15:0];

  // STALE COUNT
  // A word's ones are counted in one step and added in the next, so the last word is added in
  // the first SEND cycle, well before word 11 carries the count.
  logic [5:0] word_ones, counted_ones;
  logic       ones_pending;
  always_comb begin
    word_ones = '0;
    for (int i = 0; i < 32; i++) word_ones = word_ones + 6'(map[i]);
  end

  // FRAME WORDS
  logic [31:0] word;
  always_comb begin
    unique case (word_index)
      6'd0:    word = dst_mac[47:16];
      6'd1:    word = {dst_mac[15:0], src_mac[47:32]};
      6'd2:    word = src_mac[31:0];
      6'd3:    word = 32'h0800_4500;
      6'd4:    word = {IP_TOTAL_LENGTH, number[15:0]};
      6'd5:    word = 32'h4000_4011;
      6'd6:    word = {checksum, src_ip[31:16]};
      6'd7:    word = {src_ip[15:0], dst_ip[31:16]};
      6'd8:    word = {dst_ip[15:0], ports[31:16]};
      6'd9:    word = {ports[15:0], UDP_LENGTH};
      6'd10:   word = {16'd0, MAGIC};
      6'd11:   word = {6'd0, stale_count, number[31:16]};
      6'd12:   word = {number[15:0], first[63:48]};
      6'd13:   word = first[47:16];
      6'd14:   word = {first[15:0], after[63:48]};
      6'd15:   word = after[47:16];
      6'd16:   word = {after[15:0], map[7:0], map[15:8]};
      6'd32:   word = {map[23:16], map[31:24], 16'd0};
      default: word = {map[23:16], map[31:24], map[39:32], map[47:40]};
    endcase
  end

  assign last    = word_index == 6'(LAST_WORD);
  assign ready   = port ? rq_b_ready : rq_a_ready;
  assign advance = !rst_core && state == SEND && ready;

  logic [35:0] frame_word;
  assign frame_word = {word_index == 6'd0, last, last ? 2'd1 : 2'd3, word};

  assign rq_a_data  = frame_word;
  assign rq_b_data  = frame_word;
  assign rq_a_valid = !rst_core && state == SEND && !port;
  assign rq_b_valid = !rst_core && state == SEND && port;

  // SEQUENCING
  always_ff @(posedge clk_core) begin
    request_sent <= 1'b0;
    if (rst_core) begin
      state       <= IDLE;
      timer       <= '1;
      due         <= 1'b1;
      port        <= 1'b1;
      count_step  <= '0;
      stale_count <= '0;
      ones_pending <= 1'b0;
      number      <= '0;
      first       <= '0;
      after       <= '0;
      header_sum  <= '0;
      word_index  <= '0;
    end else begin
      // An empty map leaves the interval elapsed, so the first request after the
      // map turns non-empty goes out at once.
      if (!stale_any)        timer <= '1;
      else if (timer != '1)  timer <= timer + 32'd1;
      due <= timer >= request_interval;

      counted_ones <= word_ones;
      ones_pending <= state == COUNT;
      if (ones_pending) stale_count <= stale_count + 10'(counted_ones);

      unique case (state)
        IDLE:
          if (start) begin
            timer       <= '0;
            number      <= number + 32'd1;
            first       <= gap_first;
            after       <= gap_end;
            stale_count <= '0;
            count_step  <= '0;
            header_sum  <= CONSTANT_SUM;
            port        <= port_a_up && port_b_up ? !port : port_b_up;
            state       <= COUNT;
          end

        // The map only ever rotates by one word, so a full count leaves it where it started.
        COUNT: if (count_step == 4'd0 && !stale_any) begin
          number <= number - 32'd1;
          timer  <= '1;
          state  <= IDLE;
        end else begin
          count_step  <= count_step + 4'd1;
          if (count_step <= 4'd6) header_sum <= sum_base + sum_addend;
          if (count_step == 4'd15) begin
            word_index <= '0;
            state      <= SEND;
          end
        end

        SEND:
          if (advance) begin
            word_index <= word_index + 6'd1;
            if (last) begin
              request_sent <= 1'b1;
              state        <= IDLE;
            end
          end

        default: state <= IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk_core)
    if (!rst_core)
      assert (word_shift == {WORDS{state != IDLE}} && word_send == {WORDS{state == SEND}}
              && word_turn == {WORDS{state == SEND && word_index > 6'd16 && !last}})
      else $fatal(1, "snapshot_requester: map word flags disagree with the state");
`endif

endmodule
