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
  output logic [1:0]   price_pos,
  output logic [1:0]   qty_pos,

  input  logic [NUM_LANES-1:0] cnt_units,
  input  logic [NUM_LANES-1:0] cnt_rollbacks
);

  // CONFIGURATION
  logic [127:0] stage;
  logic [4:0]   entry_len  [KEY_ENTRIES];    // read-back copy of the lanes' tables
  logic [3:0]   entry_role [KEY_ENTRIES];
  logic [127:0] entry_name [KEY_ENTRIES];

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
  logic in_lanes, in_keys;
  assign in_lanes = rg_addr[15:8] == 8'h05;
  assign in_keys  = rg_addr[15:8] == 8'h10;

  logic [4:0] key;
  logic [2:0] word;
  assign key  = rg_addr[7:3];
  assign word = rg_addr[2:0];

  always_ff @(posedge clk_core) begin
    rg_ack   <= 1'b0;
    rg_rdata <= '0;
    kt_we    <= 1'b0;

    if (por_core) begin
      stage     <= '0;
      price_pos <= 2'd0;
      qty_pos   <= 2'd1;
      kt_index  <= '0;
      kt_name   <= '0;
      kt_len    <= '0;
      kt_role   <= '0;
      for (int e = 0; e < KEY_ENTRIES; e++) begin
        entry_len[e]  <= '0;
        entry_role[e] <= '0;
        entry_name[e] <= '0;
      end
    end else if (rg_valid && in_lanes) begin
      rg_ack <= 1'b1;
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
      rg_ack <= 1'b1;
      case (word)
        3'd0, 3'd1, 3'd2, 3'd3: begin
          rg_rdata <= entry_name[key][127 - 32*word -: 32];
          if (rg_write) stage[127 - 32*word -: 32] <= rg_wdata;
        end
        3'd4: begin
          rg_rdata <= {20'd0, entry_role[key], 3'd0, entry_len[key]};
          if (rg_write) begin
            kt_we            <= 1'b1;
            kt_index         <= key;
            kt_name          <= stage;
            kt_len           <= rg_wdata[4:0];
            kt_role          <= rg_wdata[11:8];
            entry_name[key]  <= stage;
            entry_len[key]   <= rg_wdata[4:0];
            entry_role[key]  <= rg_wdata[11:8];
          end
        end
        default: rg_rdata <= '0;
      endcase
    end
  end

endmodule
