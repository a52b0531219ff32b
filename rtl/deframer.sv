// WebSocket header parse, payload unmasking and header strip for one frame at a time.
module deframer
  import fh_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clear,                 // next frame, or the current one abandoned

  input  logic [15:0] frame_length,          // UDP payload bytes, sequence number included
  input  logic [35:0] in_data,               // port buffer words after the sequence number
  input  logic        in_valid,
  output logic        in_ready,

  output logic        item_valid,
  input  logic        item_pop,
  output logic [1:0]  item_kind,
  output logic [2:0]  item_bytes,            // payload bytes, 0 to 4, first in [31:24]
  output logic [31:0] item_data,
  output logic        item_good,             // end item: frame status good

  output logic        header_done,
  output logic        header_checked,        // length_error valid, a cycle after header_done
  output logic        fin,
  output logic [3:0]  opcode,
  output logic        rsv_error,
  output logic        length_error,
  output logic        extended_length        // 7-bit length above 125
);

  localparam logic [1:0] ITEM_HEADER = 2'd0;
  localparam logic [1:0] ITEM_DATA   = 2'd1;
  localparam logic [1:0] ITEM_END    = 2'd2;

  logic [1:0]  word_index;
  logic [31:0] header_words [3];
  logic [31:0] mask_pattern;

  logic [1:0]  kind;
  logic [2:0]  word_bytes;
  logic [31:0] word;
  assign kind       = in_data[35:34];
  assign word_bytes = {1'b0, in_data[33:32]} + 3'd1;
  assign word       = in_data[31:0];

  // HEADER VIEW
  logic [127:0] header_bits;
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (i == int'(word_index)) header_bits[127-32*i -: 32] = word;
      else if (i < 3)            header_bits[127-32*i -: 32] = header_words[i];
      else                       header_bits[127-32*i -: 32] = '0;
    end
  end

  function automatic logic [7:0] header_byte(input logic [127:0] bits, input int k);
    return bits[127-8*k -: 8];
  endfunction

  logic [7:0] byte0, byte1;
  logic [6:0] length7;
  logic       masked;
  assign byte0   = header_byte(header_bits, 0);
  assign byte1   = header_byte(header_bits, 1);
  assign length7 = byte1[6:0];
  assign masked  = byte1[7];

  function automatic logic [3:0] length_of(input logic [7:0] second_byte);
    logic [3:0] length;
    length = 4'd2;
    if (second_byte[6:0] == 7'd126)      length = length + 4'd2;
    else if (second_byte[6:0] == 7'd127) length = length + 4'd8;
    if (second_byte[7])                  length = length + 4'd4;
    return length;
  endfunction

  logic [3:0] header_length;
  logic       payload_offset;                // payload starts at byte 2 of the last header word
  assign header_length  = length_of(byte1);
  assign payload_offset = header_length[1];

  // LAST HEADER WORD
  // The header can end in word 0 only when it is unmasked and has no 64-bit length. Word 0 is
  // decoded from the input and later words from the stored word 0, so the input word passes
  // through only a short decode on its way to the item valid flag.
  logic [3:0] stored_length, stored_last_byte;
  logic       ends_in_first, ends_in_later;
  assign stored_length    = length_of(header_words[0][23:16]);
  assign stored_last_byte = stored_length - 4'd1;
  assign ends_in_first    = !word[23] && (word[22:16] == 7'd126 ? word_bytes == 3'd4
                                        : word[22:16] != 7'd127 && word_bytes >= 3'd2);
  assign ends_in_later    = word_index == stored_last_byte[3:2] && word_bytes > {1'b0, stored_last_byte[1:0]};

  // LENGTH CHECK
  logic [15:0] payload_length;
  logic        payload_high;
  always_comb begin
    payload_length = {9'd0, length7};
    payload_high   = 1'b0;
    if (length7 == 7'd126) begin
      payload_length = {header_byte(header_bits, 2), header_byte(header_bits, 3)};
    end else if (length7 == 7'd127) begin
      payload_length = {header_byte(header_bits, 8), header_byte(header_bits, 9)};
      payload_high   = |header_bits[127-16 -: 48];
    end
  end

  // The length sum is checked a cycle after the header word, from registered fields. The 8
  // bytes of the sequence number are added to the header length, where they cost no adder.
  logic [15:0] payload_length_seen;
  logic [4:0]  header_length_seen;           // header bytes and the sequence number
  logic        payload_high_seen;
  logic [16:0] total_length;
  assign total_length = {1'b0, payload_length_seen} + {12'd0, header_length_seen};

  // MASKING KEY
  logic [31:0] key;
  always_comb begin
    if (length7 == 7'd126)      key = header_bits[127-32 -: 32];
    else if (length7 == 7'd127) key = header_bits[127-80 -: 32];
    else                        key = header_bits[127-16 -: 32];
  end

  // Payload bytes after a 2-mod-4 header sit at word positions 2, 3, 0, 1, so the key is rotated once.
  logic [31:0] pattern;
  always_comb begin
    if (!masked)             pattern = '0;
    else if (payload_offset) pattern = {key[15:0], key[31:16]};
    else                     pattern = key;
  end

  logic header_word;
  assign header_word = !header_done && kind == PB_DATA
                       && (word_index == 2'd0 ? ends_in_first : ends_in_later);

  logic [15:0] header_payload;
  assign header_payload = word[15:0] ^ pattern[15:0];

  // ITEM STAGE
  assign in_ready = !item_valid || item_pop;

  logic accept;
  assign accept = in_valid && in_ready;

  // CONTROL FLAGS
  // A clear reaches only these flags. The fields below are read only behind item_valid or
  // header_done, and each reloads before it is read again, so the clear stays off their wide
  // reset net.
  always_ff @(posedge clk_core) begin
    if (rst_core || clear) begin
      item_valid     <= 1'b0;
      word_index     <= '0;
      header_done    <= 1'b0;
      header_checked <= 1'b0;
      length_error   <= 1'b0;
    end else begin
      header_checked <= header_done;
      length_error   <= header_done && (payload_high_seen || total_length != {1'b0, frame_length});

      if (item_pop) item_valid <= 1'b0;
      if (accept)   item_valid <= kind == PB_END || header_done || header_word;

      if (accept && !header_done) begin
        header_done <= header_word;
        word_index  <= word_index + 2'd1;
      end
    end
  end

  // ITEM AND HEADER FIELDS
  // The item fields load on every accepted word, so that the header decode reaches only
  // the valid and done flags. The header fields load from every word on offer until the
  // header is done, whether or not it is taken, because a word that waits is offered again.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      item_kind           <= ITEM_DATA;
      item_bytes          <= '0;
      item_data           <= '0;
      item_good           <= 1'b0;
      mask_pattern        <= '0;
      fin                 <= 1'b0;
      opcode              <= '0;
      rsv_error           <= 1'b0;
      extended_length     <= 1'b0;
      payload_length_seen <= '0;
      header_length_seen  <= '0;
      payload_high_seen   <= 1'b0;
      for (int i = 0; i < 3; i++) header_words[i] <= '0;
    end else begin
      if (accept) begin
        item_good <= word[0];
        if (kind == PB_END) begin
          item_kind  <= ITEM_END;
          item_bytes <= '0;
        end else if (header_done) begin
          item_kind  <= ITEM_DATA;
          item_bytes <= word_bytes;
        end else begin
          item_kind  <= ITEM_HEADER;
          item_bytes <= payload_offset ? word_bytes - 3'd2 : 3'd0;
        end
        item_data <= header_done ? word ^ mask_pattern : {header_payload, 16'd0};
      end

      if (in_valid && !header_done) begin
        mask_pattern        <= pattern;
        fin                 <= byte0[7];
        opcode              <= byte0[3:0];
        rsv_error           <= |byte0[6:4];
        extended_length     <= length7 > 7'd125;
        payload_length_seen <= payload_length;
        header_length_seen  <= 5'(header_length) + 5'd8;
        payload_high_seen   <= payload_high;
        if (word_index < 2'd3) header_words[word_index] <= word;
      end
    end
  end

endmodule
