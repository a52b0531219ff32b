// Transmit MAC: preamble, SFD, padding, FCS and gap around frames from a frame FIFO.
module eth_tx_mac
  import fh_pkg::*;
(
  input  logic            clk_tx,
  input  logic            rst_tx,

  input  logic [FF_W-1:0] rd_data,      // {sof, eof, nbytes_m1, data}
  input  logic            rd_valid,
  output logic            rd_ready,

  output logic            tx_en,
  output logic            tx_er,
  output logic [7:0]      tx_data,

  output logic            sent,
  output logic            cut
);

  localparam int MIN_BYTES = 60;
  localparam int MAX_BYTES = 1514;
  localparam int GAP_BYTES = 12;

  function automatic logic [31:0] crc32_next(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  typedef enum logic [2:0] {GAP, IDLE, PREAMBLE, DATA, PAD, FCS} state_t;

  state_t      state;
  logic [3:0]  count;           // gap, preamble and FCS byte counter
  logic [10:0] length;          // frame bytes sent so far
  logic        at_limit;        // length is MAX_BYTES - 1
  logic [31:0] crc;
  logic [31:0] word;
  logic [1:0]  word_left;       // bytes left in word after the current one
  logic        word_last;       // word carries eof
  logic        have_word;
  logic        underflow;
  logic        in_frame;
  logic [7:0]  frame_byte;
  logic        next_word;       // a word is taken in DATA this cycle, kept as a register
  logic        next_is_start;
  logic        give_up;
  logic        preamble_end;    // the SFD cycle, decoded a cycle ahead
  logic        start_held;      // word holds the first word of the next frame

  assign in_frame = state == PREAMBLE || state == DATA || state == PAD || state == FCS;

  // READ CONTROL
  // The next word is taken on the cycle its predecessor's last byte leaves. rd_ready drives
  // the enables of the FIFO's block RAM, far away, so it comes from registers only: it never
  // looks at rd_data, and next_word is worked out a cycle ahead. A frame's first word is
  // therefore taken when it is seen and held in word until the preamble has gone out.
  always_ff @(posedge clk_tx)
    if (rst_tx)
      next_word <= 1'b0;
    else if (preamble_end)
      next_word <= word_left == 2'd0 && !word_last;
    else if (state != DATA || give_up)
      next_word <= 1'b0;
    else if (next_word)
      next_word <= !rd_valid || (rd_data[33:32] == 2'd0 && !rd_data[34]);
    else
      next_word <= word_left == 2'd1 && !word_last;

`ifndef SYNTHESIS
  always @(posedge clk_tx)
    if (!rst_tx)
      assert (next_word == (state == DATA && (!have_word || (word_left == 2'd0 && !word_last))))
      else $fatal(1, "eth_tx_mac: next_word %0b disagrees with the word state", next_word);
`endif

  // A frame left unfinished by a core reset is closed with TX_ER when the next frame's first
  // word shows up or the length limit is reached, so the port never jabbers.
  assign next_is_start = rd_valid && rd_data[35];
  assign give_up       = next_word && (next_is_start || at_limit);

  assign rd_ready = !rst_tx && (next_word || (state == IDLE && !start_held));

  assign frame_byte = have_word ? word[31:24] : 8'h00;

  // SEQUENCE
  always_ff @(posedge clk_tx)
    preamble_end <= !rst_tx && state == PREAMBLE && count == 4'd6;

  // count is read only in GAP, PREAMBLE and FCS and is held at zero elsewhere, so that
  // rd_data, which comes from the FIFO's block RAM, never reaches its enable.
  always_ff @(posedge clk_tx)
    if (rst_tx || !(state == GAP || state == PREAMBLE || state == FCS) || (state == FCS && count == 4'd3))
      count <= '0;
    else
      count <= count + 4'd1;

  always_ff @(posedge clk_tx) begin
    sent <= 1'b0;
    cut  <= rst_tx && in_frame;

    if (rst_tx) begin
      state      <= GAP;
      start_held <= 1'b0;
      tx_en      <= 1'b0;
      tx_er      <= 1'b0;
      tx_data    <= '0;
    end else begin
      tx_en <= 1'b0;
      tx_er <= 1'b0;

      case (state)
        // The cycle spent in IDLE is the last gap byte.
        GAP:
          if (count == 4'(GAP_BYTES - 2)) state <= IDLE;

        IDLE:
          if (start_held || next_is_start) begin
            state      <= PREAMBLE;
            start_held <= 1'b1;
          end

        PREAMBLE: begin
          tx_en   <= 1'b1;
          tx_data <= preamble_end ? 8'hD5 : 8'h55;
          if (preamble_end) begin
            state      <= DATA;
            length     <= '0;
            at_limit   <= 1'b0;
            crc        <= '1;
            underflow  <= 1'b0;
            have_word  <= 1'b1;
            start_held <= 1'b0;
          end
        end

        DATA: begin
          tx_en     <= 1'b1;
          tx_er     <= underflow || !have_word;
          tx_data   <= frame_byte;
          crc       <= crc32_next(crc, frame_byte);
          length    <= length + 11'd1;
          at_limit  <= length == 11'(MAX_BYTES - 2);
          underflow <= underflow || !have_word;
          if (give_up) begin
            underflow  <= 1'b1;
            state      <= FCS;
            start_held <= next_is_start;
          end else if (next_word) begin
            have_word <= rd_valid;
          end else begin
            word      <= {word[23:0], 8'h00};
            word_left <= word_left - 2'd1;
          end
          if (have_word && word_left == 2'd0 && word_last) begin
            if (length < 11'(MIN_BYTES - 1)) state <= PAD;
            else                             state <= FCS;
          end
        end

        PAD: begin
          tx_en   <= 1'b1;
          tx_er   <= underflow;
          tx_data <= 8'h00;
          crc     <= crc32_next(crc, 8'h00);
          length  <= length + 11'd1;
          if (length == 11'(MIN_BYTES - 1)) state <= FCS;
        end

        FCS: begin
          tx_en   <= 1'b1;
          tx_er   <= underflow;
          tx_data <= ~crc[8 * count[1:0] +: 8];
          if (count == 4'd3) begin
            state <= GAP;
            sent  <= 1'b1;
          end
        end

        default: state <= GAP;
      endcase

      // Every word taken is loaded, whatever the state, so the load shares its enable with
      // the FIFO. A word that nobody needs (dropped in IDLE, or missing) is never used.
      if (rd_ready) begin
        word      <= rd_data[31:0];
        word_left <= rd_data[33:32];
        word_last <= rd_data[34];
      end
    end
  end

endmodule
