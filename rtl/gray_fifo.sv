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

  // Each bit is the parity of the Gray bits above it, written per bit so that synthesis builds
  // a tree of two LUT levels instead of a chain through every bit.
  function automatic logic [ADDR_W:0] from_gray(input logic [ADDR_W:0] gray);
    logic [ADDR_W:0] value;
    for (int i = 0; i <= ADDR_W; i++)
      value[i] = ^(gray >> i);
    return value;
  endfunction

  logic [ADDR_W:0]   wr_bin, wr_bin_next, wr_gray, wr_gray_at_rd;
  logic [ADDR_W-1:0] rd_bin;            // read address
  logic [ADDR_W:0]   rd_bin_next, rd_gray, rd_gray_next, rd_gray_at_wr, rd_bin_at_wr;
  logic [ADDR_W:0]   used_now, used_after;
  logic              wr_take, fetch, ram_valid, out_load, pop;
  logic              readable;          // words written that the read pointer has not passed

  // STORAGE
  // fetch loads the RAM's read register and out_load the output register behind it, which
  // drives rd_data. The block RAM's read register is slow to its output, so the output
  // register is the DP16KD's own (REGMODE OUTREG). Yosys does not infer that register, so
  // synthesis instantiates the blocks, 1,024 x 18 up to ADDR_W 10 and 2,048 x 9 at 11, and
  // simulation uses the equivalent model in the else branch.
  generate
    if (DISTRIBUTED) begin : g_distributed
      (* ram_style = "distributed" *) logic [WIDTH-1:0] cells [DEPTH];
      logic [WIDTH-1:0] ram_data;

      always_ff @(posedge clk_wr)
        if (wr_take) cells[wr_bin[ADDR_W-1:0]] <= wr_data;
      always_ff @(posedge clk_rd)
        if (fetch) ram_data <= cells[rd_bin];
      always_ff @(posedge clk_rd)
        if (out_load) rd_data <= ram_data;
    end else begin : g_block
`ifdef SYNTHESIS
      localparam int BLOCK_W = ADDR_W <= 10 ? 18 : 9;
      localparam int BLOCKS  = (WIDTH + BLOCK_W - 1) / BLOCK_W;
      localparam int LOW     = ADDR_W <= 10 ? 4 : 3;       // lowest address pin in use

      if (ADDR_W > 11) $error("gray_fifo: no block RAM shape for ADDR_W %0d", ADDR_W);

      logic [13:0]                write_address, read_address;
      logic [BLOCKS*BLOCK_W-1:0]  write_word, read_word;

      // In the x18 shape the two lowest write address pins are the byte enables.
      assign write_address = {(14 - LOW)'(wr_bin[ADDR_W-1:0]), LOW'(BLOCK_W == 18 ? 3 : 0)};
      assign read_address  = {(14 - LOW)'(rd_bin), LOW'(0)};
      assign write_word    = (BLOCKS * BLOCK_W)'(wr_data);
      assign rd_data       = read_word[WIDTH-1:0];

      for (genvar b = 0; b < BLOCKS; b++) begin : g_ram
        logic [17:0] data_in, data_out;

        assign data_in = 18'(write_word[b*BLOCK_W +: BLOCK_W]);
        assign read_word[b*BLOCK_W +: BLOCK_W] = data_out[BLOCK_W-1:0];

        DP16KD #(
          .DATA_WIDTH_A(BLOCK_W), .DATA_WIDTH_B(BLOCK_W),
          .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
          .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
          .RESETMODE("SYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"), .GSR("DISABLED")
        ) u_ram (
          .CLKA(clk_wr), .CEA(wr_take), .WEA(wr_take), .OCEA(1'b0), .RSTA(1'b0),
          .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
          .ADA0(write_address[0]), .ADA1(write_address[1]), .ADA2(write_address[2]),
          .ADA3(write_address[3]), .ADA4(write_address[4]), .ADA5(write_address[5]),
          .ADA6(write_address[6]), .ADA7(write_address[7]), .ADA8(write_address[8]),
          .ADA9(write_address[9]), .ADA10(write_address[10]), .ADA11(write_address[11]),
          .ADA12(write_address[12]), .ADA13(write_address[13]),
          .DIA0(data_in[0]), .DIA1(data_in[1]), .DIA2(data_in[2]), .DIA3(data_in[3]),
          .DIA4(data_in[4]), .DIA5(data_in[5]), .DIA6(data_in[6]), .DIA7(data_in[7]),
          .DIA8(data_in[8]), .DIA9(data_in[9]), .DIA10(data_in[10]), .DIA11(data_in[11]),
          .DIA12(data_in[12]), .DIA13(data_in[13]), .DIA14(data_in[14]), .DIA15(data_in[15]),
          .DIA16(data_in[16]), .DIA17(data_in[17]),

          .CLKB(clk_rd), .CEB(fetch), .OCEB(out_load), .WEB(1'b0), .RSTB(1'b0),
          .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
          .ADB0(read_address[0]), .ADB1(read_address[1]), .ADB2(read_address[2]),
          .ADB3(read_address[3]), .ADB4(read_address[4]), .ADB5(read_address[5]),
          .ADB6(read_address[6]), .ADB7(read_address[7]), .ADB8(read_address[8]),
          .ADB9(read_address[9]), .ADB10(read_address[10]), .ADB11(read_address[11]),
          .ADB12(read_address[12]), .ADB13(read_address[13]),
          .DOB0(data_out[0]), .DOB1(data_out[1]), .DOB2(data_out[2]), .DOB3(data_out[3]),
          .DOB4(data_out[4]), .DOB5(data_out[5]), .DOB6(data_out[6]), .DOB7(data_out[7]),
          .DOB8(data_out[8]), .DOB9(data_out[9]), .DOB10(data_out[10]), .DOB11(data_out[11]),
          .DOB12(data_out[12]), .DOB13(data_out[13]), .DOB14(data_out[14]), .DOB15(data_out[15]),
          .DOB16(data_out[16]), .DOB17(data_out[17])
        );
      end
`else
      logic [WIDTH-1:0] cells [DEPTH];
      logic [WIDTH-1:0] ram_data;

      always_ff @(posedge clk_wr)
        if (wr_take) cells[wr_bin[ADDR_W-1:0]] <= wr_data;
      always_ff @(posedge clk_rd)
        if (fetch) ram_data <= cells[rd_bin];
      always_ff @(posedge clk_rd)
        if (out_load) rd_data <= ram_data;
