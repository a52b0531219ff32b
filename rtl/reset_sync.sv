// Power-on and domain reset pair for one clock domain.
module reset_sync
  import fh_pkg::*;
 (
  input  logic clk,
  input  logic por_request,      // asynchronous, active high
  input  logic reset_request,    // level from any domain, active high
  output logic por,
  output logic rst
);

  logic [1:0] por_chain;
  logic       request_sync;

  // POWER-ON RESET
  // keep stops synthesis from merging the synchronizers of one clock, which the transmit
  // ports use one each.
  (* keep *)
  always_ff @(posedge clk or posedge por_request)
    if (por_request) por_chain <= '1;
    else             por_chain <= {por_chain[0], 1'b0};

  assign por = por_chain[1];

  // DOMAIN RESET
  sync_bit #(.RESET_VALUE(1'b1)) u_request (
    .clk, .por, .d(reset_request), .q(request_sync)
  );

  (* keep *)
  always_ff @(posedge clk or posedge por)
    if (por) rst <= 1'b1;
    else     rst <= request_sync;

endmodule
