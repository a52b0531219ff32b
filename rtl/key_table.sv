// Key table in block RAM, one copy for each pair of lanes, and the writer that places names.
module key_table
  import fh_pkg::*;
  import lane_pkg::*;
(
  input  logic         clk_core,
  input  logic         por_core,

  input  logic         kt_we,
  input  logic [4:0]   kt_index,
  input  logic [127:0] kt_name,
  input  logic [4:0]   kt_len,
  input  logic [3:0]   kt_role,
  output logic         kt_done,
  output logic         kt_unplaced,

  input  logic [NUM_LANES-1:0]                lane_read,
  input  logic [NUM_LANES-1:0][KT_SLOT_W-1:0] lane_slot,
  output key_row_t [NUM_LANES-1:0]            lane_row,
  output logic [NUM_LANES-1:0]                lane_hold
);

  localparam int TABLES = NUM_LANES / 2;
  localparam int ADDR_W = $clog2(KT_ROWS);
  localparam logic [ADDR_W-1:0] ENTRY_BASE = ADDR_W'(1 << KT_SLOT_W);
  localparam logic [ADDR_W-1:0] SWEEP_LAST = ENTRY_BASE + ADDR_W'(KEY_ENTRIES - 1);

  typedef enum logic [3:0] {
    W_SWEEP, W_IDLE, W_HASH, W_READ_ENTRY, W_READ_FIRST, W_READ_SECOND, W_CHOOSE, W_DECIDE, W_WRITE,
    W_RECORD, W_RESTORE
  } writer_t;

  // WRITER
  // The name, length, role and index stay as the register block holds them until the
  // writer answers, because the host's word 4 write waits for that answer.
  writer_t              state;
  logic                 pending, serving;
  logic [3:0]           byte_count;
  logic [15:0]          crc;
  logic [KT_SLOT_W-1:0] first, second;
  logic                 old_placed;
  logic [KT_SLOT_W-1:0] old_slot;
  logic                 first_taken, second_taken;
  logic                 first_free, second_free, wanted;
  logic [ADDR_W-1:0]    sweep_addr;
  logic [KT_SLOT_W-1:0] placed_slot;
  logic                 placed;

  logic [7:0] name_byte;
  assign name_byte = kt_name[127 - 8*byte_count -: 8];

  // Only names of 1 to 16 bytes are placed. A longer one could never match, so it is
  // refused like a name whose two slots are taken.
  assign wanted      = kt_len != 5'd0 && kt_len <= 5'd16;
  assign first_free  = !first_taken || (old_placed && old_slot == first);
  assign second_free = !second_taken || (old_placed && old_slot == second);

  // The writer reads a slot row's length, or an entry row's top bits, on port B of table 0.
  logic [TABLES-1:0][KT_ROW_W-1:0] row_a, row_b;
  logic [4:0]                      read_length;
  logic                            read_placed;
  logic [KT_SLOT_W-1:0]            read_slot;

  assign read_length              = row_b[0][132:128];
  assign {read_placed, read_slot} = row_b[0][KT_ROW_W-1 -: KT_SLOT_W+1];

  always_ff @(posedge clk_core) begin
    kt_done <= 1'b0;

    if (por_core) begin
      state       <= W_SWEEP;
      sweep_addr  <= '0;
      pending     <= 1'b0;
      serving     <= 1'b0;
      kt_unplaced <= 1'b0;
    end else begin
      if (kt_we)
        pending <= 1'b1;

      case (state)
        W_SWEEP: begin
          sweep_addr <= sweep_addr + 1'b1;
          if (sweep_addr == SWEEP_LAST)
            state <= W_RESTORE;
        end

        W_IDLE: if (pending) begin
          pending    <= 1'b0;
          serving    <= 1'b1;
          state      <= W_HASH;
          byte_count <= '0;
          crc        <= CRC_START;
        end

        W_HASH: begin
          if (5'(byte_count) < kt_len)
            crc <= crc_byte(crc, name_byte);
          byte_count <= byte_count + 4'd1;
          if (byte_count == 4'd15)
            state <= W_READ_ENTRY;
        end

        W_READ_ENTRY: begin
          first  <= crc[KT_SLOT_W-1:0];
          second <= crc[KT_SLOT_W-1:0] + 1'b1;
          state  <= W_READ_FIRST;
        end

        W_READ_FIRST: begin
          old_placed <= read_placed;
          old_slot   <= read_slot;
          state <= W_READ_SECOND;
        end

        W_READ_SECOND: begin
          first_taken <= read_length != 5'd0;
          state       <= W_CHOOSE;
        end

        W_CHOOSE: begin
          second_taken <= read_length != 5'd0;
          state        <= W_DECIDE;
        end

        W_DECIDE: begin
          placed      <= wanted && (first_free || second_free);
          placed_slot <= first_free ? first : second;
          kt_unplaced <= kt_len != 5'd0 && !(wanted && (first_free || second_free));
          state       <= W_WRITE;
        end

        W_WRITE:  state <= W_RECORD;

        W_RECORD: state <= W_RESTORE;

        W_RESTORE: begin
          state   <= W_IDLE;
          kt_done <= serving;
          serving <= 1'b0;
        end

        default: state <= W_IDLE;
      endcase
    end
  end

  // LANE HOLD
  // One flop per lane, set for every cycle in which the writer owns the ports.
  logic holding;
  assign holding = !(state == W_IDLE || state == W_HASH);

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_hold
    logic hold;

    (* keep *)
    always_ff @(posedge clk_core) begin
      if (por_core)
        hold <= 1'b1;
      else if (state == W_HASH)
        hold <= byte_count == 4'd15;
      else
        hold <= state != W_IDLE && state != W_RESTORE;
    end

    assign lane_hold[lane] = hold;
  end

  // TABLES
  // After the writer's last access each port reads the row that its lane last asked for,
  // so a lookup caught by the hold finds its row on the port again when the lane moves on.
  logic [NUM_LANES-1:0][KT_SLOT_W-1:0] last_slot;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_last
    always_ff @(posedge clk_core)
      if (lane_read[lane] && !holding)
        last_slot[lane] <= lane_slot[lane];
  end

  // Rows are cleared through their length, so a sweep or a removal writes the staged
  // name with length zero.
  logic              write_a, read_b;
  logic [ADDR_W-1:0] writer_a, writer_b;
  logic [KT_ROW_W-1:0] data_a, new_row, empty_row, record;

  assign new_row   = {1'b0, kt_role, kt_len, kt_name};
  assign empty_row = {10'd0, kt_name};
  assign record    = {placed, placed_slot, kt_name};

  always_comb begin
    write_a  = 1'b0;
    read_b   = 1'b0;
    data_a   = empty_row;
    writer_a = ENTRY_BASE + ADDR_W'(kt_index);
    writer_b = ENTRY_BASE + ADDR_W'(kt_index);
    case (state)
      W_SWEEP: begin
        write_a  = 1'b1;
        writer_a = sweep_addr;
      end
      W_READ_ENTRY: read_b = 1'b1;
      W_READ_FIRST: begin
        read_b   = 1'b1;
        writer_b = ADDR_W'(first);
      end
      W_READ_SECOND: begin
        read_b   = 1'b1;
        writer_b = ADDR_W'(second);
        write_a  = old_placed;
        writer_a = ADDR_W'(old_slot);
      end
      W_WRITE: begin
        write_a  = placed;
        writer_a = ADDR_W'(placed_slot);
        data_a   = new_row;
      end
      W_RECORD: begin
        write_a = 1'b1;
        data_a  = record;
      end
      default: ;
    endcase
  end

  // No read meets a write to the same row except the writer's own read of its second slot
  // while it clears the entry's old slot, and that read is then not used. Without the check
  // each table maps to one block RAM wide and deep enough, eight 1,024 x 18 blocks.
  for (genvar t = 0; t < TABLES; t++) begin : g_table
    (* ram_style = "block", no_rw_check *)
    logic [KT_ROW_W-1:0] rows [KT_ROWS];

    logic                port_a_on, port_b_on, port_a_write;
    logic [ADDR_W-1:0]   port_a_addr, port_b_addr;

    always_comb begin
      port_a_write = 1'b0;
      if (!holding) begin
        port_a_on   = lane_read[2*t];
        port_a_addr = ADDR_W'(lane_slot[2*t]);
        port_b_on   = lane_read[2*t+1];
        port_b_addr = ADDR_W'(lane_slot[2*t+1]);
      end else if (state == W_RESTORE) begin
        port_a_on   = 1'b1;
        port_a_addr = ADDR_W'(last_slot[2*t]);
        port_b_on   = 1'b1;
        port_b_addr = ADDR_W'(last_slot[2*t+1]);
      end else begin
        port_a_on    = write_a;
        port_a_write = write_a;
        port_a_addr  = writer_a;
        port_b_on    = read_b;
        port_b_addr  = writer_b;
      end
    end

    always_ff @(posedge clk_core) begin
      if (port_a_on) begin
        if (port_a_write)
          rows[port_a_addr] <= data_a;
        row_a[t] <= rows[port_a_addr];
      end
    end

    always_ff @(posedge clk_core)
      if (port_b_on)
        row_b[t] <= rows[port_b_addr];

    assign lane_row[2*t]   = row_a[t][$bits(key_row_t)-1:0];
    assign lane_row[2*t+1] = row_b[t][$bits(key_row_t)-1:0];
  end

endmodule
