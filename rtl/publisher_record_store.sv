// Per-symbol publish records in block RAM, one head memory and one memory per side.
module publisher_record_store
  import fh_pkg::*;
#(
  parameter int HEAD_W  = 98,
  parameter int LEVEL_W = PUB_LEVELS * (PRICE_W + QTY_W)
) (
  input  logic               clk_core,

  input  logic [SYM_W-1:0]   read_symbol,
  output logic [HEAD_W-1:0]  head_read,
  output logic [LEVEL_W-1:0] bid_read,
  output logic [LEVEL_W-1:0] ask_read,

  input  logic [SYM_W-1:0]   write_symbol,
  input  logic               head_write,
  input  logic [HEAD_W-1:0]  head_data,
  input  logic               bid_write,
  input  logic [LEVEL_W-1:0] bid_data,
  input  logic               ask_write,
  input  logic [LEVEL_W-1:0] ask_data
);

  // The pipeline never reads a symbol in the cycle it is written, so the
  // collision bypass that Yosys would otherwise add is left out.
  (* no_rw_check *) logic [HEAD_W-1:0]  head_memory [NUM_SYMBOLS];
  (* no_rw_check *) logic [LEVEL_W-1:0] bid_memory  [NUM_SYMBOLS];
  (* no_rw_check *) logic [LEVEL_W-1:0] ask_memory  [NUM_SYMBOLS];

  always_ff @(posedge clk_core) begin
    if (head_write) head_memory[write_symbol] <= head_data;
    if (bid_write)  bid_memory[write_symbol]  <= bid_data;
    if (ask_write)  ask_memory[write_symbol]  <= ask_data;
  end

  always_ff @(posedge clk_core) begin
    head_read <= head_memory[read_symbol];
    bid_read  <= bid_memory[read_symbol];
    ask_read  <= ask_memory[read_symbol];
  end

endmodule
