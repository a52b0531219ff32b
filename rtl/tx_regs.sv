// Transmit-domain counters in register window 0x0300.
module tx_regs
  import fh_pkg::*;
#(
  parameter logic [15:0] BASE = 16'h0300
) (
  input  logic        clk_tx,
  input  logic        por_tx,
  input  logic        rst_tx,

  input  logic        sent_p,
  input  logic        sent_a,
  input  logic        sent_b,
  input  logic [2:0]  cut,              // P, A, B

  input  logic        rg_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rg_write,         // the window is read only, so a write is answered and ignored
  input  logic [31:0] rg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] rg_addr,
  output logic        rg_ack,
  output logic [31:0] rg_rdata
);

  logic [31:0] sent_p_count, sent_a_count, sent_b_count, cut_count;

  // COUNTERS
  always_ff @(posedge clk_tx)
    if (rst_tx) begin
      sent_p_count <= '0;
      sent_a_count <= '0;
      sent_b_count <= '0;
    end else begin
      sent_p_count <= sent_p_count + 32'(sent_p);
      sent_a_count <= sent_a_count + 32'(sent_a);
      sent_b_count <= sent_b_count + 32'(sent_b);
    end

  // A cut is seen only while rst_tx is held, so CUT is kept across it and cleared only by por.
  always_ff @(posedge clk_tx or posedge por_tx)
    if (por_tx) cut_count <= '0;
    else        cut_count <= cut_count + 32'(cut[0]) + 32'(cut[1]) + 32'(cut[2]);

  // REGISTER WINDOW
  always_ff @(posedge clk_tx) begin
    rg_ack   <= 1'b0;
    rg_rdata <= '0;
    if (rg_valid && !rst_tx && rg_addr[15:8] == BASE[15:8]) begin
      rg_ack <= 1'b1;
      case (rg_addr[7:0])
        8'h10:   rg_rdata <= sent_p_count;
        8'h11:   rg_rdata <= sent_a_count;
        8'h12:   rg_rdata <= sent_b_count;
        8'h13:   rg_rdata <= cut_count;
        default: rg_ack   <= 1'b0;
      endcase
    end
  end

endmodule
