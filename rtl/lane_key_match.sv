// Role of every closed string, by a hash probe of the key table and a compare of its bytes.
module lane_key_match
  import fh_pkg::*;
  import lane_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         enable,
  // the tokenizer's input, a step ahead of in
  input  logic         ahead_save,   // frame start
  input  logic         ahead_restore,   // frame drop
  input  logic [1:0]   ahead_open,   // opening quote, per slot
  input  logic [1:0]   ahead_byte,   // string byte, per slot
  input  logic [15:0]  ahead_data,   // slot 0 in 15:8
  input  step_t        in,
  output step_t        out,
  output logic [1:0][EV_COUNT-1:0] out_events,   // out's slot kinds, one-hot
  output logic [1:0]   out_at_top,   // out's slot event leaves depth 0

  output logic                 table_read,
  output logic [KT_SLOT_W-1:0] table_slot,
  input  key_row_t             table_row
);

  typedef struct packed {
    logic       in_string;
    logic [4:0] index;
    logic [4:0] index_next;    // index plus one, saturating
    logic [4:0] index_after;   // index plus two, saturating
  } position_t;

  localparam position_t OPENED = {1'b1, 5'd0, 5'd1, 5'd2};   // in a string at index 0

  function automatic logic is_open(input logic [3:0] kind);
    return kind == EV_KEY_OPEN || kind == EV_STR_OPEN;
  endfunction

  function automatic logic is_byte(input logic [3:0] kind);
    return kind == EV_KEY_BYTE || kind == EV_STR_BYTE;
  endfunction

  function automatic logic is_close(input logic [3:0] kind);
    return kind == EV_KEY_CLOSE || kind == EV_STR_CLOSE;
  endfunction

  function automatic logic [4:0] count_up(input logic [4:0] n);
    return (n == 5'd31) ? n : n + 5'd1;
  endfunction

  logic data_step;
  logic open0, open1, byte0, byte1, close0, close1;

  assign data_step = in.valid && !in.control;
  assign open0     = data_step && is_open(in.slot[0].kind);
  assign open1     = data_step && is_open(in.slot[1].kind);
  assign byte0     = data_step && is_byte(in.slot[0].kind);
  assign byte1     = data_step && is_byte(in.slot[1].kind);
  assign close0    = data_step && is_close(in.slot[0].kind);
  assign close1    = data_step && is_close(in.slot[1].kind);

  // BYTE POSITIONS
  // Both counts that a step can need are taken from the registered position, so the
  // slot kinds only select. After an opening quote in slot 0 and a byte in slot 1,
  // index_after is 3.
  position_t  position, position_saved, after0, after1;
  logic [4:0] plus_one, plus_two;

  assign plus_one = count_up(position.index_after);
  assign plus_two = count_up(plus_one);

  always_comb begin
    after0 = position;
    if (open0) begin
      after0 = OPENED;
    end else if (byte0) begin
      after0.in_string   = 1'b1;
      after0.index       = position.index_next;
      after0.index_next  = position.index_after;
      after0.index_after = plus_one;
    end else if (close0) begin
      after0.in_string = 1'b0;
    end

    after1 = after0;
    if (open1) begin
      after1 = OPENED;
    end else if (byte1) begin
      after1.in_string   = 1'b1;
      after1.index       = after0.index_next;
      after1.index_next  = after0.index_after;
      after1.index_after = open0 ? 5'd3 : byte0 ? plus_two : plus_one;
    end else if (close1) begin
      after1.in_string = 1'b0;
    end
  end

  logic frame_start, frame_drop;

  assign frame_start = in.valid && in.control && in.ctl == LI_FRAME_START;
  assign frame_drop  = in.valid && in.control && in.ctl == LI_FRAME_DROP;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      position       <= '0;
      position_saved <= '0;
    end else if (enable && in.valid) begin
      if (in.control) begin
        case (in.ctl)
          LI_MSG_START: begin
            position       <= '0;
            position_saved <= '0;
          end
          LI_FRAME_START: position_saved <= position;
          LI_FRAME_DROP:  position <= position_saved;
          LI_ABANDON, LI_GAP: position <= '0;
          LI_FRAME_END: if (in.word[0]) position <= '0;
          default: ;
        endcase
      end else begin
        position <= after1;
      end
    end
  end

  // HASH
  // The CRC runs a step ahead, on the tokenizer's input, where string bytes and quotes
  // already have their own tokens. When a string closes in the step at in, the CRC
  // register then holds the CRC of the whole string, and the table address comes
  // straight from that flop. The tokenizer passes these tokens on unchanged unless the
  // JSON is broken, and a wrong slot can only miss, because the name is compared.
  logic [15:0] crc, crc_saved, crc_after0, crc_after1;

  assign crc_after0 = ahead_open[0] ? CRC_START : ahead_byte[0] ? crc_byte(crc, ahead_data[15:8]) : crc;
  assign crc_after1 = ahead_open[1] ? CRC_START : ahead_byte[1] ? crc_byte(crc_after0, ahead_data[7:0]) : crc_after0;

  always_ff @(posedge clk_core) begin
    if (enable) begin
      if (ahead_save)
        crc_saved <= crc;
      crc <= ahead_restore ? crc_saved : crc_after1;
    end
  end

  // KEPT BYTES
  // Bytes at even positions come from one slot and those at odd positions from the other,
  // so each kept byte has a single source besides the checkpoint. A dropped frame can have
  // opened other strings over the bytes kept before it, so they are restored.
  logic [127:0] kept, kept_saved;
  logic [7:0]   even_byte, odd_byte;
  logic         swap;
  logic [15:0]  kept_write;

  assign swap      = byte0 ? position.index[0] : !after0.index[0];
  assign even_byte = swap ? in.slot[1].data : in.slot[0].data;
  assign odd_byte  = swap ? in.slot[0].data : in.slot[1].data;

  for (genvar j = 0; j < KEY_MAX_LEN; j++) begin : g_kept
    assign kept_write[j] = (byte0 && position.index == 5'(j)) || (byte1 && after0.index == 5'(j));

    always_ff @(posedge clk_core) begin
      if (enable) begin
        if (frame_drop)
          kept[127 - 8*j -: 8] <= kept_saved[127 - 8*j -: 8];
        else if (kept_write[j])
          kept[127 - 8*j -: 8] <= (j % 2 == 0) ? even_byte : odd_byte;
        if (frame_start)
          kept_saved[127 - 8*j -: 8] <= kept[127 - 8*j -: 8];
      end
    end
  end

  // LOOKUP
  // Slot h is read as the closing step enters, slot h + 1 a cycle later, and only strings
  // of 1 to 16 bytes are looked up. Valid JSON never closes two such strings in adjacent
  // steps, so a second close right behind a lookup, which only broken JSON gives, takes
  // no lookup and no role.
  logic [4:0] length_closed;
  logic       lookup;

  step_t                s1, s2, s3;
  logic                 s1_lookup, s2_lookup, s3_lookup;
  logic [4:0]           s1_length;
  logic [KT_SLOT_W-1:0] s1_second;

  assign length_closed = close0 ? position.index : after0.index;
  assign lookup        = (close0 || close1) && length_closed != 5'd0 && length_closed <= 5'd16 && !s1_lookup;

  assign table_read = enable;
  assign table_slot = s1_lookup ? s1_second : crc[KT_SLOT_W-1:0];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      s1        <= '0;
      s2        <= '0;
      s3        <= '0;
      s1_lookup <= 1'b0;
      s2_lookup <= 1'b0;
      s3_lookup <= 1'b0;
    end else if (enable) begin
      s1 <= in;
      s1.slot[0].index <= position.index;
      s1.slot[1].index <= after0.index;
      s1_lookup <= lookup;
      s2        <= s1;
      s2_lookup <= s1_lookup;
      s3        <= s2;
      s3_lookup <= s2_lookup;
    end
  end

  always_ff @(posedge clk_core) begin
    if (enable) begin
      s1_length <= length_closed;
      s1_second <= crc[KT_SLOT_W-1:0] + 1'b1;
    end
  end

  // NAME COMPARE
  // The kept bytes are copied once the closing step has left, since the next string can
  // write them from then on. Both slots are compared against that copy in turn.
  logic [127:0]         probe_name;
  logic [4:0]           probe_length;
  logic [KEY_MAX_LEN-1:0] probe_used;
  key_row_t             row;

  always_ff @(posedge clk_core) begin
    if (enable && s1_lookup) begin
      probe_name   <= kept;
      probe_length <= s1_length;
      for (int j = 0; j < KEY_MAX_LEN; j++)
        probe_used[j] <= 5'(j) < s1_length;
    end
  end

  always_ff @(posedge clk_core)
    if (enable)
      row <= table_row;

  logic [127:0]           row_name;
  logic [KEY_MAX_LEN-1:0] byte_equal;
  logic                   row_equal;

  assign row_name = row.name;

  for (genvar j = 0; j < KEY_MAX_LEN; j++) begin : g_compare
    assign byte_equal[j] = !probe_used[j] || row_name[127 - 8*j -: 8] == probe_name[127 - 8*j -: 8];
  end

  assign row_equal = row.length == probe_length && &byte_equal;

  // Two entries with one name take both slots, and the string gets the OR of their roles,
  // which keeps a priority choice out of this stage.
  logic [3:0] first_role, role;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      first_role <= KR_UNUSED;
    else if (enable)
      first_role <= (s2_lookup && row_equal) ? row.role : KR_UNUSED;
  end

  assign role = first_role | ((s3_lookup && row_equal) ? row.role : KR_UNUSED);

  // OUTPUT
  function automatic logic [EV_COUNT-1:0] one_hot(input logic [3:0] kind);
    logic [EV_COUNT-1:0] bits;
    bits = '0;
    bits[kind] = 1'b1;
    return bits;
  endfunction

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      out        <= '0;
      out_events <= '0;
      out_at_top <= '0;
    end else if (enable) begin
      out        <= s3;
      out.role   <= (is_close(s3.slot[0].kind) || is_close(s3.slot[1].kind)) ? role : KR_UNUSED;
      out_events <= {one_hot(s3.slot[1].kind), one_hot(s3.slot[0].kind)};
      out_at_top <= {s3.slot[1].depth == 6'd0, s3.slot[0].depth == 6'd0};
    end
  end

endmodule
