// Receive MAC: preamble and SFD, FCS check, in-band status.
module eth_rx_mac
  import fh_pkg::*;
(
  input  logic       clk_rx,
  input  logic       rst_rx,

  input  logic       rx_dv,
  input  logic       rx_er,
  input  logic [7:0] rx_data,

  // frame bytes after the SFD, FCS removed
  output logic       out_valid,
  output logic       out_first,
  output logic [7:0] out_data,
  output logic       out_end,       // one cycle after the last byte
  output logic       out_good,      // with out_end

  output logic       frame_seen,    // SFD found
  output logic       fcs_error,
  output logic [3:0] inband,
  output logic       link_ok        // 1000 Mb/s, full duplex, link up
);

  // Running the CRC on through the received FCS leaves this constant for a good frame.
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc32_next(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  typedef enum logic [1:0] {WAIT_IDLE, IDLE, PREAMBLE, BODY} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [31:0] held;          // last four bytes, the oldest in [31:24]
  logic [2:0]  held_count;
  logic        errored;
  logic        first_pending;
  logic        body_good;

  assign body_good = crc == CRC_RESIDUE && !errored && held_count == 3'd4;

  // FRAME STATE
  always_ff @(posedge clk_rx) begin
    out_valid  <= 1'b0;
    out_first  <= 1'b0;
    out_end    <= 1'b0;
    out_good   <= 1'b0;
    frame_seen <= 1'b0;
    fcs_error  <= 1'b0;

    if (rst_rx) begin
      state <= WAIT_IDLE;
    end else begin
      case (state)
        WAIT_IDLE:
          if (!rx_dv) state <= IDLE;

        IDLE:
          if (rx_dv && rx_data == 8'h55 && !rx_er) state <= PREAMBLE;
          else if (rx_dv)                           state <= WAIT_IDLE;

        PREAMBLE:
          if (!rx_dv) begin
            state <= IDLE;
          end else if (rx_data == 8'hD5 && !rx_er) begin
            state         <= BODY;
            frame_seen    <= 1'b1;
            crc           <= '1;
            held_count    <= '0;
            errored       <= 1'b0;
            first_pending <= 1'b1;
          end else if (rx_data != 8'h55 || rx_er) begin
            state <= WAIT_IDLE;
          end

        BODY:
          if (rx_dv) begin
            crc     <= crc32_next(crc, rx_data);
            held    <= {held[23:0], rx_data};
            errored <= errored || rx_er;
            if (held_count == 3'd4) begin
              out_valid     <= 1'b1;
              out_first     <= first_pending;
              out_data      <= held[31:24];
              first_pending <= 1'b0;
            end else begin
              held_count <= held_count + 3'd1;
            end
          end else begin
            state     <= IDLE;
            out_end   <= 1'b1;
            out_good  <= body_good;
            fcs_error <= !body_good;
          end
      endcase
    end
  end

  // IN-BAND STATUS
  always_ff @(posedge clk_rx)
    if (rst_rx) begin
      inband  <= '0;
      link_ok <= 1'b0;
    end else if (!rx_dv && !rx_er) begin
      inband  <= rx_data[3:0];
      link_ok <= rx_data[3:0] == 4'b1101;
    end

endmodule
