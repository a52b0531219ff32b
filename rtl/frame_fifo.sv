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

  // Each bit is the XOR of the bits above it, written out per bit so that synthesis builds a
  // shallow tree for each rather than one chain through all of them.
  function automatic logic [COUNT_W-1:0] from_gray(input logic [COUNT_W-1:0] gray);
    logic [COUNT_W-1:0] value;
    for (int i = 0; i < COUNT_W; i++)
      value[i] = ^(gray >> i);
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
  logic [COUNT_W-1:0] starts_more, starts_less;       // starts_written plus and minus one
  logic [COUNT_W-1:0] started_sync, finished_sync, started_core, finished_core;
  logic               write_open;       // first word of a frame written, last not yet
  logic               write_take, start_take, open_next;
  logic [COUNT_W-1:0] waiting_more, waiting_same, waiting_less;
  logic [COUNT_W-1:0] same_held, step_held, waiting;
  logic               stepped;          // waiting is step_held, not same_held
  logic [ADDR_W:0]    unsent_diff;

  sync_bit #(.WIDTH(COUNT_W)) u_started  (.clk(clk_core), .por(por_core), .d(started_gray),  .q(started_sync));
  sync_bit #(.WIDTH(COUNT_W)) u_finished (.clk(clk_core), .por(por_core), .d(finished_gray), .q(finished_sync));

  assign write_take = wr_valid && wr_ready;
  assign start_take = write_take && wr_data[35];

  always_ff @(posedge clk_core or posedge por_core)
    if (por_core) begin
      starts_written <= '0;
      starts_more    <= COUNT_W'(1);
      starts_less    <= '1;
      ends_written   <= '0;
      finished_core  <= '0;
    end else begin
      if (start_take) begin
        starts_written <= starts_more;
        starts_more    <= starts_more + COUNT_W'(1);
        starts_less    <= starts_written;
      end
      ends_written  <= ends_written + COUNT_W'(write_take && wr_data[34]);
      finished_core <= from_gray(finished_sync);
    end

  // A frame cut off by a core reset counts as complete from then on, because nothing more
  // will be written to it.
  assign open_next = !rst_core && (write_take ? !wr_data[34] : write_open);

  always_ff @(posedge clk_core)
    write_open <= open_next;

  // The waiting count is registered so that the publisher's build decision has no subtract in
  // front of it. The three candidates for the next cycle come from registers and the
  // synchronized count alone, and the write in this cycle only picks the one to use: same_held
  // always, or step_held when the count moves one up or down. The reader may take the start of
  // a frame still being written, so waiting can dip to minus one and is clamped at zero.
  assign started_core = from_gray(started_sync);
  assign waiting_more = starts_more - started_core;
  assign waiting_same = starts_written - started_core;
  assign waiting_less = starts_less - started_core;

  always_ff @(posedge clk_core or posedge por_core)
    if (por_core) begin
      same_held <= '0;
      step_held <= '0;
      stepped   <= 1'b0;
    end else begin
      same_held <= waiting_same;
      step_held <= start_take ? waiting_more : waiting_less;
      stepped   <= start_take != open_next;
    end

  assign waiting        = stepped ? step_held : same_held;
  assign frames_waiting = waiting[COUNT_W-1] ? '0 : waiting[ADDR_W:0];
  assign unsent_diff    = (ADDR_W + 1)'(ends_written - finished_core);
  assign frames_unsent  = unsent_diff;

endmodule
