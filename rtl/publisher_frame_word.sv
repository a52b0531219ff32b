// One 32-bit word of a publish frame, selected by its index.
module publisher_frame_word
  import fh_pkg::*;
#(
  parameter int LEVEL_W = PUB_LEVELS * (PRICE_W + QTY_W)
) (
  input  logic [5:0]         index,

  input  logic [47:0]        dst_mac,
  input  logic [47:0]        src_mac,
  input  logic [31:0]        src_ip,
  input  logic [31:0]        dst_ip,
  input  logic [31:0]        ports,
  input  logic [7:0]         ttl,
  input  logic [15:0]        frame_number,   // IPv4 identification and payload frame counter
  input  logic [15:0]        checksum,

  input  logic [SYM_W-1:0]   symbol,
  input  logic [6:0]         flags,
  input  logic [15:0]        merged,
  input  logic [SEQ_W-1:0]   sequence_number,
  input  logic [4:0]         bid_count,
  input  logic [4:0]         ask_count,
  input  logic [LEVEL_W-1:0] bid_levels,
  input  logic [LEVEL_W-1:0] ask_levels,

  output logic [31:0]        word
);

  localparam int FRAME_BYTES = 144;            // 142 bytes and two bytes of padding
  localparam int FIRST_LEVEL_HALF = 31;        // level data starts at byte 62

  // FRAME IMAGE
  // Byte 0 sits in the top bits so that word k is bytes 4k to 4k+3.
  logic [8*FRAME_BYTES-1:0] image;
  logic [2*LEVEL_W-1:0]     level_bytes;

  always_comb begin
    for (int i = 0; i < PUB_LEVELS; i++) begin
      level_bytes[2*LEVEL_W-1-64*i -: 64]              = bid_levels[64*i +: 64];
      level_bytes[2*LEVEL_W-1-64*(i+PUB_LEVELS) -: 64] = ask_levels[64*i +: 64];
    end

    image = {
      dst_mac, src_mac, 16'h0800,                                // Ethernet
      8'h45, 8'h00, 16'd128, frame_number, 16'h4000, ttl, 8'd17,  // IPv4
      checksum, src_ip, dst_ip,
      ports, 16'd108, 16'h0000,                                  // UDP
      16'h4642, 7'd0, symbol, 9'd0, flags, merged,               // payload
      sequence_number, 3'd0, bid_count, 3'd0, ask_count, frame_number,
      level_bytes,
      16'h0000
    };
  end

  // EMPTY LEVEL MASK
  // A side cleared without a book result keeps its old level words in RAM,
  // so every level at or beyond the side's count is sent as zero.
  function automatic logic half_kept(logic [6:0] half, logic [4:0] bids, logic [4:0] asks);
    logic [4:0] level;
    if (half < 7'(FIRST_LEVEL_HALF) || half >= 7'(FIRST_LEVEL_HALF + 4 * 2 * PUB_LEVELS))
      return 1'b1;
    level = 5'((half - 7'(FIRST_LEVEL_HALF)) >> 2);
    if (level < 5'(PUB_LEVELS))
      return level < bids;
    return level - 5'(PUB_LEVELS) < asks;
  endfunction

  logic keep_high, keep_low;
  assign keep_high = half_kept({index, 1'b0}, bid_count, ask_count);
  assign keep_low  = half_kept({index, 1'b1}, bid_count, ask_count);

  assign word = image[8*FRAME_BYTES-1-32*index -: 32] & {{16{keep_high}}, {16{keep_low}}};

endmodule
