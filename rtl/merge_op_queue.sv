// Short operation queue in front of one book side.
module merge_op_queue
  import fh_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                   clk_core,
  input  logic                   rst_core,

  input  logic                   push,
  input  logic [2:0]             push_code,
  input  logic [SYM_W-1:0]       push_sym,
  input  logic [PRICE_W-1:0]     push_price,
  input  logic [QTY_W-1:0]       push_qty,

  output logic                   op_valid,
  input  logic                   op_ready,
  output logic [2:0]             op_code,
  output logic [SYM_W-1:0]       op_sym,
  output logic [PRICE_W-1:0]     op_price,
  output logic [QTY_W-1:0]       op_qty
);

  localparam int ENTRY_W = 3 + SYM_W + PRICE_W + QTY_W;
  localparam int PTR_W   = $clog2(DEPTH);

  logic [ENTRY_W-1:0] entries [DEPTH];
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W:0]     count;
  logic               pop;

  assign op_valid = (count != '0) && !rst_core;
  assign pop      = op_valid && op_ready;
  assign {op_code, op_sym, op_price, op_qty} = entries[read_ptr];

  always_ff @(posedge clk_core) begin
    if (push) entries[write_ptr] <= {push_code, push_sym, push_price, push_qty};
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (push) write_ptr <= write_ptr + 1'b1;
      if (pop)  read_ptr  <= read_ptr + 1'b1;
      count <= count + PTR_W'(push) - PTR_W'(pop);
    end
  end

endmodule
