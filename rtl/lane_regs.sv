// Lane configuration, key table staging and lane counters.
module lane_regs
  import fh_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        por_core,

  input  logic        rg_valid,
  input  logic        rg_write,
  input  logic [15:0] rg_addr,
  input  logic [31:0] rg_wdata,
  output logic        rg_ack,
  output logic [31:0] rg_rdata,

  output logic         kt_we,
  output logic [4:0]   kt_index,
  output logic [127:0] kt_name,
  output logic [4:0]   kt_len,
  output logic [3:0]   kt_role,
  input  logic         kt_done,
  input  logic         kt_unplaced,
  output logic [1:0]   price_pos,
  output logic [1:0]   qty_pos,

  input  logic [NUM_LANES-1:0] cnt_units,
  input  logic [NUM_LANES-1:0] cnt_rollbacks
);

  // CONFIGURATION
  logic [127:0] stage;

  // The key table reads the name, length, role and index until it answers with kt_done, and
  // the word 4 write is answered only then. The bus carries one access at a time, so the
  // staged name can be handed over as it stands.
  assign kt_name = stage;

  // KEY TABLE COPY
  // The read-back copy of the lanes' tables sits in block RAM, one word per entry. Block RAM
  // is not cleared by por, so an entry reads as zero until its valid bit, cleared by por, is
  // set by its first write. Reads and writes of the copy never share a cycle.
  (* ram_style = "block", no_rw_check *)
  logic [136:0]           entries [KEY_ENTRIES];   // {role, len, name}
  logic [KEY_ENTRIES-1:0] entry_valid;
  logic [KEY_ENTRIES-1:0] entry_unplaced;   // the table writer found no slot for the name
  logic [136:0]           entry, entry_held;
  logic [1:0]             key_access;       // RAM read, then RAM output held
  logic                   key_valid, key_write, key_unplaced;
  logic                   placing;          // a word 4 write waits for the table writer
  logic [2:0]             key_word;

  // COUNTERS
  logic [31:0] units     [NUM_LANES];
  logic [31:0] rollbacks [NUM_LANES];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        units[lane]     <= '0;
        rollbacks[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (cnt_units[lane])     units[lane]     <= units[lane] + 32'd1;
        if (cnt_rollbacks[lane]) rollbacks[lane] <= rollbacks[lane] + 32'd1;
      end
    end
  end

  // ACCESS
  logic in_lanes, in_keys, lane_listed;
  assign in_lanes    = rg_addr[15:8] == 8'h05;
  assign in_keys     = rg_addr[15:8] == 8'h10;
  assign lane_listed = rg_addr[7:0] == 8'h00 || (rg_addr[7:4] == 4'h1 && !rg_addr[1]);

  logic [4:0] key;
  logic [2:0] word;
  assign key  = rg_addr[7:3];
  assign word = rg_addr[2:0];

  always_ff @(posedge clk_core)
    if (rg_valid && in_keys && rg_write && word == 3'd4)
      entries[key] <= {rg_wdata[11:8], rg_wdata[4:0], stage};

  // The RAM output is held in a plain register before the word select, because the block
  // RAM is slow to its output.
  always_ff @(posedge clk_core) begin
    if (rg_valid && in_keys && !rg_write)
      entry <= entries[key];
    entry_held <= entry;
  end

  // A key table access is answered two cycles later than the others, and a word 4 write
  // once the table writer has placed or refused the name.
  always_ff @(posedge clk_core) begin
    rg_ack     <= 1'b0;
    rg_rdata   <= '0;
    kt_we      <= 1'b0;
    key_access <= {key_access[0], 1'b0};

    if (por_core) begin
      stage          <= '0;
      price_pos      <= 2'd0;
      qty_pos        <= 2'd1;
      kt_index       <= '0;
      kt_len         <= '0;
      kt_role        <= '0;
      entry_valid    <= '0;
      entry_unplaced <= '0;
      placing        <= 1'b0;
    end else if (kt_done) begin
      rg_ack                   <= placing;
      placing                  <= 1'b0;
      entry_unplaced[kt_index] <= kt_unplaced;
    end else if (rg_valid && in_lanes) begin
      rg_ack <= lane_listed;
      if (rg_addr[7:0] == 8'h00) begin
        rg_rdata <= {26'd0, qty_pos, 2'd0, price_pos};
        if (rg_write) begin
          price_pos <= rg_wdata[1:0];
          qty_pos   <= rg_wdata[5:4];
        end
      end else if (rg_addr[7:0] >= 8'h10 && rg_addr[7:0] < 8'h20) begin
        case (rg_addr[1:0])
          2'd0:    rg_rdata <= units[rg_addr[3:2]];
          2'd1:    rg_rdata <= rollbacks[rg_addr[3:2]];
          default: rg_rdata <= '0;
        endcase
      end
    end else if (rg_valid && in_keys) begin
      key_access   <= 2'b01;
      key_valid    <= entry_valid[key];
      key_unplaced <= entry_unplaced[key];
      key_write    <= rg_write;
      key_word     <= word;
      if (rg_write && word < 3'd4)
        stage[127 - 32*word -: 32] <= rg_wdata;
      if (rg_write && word == 3'd4) begin
        kt_we            <= 1'b1;
        kt_index         <= key;
        kt_len           <= rg_wdata[4:0];
        kt_role          <= rg_wdata[11:8];
        entry_valid[key] <= 1'b1;
        placing          <= 1'b1;
      end
    end else if (key_access[1]) begin
      rg_ack <= key_word < 3'd4 || (key_word == 3'd4 && !key_write);
      if (key_valid && !key_write) begin
        case (key_word)
          3'd0, 3'd1, 3'd2, 3'd3: rg_rdata <= entry_held[127 - 32*key_word -: 32];
          3'd4:                   rg_rdata <= {key_unplaced, 19'd0, entry_held[136:133], 3'd0, entry_held[132:128]};
          default:                rg_rdata <= '0;
        endcase
      end
    end
  end

endmodule
