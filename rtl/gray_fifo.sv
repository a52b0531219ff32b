// Dual-clock FIFO with Gray-coded pointers and a show-ahead read port.
module gray_fifo
  import fh_pkg::*;
#(
  parameter int WIDTH     = 36,
  parameter int ADDR_W    = 9,
  parameter bit DISTRIBUTED = 1'b0       // LUT RAM instead of EBR
) (
  // WRITE SIDE
  input  logic              clk_wr,
  input  logic              por_wr,
  input  logic              rst_wr,
  input  logic              wr_valid,
  input  logic [WIDTH-1:0]  wr_data,
  output logic              wr_ready,
  output logic [ADDR_W:0]   wr_used,      // words held, never less than the truth

  // READ SIDE
  input  logic              clk_rd,
  input  logic              por_rd,
  input  logic              rst_rd,
  output logic [WIDTH-1:0]  rd_data,
  output logic              rd_valid,
  input  logic              rd_ready
);

  localparam int DEPTH = 1 << ADDR_W;
  localparam int PTR_W = ADDR_W + 1;

  function automatic logic [ADDR_W:0] to_gray(input logic [ADDR_W:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_W:0] from_gray(input logic [ADDR_W:0] gray);
    logic [ADDR_W:0] value;
    value[ADDR_W] = gray[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  logic [ADDR_W:0]  wr_bin, wr_bin_next, wr_gray, wr_gray_at_rd, wr_bin_at_rd;
  logic [ADDR_W:0]  rd_bin, rd_bin_next, rd_gray, rd_gray_at_wr, rd_bin_at_wr;
  logic [ADDR_W:0]  used_now, used_after;
  logic             wr_take, fetch, ram_valid, out_load, pop;
  logic [WIDTH-1:0] ram_data;

  // STORAGE
  generate
    if (DISTRIBUTED) begin : g_distributed
      (* ram_style = "distributed" *) logic [WIDTH-1:0] cells [DEPTH];
      always_ff @(posedge clk_wr)
        if (wr_take) cells[wr_bin[ADDR_W-1:0]] <= wr_data;
      always_ff @(posedge clk_rd)
        if (fetch) ram_data <= cells[rd_bin[ADDR_W-1:0]];
    end else begin : g_block
      logic [WIDTH-1:0] cells [DEPTH];
      always_ff @(posedge clk_wr)
        if (wr_take) cells[wr_bin[ADDR_W-1:0]] <= wr_data;
      always_ff @(posedge clk_rd)
        if (fetch) ram_data <= cells[rd_bin[ADDR_W-1:0]];
    end
  endgenerate

  // WRITE POINTER
  // Pointers and the output stage see only por, so a reset of one side never moves them.
  assign wr_ready = !rst_wr && (wr_used != PTR_W'(DEPTH));
  assign wr_take  = wr_valid && wr_ready;

  // Each pointer keeps its successor ready, so the handshake only selects and never adds.
  assign used_now   = wr_bin - rd_bin_at_wr;
  assign used_after = wr_bin_next - rd_bin_at_wr;

  always_ff @(posedge clk_wr or posedge por_wr)
    if (por_wr) begin
      wr_bin       <= '0;
      wr_bin_next  <= PTR_W'(1);
      wr_gray      <= '0;
      rd_bin_at_wr <= '0;
      wr_used      <= '0;
    end else begin
      if (wr_take) begin
        wr_bin      <= wr_bin_next;
        wr_bin_next <= wr_bin_next + PTR_W'(1);
        wr_gray     <= to_gray(wr_bin_next);
      end
      rd_bin_at_wr <= from_gray(rd_gray_at_wr);
      wr_used      <= wr_take ? used_after : used_now;
    end

  sync_bit #(.WIDTH(ADDR_W + 1)) u_rd_to_wr (
    .clk(clk_wr), .por(por_wr), .d(rd_gray), .q(rd_gray_at_wr)
  );

  // READ POINTER
  // The EBR output is slow, so it only ever feeds the output register, with no logic between.
  assign pop      = rd_valid && rd_ready && !rst_rd;
  assign out_load = ram_valid && (!rd_valid || pop);
  assign fetch    = (wr_bin_at_rd != rd_bin) && (!ram_valid || out_load);

  always_ff @(posedge clk_rd or posedge por_rd)
    if (por_rd) begin
      rd_bin       <= '0;
      rd_bin_next  <= PTR_W'(1);
      rd_gray      <= '0;
      wr_bin_at_rd <= '0;
      ram_valid    <= 1'b0;
      rd_valid     <= 1'b0;
    end else begin
      if (fetch) begin
        rd_bin      <= rd_bin_next;
        rd_bin_next <= rd_bin_next + PTR_W'(1);
        rd_gray     <= to_gray(rd_bin_next);
      end
      wr_bin_at_rd <= from_gray(wr_gray_at_rd);
      ram_valid    <= fetch || (ram_valid && !out_load);
      rd_valid     <= out_load || (rd_valid && !pop);
    end

  always_ff @(posedge clk_rd)
    if (out_load) rd_data <= ram_data;

  sync_bit #(.WIDTH(ADDR_W + 1)) u_wr_to_rd (
    .clk(clk_rd), .por(por_rd), .d(wr_gray), .q(wr_gray_at_rd)
  );

endmodule
