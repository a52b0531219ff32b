// IPv4/UDP header filter ahead of the port buffer.
module feed_filter
  import fh_pkg::*;
(
  input  logic        clk_rx,
  input  logic        rst_rx,

  // configuration
  input  logic [47:0] mac_address,
  input  logic        match_mac,
  input  logic [31:0] ip_address,
  input  logic [15:0] udp_port,

  // frame from the MAC, FCS removed
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [7:0]  in_data,
  input  logic        in_end,
  input  logic        in_good,

  // UDP payload of frames that pass
  output logic        pay_start,
  output logic [15:0] pay_length,       // valid two cycles before pay_start
  output logic        pay_valid,
  output logic [7:0]  pay_data,
  output logic        pay_last,
  output logic        pay_finish,
  output logic        pay_good,
  output logic        pay_fcs_error,
  output logic        pay_length_error,

  output logic        filtered
);

  localparam int LAST_HEADER_BYTE = 41;

  typedef enum logic [2:0] {IDLE, HEADER, PAYLOAD, TRAIL, DROP} state_t;

  state_t                     state;
  logic [LAST_HEADER_BYTE:1]  at;           // one-hot, the header byte now arriving
  logic                       pass;
  logic [7:0]                 previous;
  logic [19:0]                checksum;     // ten header words summed, folded after the last
  logic [15:0]                total_length;
  logic [15:0]                udp_length;
  logic [15:0]                udp_expected;
  logic [15:0]                remaining;
  logic [3:0]                 byte_bad;     // by group of checks
  logic [3:0]                 byte_bad_seen;
  logic                       lengths_ok;   // UDP length and IPv4 checksum
  logic                       word_end;

  // HEADER BYTE CHECKS
  always_comb begin
    byte_bad    = '0;
    byte_bad[0] = in_first && match_mac && in_data != mac_address[47:40];
    for (int k = 1; k <= 5; k++)
      if (at[k] && match_mac && in_data != mac_address[8 * (5 - k) +: 8]) byte_bad[0] = 1'b1;
    if (at[12] && in_data != 8'h08) byte_bad[1] = 1'b1;
    if (at[13] && in_data != 8'h00) byte_bad[1] = 1'b1;
    if (at[14] && in_data != 8'h45) byte_bad[1] = 1'b1;
    if (at[20] && in_data[5:0] != 6'd0) byte_bad[2] = 1'b1;
    if (at[21] && in_data != 8'h00) byte_bad[2] = 1'b1;
    if (at[23] && in_data != 8'd17) byte_bad[2] = 1'b1;
    for (int k = 30; k <= 33; k++)
      if (at[k] && in_data != ip_address[8 * (33 - k) +: 8]) byte_bad[3] = 1'b1;
    if (at[36] && in_data != udp_port[15:8]) byte_bad[3] = 1'b1;
    if (at[37] && in_data != udp_port[7:0]) byte_bad[3] = 1'b1;
  end

  // The checks are registered in groups and folded into pass a cycle late, to keep the byte
  // path short. The last checked byte is 37, well ahead of the decision at byte 41.
  always_ff @(posedge clk_rx) begin
    byte_bad_seen <= in_valid ? byte_bad : '0;
    if (in_valid && in_first) pass <= 1'b1;
    else if (|byte_bad_seen)  pass <= 1'b0;
  end

  always_ff @(posedge clk_rx)
    lengths_ok <= udp_length == udp_expected && udp_length >= 16'd18 && checksum[15:0] == 16'hFFFF;

  always_comb begin
    word_end = 1'b0;
    for (int k = 15; k <= 33; k += 2)
      if (at[k]) word_end = 1'b1;
  end

  // PARSE
  always_ff @(posedge clk_rx) begin
    pay_start        <= 1'b0;
    pay_valid        <= 1'b0;
    pay_last         <= 1'b0;
    pay_finish       <= 1'b0;
    pay_good         <= 1'b0;
    pay_fcs_error    <= 1'b0;
    pay_length_error <= 1'b0;
    filtered         <= 1'b0;

    if (rst_rx) begin
      state <= IDLE;
      at    <= '0;
    end else begin
      if (in_valid) begin
        if (in_first) begin
          state    <= HEADER;
          at       <= (LAST_HEADER_BYTE)'(1);
          checksum <= '0;
        end else begin
          case (state)
            HEADER: begin
              at       <= at << 1;
              previous <= in_data;
              if (at[16]) total_length[15:8] <= in_data;
              if (at[17]) total_length[7:0]  <= in_data;
              if (at[18]) udp_expected       <= total_length - 16'd20;
              if (at[38]) udp_length[15:8]   <= in_data;
              if (at[39]) udp_length[7:0]    <= in_data;
              if (at[39]) pay_length         <= {udp_length[15:8], in_data} - 16'd8;
              if (word_end)
                checksum <= checksum + {4'd0, previous, in_data};
              if (at[34] || at[35])
                checksum <= {4'd0, checksum[15:0]} + {16'd0, checksum[19:16]};
              if (at[LAST_HEADER_BYTE]) begin
                if (pass && byte_bad_seen == '0 && lengths_ok) begin
                  state      <= PAYLOAD;
                  pay_start  <= 1'b1;
                  remaining  <= pay_length;
                end else begin
                  state    <= DROP;
                  filtered <= 1'b1;
                end
              end
            end

            PAYLOAD: begin
              pay_valid <= 1'b1;
              pay_data  <= in_data;
              pay_last  <= remaining == 16'd1;
              remaining <= remaining - 16'd1;
              if (remaining == 16'd1) state <= TRAIL;
            end

            default: ;
          endcase
        end
      end

      if (in_end) begin
        state <= IDLE;
        at    <= '0;
        case (state)
          HEADER:
            filtered <= 1'b1;
          PAYLOAD, TRAIL: begin
            pay_finish       <= 1'b1;
            pay_good         <= in_good && state == TRAIL;
            pay_fcs_error    <= !in_good;
            pay_length_error <= state == PAYLOAD;
          end
          default: ;
        endcase
      end
    end
  end

endmodule
