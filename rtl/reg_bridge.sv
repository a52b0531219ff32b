// Far end of a register handshake, driving the register bus of one clock domain.
module reg_bridge #(
  parameter int TIMEOUT = 64                 // own cycles without an answer
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        req,                   // from ctrl, not synchronized
  input  logic [3:0]  req_tag,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [3:0]  ack_tag,
  output logic [31:0] ack_rdata,
  output logic        ack_err,

  output logic        rg_valid,
  output logic        rg_write,
  output logic [15:0] rg_addr,
  output logic [31:0] rg_wdata,
  input  logic        rg_ack,
  input  logic [31:0] rg_rdata
);

  logic req_meta, req_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_meta <= 1'b0;
      req_sync <= 1'b0;
    end else begin
      req_meta <= req;
      req_sync <= req_meta;
    end
  end

  typedef enum logic [1:0] {IDLE, WAIT_ACK, HOLD} state_t;
  state_t     state;
  logic [6:0] timer;

  // The request fields are stable from before req rises until ack has been seen,
  // so they are taken directly once req_sync is high.
  always_ff @(posedge clk) begin
    rg_valid <= 1'b0;

    if (rst) begin
      state     <= IDLE;
      timer     <= '0;
      ack       <= 1'b0;
      ack_tag   <= '0;
      ack_rdata <= '0;
      ack_err   <= 1'b0;
      rg_write  <= 1'b0;
      rg_addr   <= '0;
      rg_wdata  <= '0;
    end else begin
      case (state)
        IDLE: if (req_sync && !ack) begin
          rg_valid <= 1'b1;
          rg_write <= req_write;
          rg_addr  <= req_addr;
          rg_wdata <= req_wdata;
          ack_tag  <= req_tag;
          timer    <= '0;
          state    <= WAIT_ACK;
        end

        WAIT_ACK: begin
          timer <= timer + 7'd1;
          if (rg_ack) begin
            ack_rdata <= rg_rdata;
            ack_err   <= 1'b0;
            ack       <= 1'b1;
            state     <= HOLD;
          end else if (timer == 7'(TIMEOUT)) begin
            ack_rdata <= '0;
            ack_err   <= 1'b1;
            ack       <= 1'b1;
            state     <= HOLD;
          end
        end

        HOLD: if (!req_sync) begin
          ack   <= 1'b0;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
