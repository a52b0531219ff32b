// Core-to-transmit frame FIFO with frame counts returned to the core.
module frame_fifo
  import fh_pkg::*;
#(
  parameter int ADDR_W  = 9,            // 512 words, one EBR
  parameter int COUNT_W = 11
) (
  // CORE SIDE
  input  logic              clk_core,
  input  logic              por_core,
  input  logic              rst_core,
  input  logic [FF_W-1:0]   wr_data,    // {sof, eof, nbytes_m1, data}
  input  logic              wr_valid,
  output logic              wr_ready,
  output logic [ADDR_W:0]   frames_waiting,
  output logic [ADDR_W:0]   frames_unsent,

  // TRANSMIT SIDE
  input  logic              clk_tx,
  input  logic              por_tx,
  input  logic              rst_tx,
  output logic [FF_W-1:0]   rd_data,
  output logic              rd_valid,
  input  logic              rd_ready
);

  function automatic logic [COUNT_W-1:0] to_gray(input logic [COUNT_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [COUNT_W-1:0] from_gray(input logic [COUNT_W-1:0] gray);
    logic [COUNT_W-1:0] value;
    value[COUNT_W-1] = gray[COUNT_W-1];
    for (int i = COUNT_W - 2; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // WORDS
  /* verilator lint_off PINCONNECTEMPTY */
  gray_fifo #(.WIDTH(FF_W), .ADDR_W(ADDR_W)) u_words (
    .clk_wr(clk_core), .por_wr(por_core), .rst_wr(rst_core),
    .wr_valid, .wr_data, .wr_ready, .wr_used(),
    .clk_rd(clk_tx), .por_rd(por_tx), .rst_rd(rst_tx),
    .rd_data, .rd_valid, .rd_ready
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // TRANSMIT SIDE COUNTS
  // Frame counters live beside the pointers and are cleared only by por for the same reason.
  logic                 taken;
  logic [COUNT_W-1:0]   started_next, started_gray;      // frames whose first word was taken
  logic [COUNT_W-1:0]   finished_next, finished_gray;    // frames whose last word was taken

  assign taken = rd_valid && rd_ready && !rst_tx;

  always_ff @(posedge clk_tx or posedge por_tx)
    if (por_tx) begin
      started_next  <= COUNT_W'(1);
      started_gray  <= '0;
      finished_next <= COUNT_W'(1);
      finished_gray <= '0;
    end else begin
      if (taken && rd_data[35]) begin
        started_next <= started_next + COUNT_W'(1);
        started_gray <= to_gray(started_next);
      end
      if (taken && rd_data[34]) begin
        finished_next <= finished_next + COUNT_W'(1);
        finished_gray <= to_gray(finished_next);
      end
    end

  // CORE SIDE COUNTS
  logic [COUNT_W-1:0] starts_written, ends_written;
  logic [COUNT_W-1:0] started_sync, finished_sync, started_core, finished_core;
  logic               write_open;       // first word of a frame written, last not yet
  logic               write_take;
  logic [COUNT_W-1:0] waiting_diff;
  logic [ADDR_W:0]    unsent_diff;

  sync_bit #(.WIDTH(COUNT_W)) u_started  (.clk(clk_core), .por(por_core), .d(started_gray),  .q(started_sync));
  sync_bit #(.WIDTH(COUNT_W)) u_finished (.clk(clk_core), .por(por_core), .d(finished_gray), .q(finished_sync));

  assign write_take = wr_valid && wr_ready;

  always_ff @(posedge clk_core or posedge por_core)
    if (por_core) begin
      starts_written <= '0;
      ends_written   <= '0;
      started_core   <= '0;
      finished_core  <= '0;
    end else begin
      starts_written <= starts_written + COUNT_W'(write_take && wr_data[35]);
      ends_written   <= ends_written + COUNT_W'(write_take && wr_data[34]);
      started_core   <= from_gray(started_sync);
      finished_core  <= from_gray(finished_sync);
    end

  // A frame cut off by a core reset counts as complete from then on, because nothing more
  // will be written to it.
  always_ff @(posedge clk_core)
    if (rst_core)        write_open <= 1'b0;
    else if (write_take) write_open <= !wr_data[34];

  // The reader may take the start of a frame still being written, so waiting can
  // dip to minus one and is clamped at zero.
  assign waiting_diff   = starts_written - COUNT_W'(write_open) - started_core;
  assign unsent_diff    = (ADDR_W + 1)'(ends_written - finished_core);
  assign frames_waiting = waiting_diff[COUNT_W-1] ? '0 : waiting_diff[ADDR_W:0];
  assign frames_unsent  = unsent_diff;

endmodule