`endif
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
  // fetch and out_load drive the RAM's enables, far from the reader, so readable is kept as a
  // register. Both of its next values are compared ahead in Gray code, and fetch only selects.
  assign pop      = rd_valid && rd_ready && !rst_rd;
  assign out_load = ram_valid && (!rd_valid || pop);
  assign fetch    = readable && (!ram_valid || out_load);

  always_ff @(posedge clk_rd or posedge por_rd)
    if (por_rd) begin
      rd_bin       <= '0;
      rd_bin_next  <= PTR_W'(1);
      rd_gray      <= '0;
      rd_gray_next <= to_gray(PTR_W'(1));
      readable     <= 1'b0;
      ram_valid    <= 1'b0;
      rd_valid     <= 1'b0;
    end else begin
      if (fetch) begin
        rd_bin       <= rd_bin_next[ADDR_W-1:0];
        rd_bin_next  <= rd_bin_next + PTR_W'(1);
        rd_gray      <= rd_gray_next;
        rd_gray_next <= to_gray(rd_bin_next + PTR_W'(1));
      end
      readable  <= fetch ? wr_gray_at_rd != rd_gray_next : wr_gray_at_rd != rd_gray;
      ram_valid <= fetch || (ram_valid && !out_load);
      rd_valid  <= out_load || (rd_valid && !pop);
    end

  sync_bit #(.WIDTH(ADDR_W + 1)) u_wr_to_rd (
    .clk(clk_rd), .por(por_rd), .d(wr_gray), .q(wr_gray_at_rd)
  );

endmodule

`ifdef SYNTHESIS
// ECP5 block RAM, declared for synthesis with the pins gray_fifo uses, because the cell
// library that the flow reads does not declare it.
(* blackbox *)
module DP16KD #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  parameter string REGMODE_A    = "NOREG",
  parameter string REGMODE_B    = "NOREG",
  parameter string WRITEMODE_A  = "NORMAL",
  parameter string WRITEMODE_B  = "NORMAL",
  parameter string RESETMODE    = "SYNC",
  parameter string CSDECODE_A   = "0b000",
  parameter string CSDECODE_B   = "0b000",
  parameter string GSR          = "ENABLED"
) (
  input  logic CLKA, CEA, WEA, OCEA, RSTA, CSA0, CSA1, CSA2,
  input  logic ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  logic DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
  input  logic DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  logic CLKB, CEB, WEB, OCEB, RSTB, CSB0, CSB1, CSB2,
  input  logic ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  output logic DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
  output logic DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);
endmodule
`endif
