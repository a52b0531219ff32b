// Head reader for one port buffer: frame start, sequence number, skip and transfer.
module arbiter_port
  import fh_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic [35:0] pb_data,
  input  logic        pb_valid,
  output logic        pb_ready,
  input  logic        pb_status_valid,
  input  logic        pb_status_good,
  output logic        pb_status_pop,

  output logic        head_valid,            // start and sequence words read
  output logic [63:0] head_seq,
  output logic [15:0] head_length,           // UDP payload bytes, sequence number included
  output logic        head_status_valid,
  output logic        head_status_good,
  output logic        empty,                 // no head and nothing readable
  output logic        idle,                  // between frames and nothing readable

  input  logic        drop,                  // skip the held frame to its end word
  input  logic        take,                  // hand the held frame to the deframer
  input  logic        abort,                 // skip the rest of the frame in transfer

  output logic        in_transfer,
  output logic [35:0] xfer_data,
  output logic        xfer_valid,
  input  logic        xfer_ready,
  output logic        short_drop             // frame ended inside its sequence number
);

  typedef enum logic [2:0] {
    START, SEQ_HI, SEQ_LO, HELD, XFER, SKIP
  } state_t;

  state_t state;

  logic [1:0] kind;
  assign kind = pb_data[35:34];

  logic is_end;
  assign is_end = pb_valid && kind == PB_END;

  // READ CONTROL
  // Nothing is read during a core reset, so a start word cannot be lost to it.
  always_comb begin
    unique case (state)
      START, SEQ_HI,
      SEQ_LO, SKIP:         pb_ready = pb_valid;
      XFER:                 pb_ready = xfer_ready && !abort;
      default:              pb_ready = 1'b0;
    endcase
    if (rst_core) pb_ready = 1'b0;
  end

  assign pb_status_pop = pb_ready && is_end;

  assign in_transfer = state == XFER;
  assign xfer_data   = pb_data;
  assign xfer_valid  = state == XFER && pb_valid;

  assign head_valid        = state == HELD;
  assign head_status_valid = pb_status_valid;
  assign head_status_good  = pb_status_good;
  assign empty             = state != HELD && !pb_valid;
  assign idle              = state == START && !pb_valid;

  // FRAME STATE
  always_ff @(posedge clk_core) begin
    short_drop <= 1'b0;
    if (rst_core) begin
      state       <= START;
      head_seq    <= '0;
      head_length <= '0;
    end else begin
      unique case (state)
        // Words ahead of a start word are discarded, which also resynchronizes after a core reset.
        START:
          if (pb_valid && kind == PB_START) begin
            head_length <= pb_data[15:0];
            state       <= SEQ_HI;
          end

        SEQ_HI:
          if (pb_valid) begin
            head_seq[63:32] <= pb_data[31:0];
            if (kind == PB_END) begin
              short_drop <= 1'b1;
              state      <= START;
            end else begin
              state <= SEQ_LO;
            end
          end

        SEQ_LO:
          if (pb_valid) begin
            head_seq[31:0] <= pb_data[31:0];
            if (kind == PB_END) begin
              short_drop <= 1'b1;
              state      <= START;
            end else begin
              state <= HELD;
            end
          end

        HELD:
          if (drop)      state <= SKIP;
          else if (take) state <= XFER;

        XFER:
          if (abort)                      state <= SKIP;
          else if (is_end && xfer_ready)  state <= START;

        SKIP:
          if (is_end) state <= START;

        default:
          state <= START;
      endcase
    end
  end

endmodule
