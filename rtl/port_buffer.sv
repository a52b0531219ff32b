// Receive-to-core port buffer of payload words, with the frame status FIFO.
module port_buffer
  import fh_pkg::*;
#(
  parameter int ADDR_W        = 11,     // 2,048 words, 8 KB
  parameter int STATUS_ADDR_W = 7
) (
  // RECEIVE SIDE
  input  logic        clk_rx,
  input  logic        por_rx,
  input  logic        rst_rx,

  input  logic        in_start,
  input  logic [15:0] in_length,        // valid two cycles before in_start
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  input  logic        in_last,
  input  logic        in_finish,
  input  logic        in_good,
  input  logic        in_fcs_error,
  input  logic        in_length_error,

  output logic        written,
  output logic        overflow,
  output logic        aborted,

  // CORE SIDE
  input  logic        clk_core,
  input  logic        por_core,
  input  logic        rst_core,

  output logic [35:0] pb_data,
  output logic        pb_valid,
  input  logic        pb_ready,
  output logic        pb_status_valid,
  output logic        pb_status_good,
  input  logic        pb_status_pop
);

  localparam int DEPTH        = 1 << ADDR_W;
  localparam int STATUS_DEPTH = 1 << STATUS_ADDR_W;

  logic                 word_valid;
  logic [35:0]          word;
  logic [ADDR_W:0]      used;
  logic                 status_valid;
  logic [STATUS_ADDR_W:0] status_used;

  logic                 open;           // START written, END not yet
  logic [31:0]          assembly;
  logic [1:0]           assembled;      // bytes held in assembly
  logic                 end_pending;
  logic [3:0]           end_bits;
  logic [17:0]          limit;          // most words held that still leave room for the frame
  logic                 room;
  logic [31:0]          with_byte;

  // ROOM CHECK
  // The check is pipelined over two cycles to keep it off the write path, so in_length must
  // settle two cycles ahead of in_start. Free space seen late only errs on the safe side.
  always_ff @(posedge clk_rx) begin
    limit <= 18'(DEPTH) - 18'd2 - 18'(in_length[15:2]) - 18'(in_length[1:0] != 2'd0);
    room  <= !limit[17] && 18'(used) <= limit
          && status_used != (STATUS_ADDR_W + 1)'(STATUS_DEPTH);
  end

  // Bytes go in by a plain decode of assembled, because an index computed from it
  // became a carry chain on the path to the write register.
  logic [1:0] partial_count;      // bytes held less one, for a word closed by in_finish

  always_comb begin
    with_byte = assembly;
    case (assembled)
      2'd0:    with_byte[31:24] = in_data;
      2'd1:    with_byte[23:16] = in_data;
      2'd2:    with_byte[15:8]  = in_data;
      default: with_byte[7:0]   = in_data;
    endcase
  end

  assign partial_count = {assembled == 2'd3, assembled == 2'd2};

  // WRITER
  always_comb begin
    word_valid   = 1'b0;
    word         = '0;
    status_valid = 1'b0;
    if (rst_rx) begin
      if (open) begin
        word_valid   = 1'b1;
        word         = {PB_END, 2'd0, 32'd1 << PB_CAUSE_ABORT};
        status_valid = 1'b1;
      end
    end else if (end_pending) begin
      word_valid   = 1'b1;
      word         = {PB_END, 2'd0, 28'd0, end_bits};
      status_valid = 1'b1;
    end else if (in_start && !open) begin
      word_valid = room;
      word       = {PB_START, 2'd0, 16'd0, in_length};
    end else if (in_valid && open && (assembled == 2'd3 || in_last)) begin
      word_valid = 1'b1;
      word       = {PB_DATA, assembled, with_byte};
    end else if (in_finish && open) begin
      word_valid = 1'b1;
      if (assembled != 2'd0) begin
        word = {PB_DATA, partial_count, assembly};
      end else begin
        word         = {PB_END, 2'd0, 29'd0, in_length_error, in_fcs_error, in_good};
        status_valid = 1'b1;
      end
    end
  end

  // An open frame must be closed even while rst_rx is held, so open is cleared only by por.
  always_ff @(posedge clk_rx or posedge por_rx)
    if (por_rx) begin
      open <= 1'b0;
    end else if (rst_rx) begin
      open <= 1'b0;
    end else if (in_start && !open && room) begin
      open <= 1'b1;
    end else if (end_pending || (in_finish && open && assembled == 2'd0)) begin
      open <= 1'b0;
    end

  always_ff @(posedge clk_rx) begin
    written  <= 1'b0;
    overflow <= 1'b0;
    aborted  <= rst_rx && open;

    if (rst_rx) begin
      assembled   <= '0;
      end_pending <= 1'b0;
    end else begin
      end_pending <= 1'b0;

      if (in_start && !open) begin
        written   <= room;
        overflow  <= !room;
        assembled <= '0;
      end

      if (in_valid && open) begin
        assembly  <= with_byte;
        assembled <= in_last ? 2'd0 : assembled + 2'd1;
      end

      if (in_finish && open && assembled != 2'd0) begin
        end_pending <= 1'b1;
        end_bits    <= {1'b0, in_length_error, in_fcs_error, in_good};
        assembled   <= '0;
      end
    end
  end

  // WRITE REGISTER
  // The writer's selects and the route to the block RAM together left too little margin in
  // one receive cycle, so words and status entries are registered first. No write is ever held here when the
  // room check reads the counts, because a start comes dozens of cycles after the last end.
  // Like open, the stage sees only por, so an aborted frame's end word still goes through.
  logic        store_valid, store_status;
  logic [35:0] store_word;

  always_ff @(posedge clk_rx or posedge por_rx)
    if (por_rx) begin
      store_valid  <= 1'b0;
      store_status <= 1'b0;
    end else begin
      store_valid  <= word_valid;
      store_status <= status_valid;
    end

  always_ff @(posedge clk_rx)
    store_word <= word;

  // WORD FIFO, 4 EBR
  // Room for the whole frame is reserved at its start word, so wr_ready is never needed.
  logic        head_valid, head_ready;
  logic [35:0] head;

  /* verilator lint_off PINCONNECTEMPTY */
  gray_fifo #(.WIDTH(36), .ADDR_W(ADDR_W)) u_words (
    .clk_wr(clk_rx), .por_wr(por_rx), .rst_wr(1'b0),
    .wr_valid(store_valid), .wr_data(store_word), .wr_ready(), .wr_used(used),
    .clk_rd(clk_core), .por_rd(por_core), .rst_rd(rst_core),
    .rd_data(head), .rd_valid(head_valid), .rd_ready(head_ready)
  );

  // STATUS FIFO, 1 EBR
  // Its read path has the same two registers in block RAM as in LUT RAM, so the entry
  // becomes readable in the same cycle either way.
  logic status_head_valid;

  gray_fifo #(.WIDTH(1), .ADDR_W(STATUS_ADDR_W)) u_status (
    .clk_wr(clk_rx), .por_wr(por_rx), .rst_wr(1'b0),
    .wr_valid(store_status), .wr_data(store_word[0]), .wr_ready(), .wr_used(status_used),
    .clk_rd(clk_core), .por_rd(por_core), .rst_rd(rst_core),
    .rd_data(pb_status_good), .rd_valid(status_head_valid), .rd_ready(pb_status_pop)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CORE OUTPUTS
  // An end word is held back until its status entry is readable, because the two
  // pointer crossings can resolve a cycle apart.
  assign pb_data         = head;
  assign pb_valid        = head_valid && !rst_core && !(head[35:34] == PB_END && !status_head_valid);
  assign head_ready      = pb_ready && pb_valid;
  assign pb_status_valid = status_head_valid && !rst_core;

endmodule
