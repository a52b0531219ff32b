// Queue of symbols with a pending publication, at most one entry per symbol.
module publisher_pending_fifo
  import fh_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core,

  input  logic             push,
  input  logic [SYM_W-1:0] push_symbol,

  input  logic             pop,
  output logic [SYM_W-1:0] pop_symbol,     // valid the cycle after pop
  output logic             empty
);

  (* no_rw_check *) logic [SYM_W-1:0] entries [NUM_SYMBOLS];
  logic [SYM_W:0] write_pointer, read_pointer;

  // The pending flag in the record keeps a symbol from being queued twice,
  // so 512 entries never overflow and no full flag is needed.
  always_ff @(posedge clk_core) begin
    if (push) entries[write_pointer[SYM_W-1:0]] <= push_symbol;
    pop_symbol <= entries[read_pointer[SYM_W-1:0]];
  end

  always_ff @(posedge clk_core)
    if (rst_core) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop)  read_pointer  <= read_pointer + 1'b1;
    end

  assign empty = write_pointer == read_pointer;

endmodule
