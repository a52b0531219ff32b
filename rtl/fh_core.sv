// Core domain: arbiter, parse lanes, merge, book sides and publisher.
module fh_core
  import fh_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         por_core,

  // port buffers
  input  logic [35:0]  pb_a_data,
  input  logic         pb_a_valid,
  output logic         pb_a_ready,
  input  logic         pb_a_status_valid,
  input  logic         pb_a_status_good,
  output logic         pb_a_status_pop,
  input  logic         port_a_up,
  input  logic [35:0]  pb_b_data,
  input  logic         pb_b_valid,
  output logic         pb_b_ready,
  input  logic         pb_b_status_valid,
  input  logic         pb_b_status_good,
  output logic         pb_b_status_pop,
  input  logic         port_b_up,

  // frame FIFOs to tx
  output logic [35:0]  rq_a_data,
  output logic         rq_a_valid,
  input  logic         rq_a_ready,
  output logic [35:0]  rq_b_data,
  output logic         rq_b_valid,
  input  logic         rq_b_ready,
  output logic [35:0]  pf_data,
  output logic         pf_valid,
  input  logic         pf_ready,
  input  logic [9:0]   pf_frames_waiting,
  input  logic [9:0]   pf_frames_unsent,
  input  logic         tx_in_reset,

  // register channel from ctrl
  input  logic         reg_req,
  input  logic [3:0]   reg_tag,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [3:0]   reg_ack_tag,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  output logic         gap_toggle,
  output logic         dbe_toggle
);

  // REGISTER BUS
  logic        rg_valid, rg_write;
  logic [15:0] rg_addr;
  logic [31:0] rg_wdata;
  logic        ack_arbiter, ack_lanes, ack_merge, ack_publisher, ack_bid, ack_ask;
  logic [31:0] rdata_arbiter, rdata_lanes, rdata_merge, rdata_publisher, rdata_bid, rdata_ask;

  // RESET COPIES
  // The core reset reaches about 11,000 flops across the die. Each unit takes a registered
  // copy of its own, which the placement puts among its loads, so that no unit's reset logic
  // hangs on one net from the synchronizer. Every user of the core reset, here and in the
  // feed ports and frame FIFOs, sees it one cycle behind the synchronizer.
  localparam int RST_BRIDGE    = 0;
  localparam int RST_ARBITER   = 1;
  localparam int RST_LANES     = 2;     // lane registers
  localparam int RST_MERGE     = 3;
  localparam int RST_BID       = 4;
  localparam int RST_ASK       = 5;
  localparam int RST_PUBLISHER = 6;
  localparam int RST_PARSER    = 7;     // one per parse lane from here
  localparam int RST_COPIES    = RST_PARSER + NUM_LANES;

  logic [RST_COPIES-1:0] rst_unit;

  for (genvar unit = 0; unit < RST_COPIES; unit++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk_core or posedge por_core)
      if (por_core) rst_unit[unit] <= 1'b1;
      else          rst_unit[unit] <= rst_core;
  end

  reg_bridge bridge (
    .clk(clk_core), .rst(rst_unit[RST_BRIDGE]),
    .req(reg_req), .req_tag(reg_tag), .req_write(reg_write), .req_addr(reg_addr), .req_wdata(reg_wdata),
    .ack(reg_ack), .ack_tag(reg_ack_tag), .ack_rdata(reg_rdata), .ack_err(reg_err),
    .rg_valid, .rg_write, .rg_addr, .rg_wdata,
    .rg_ack(ack_arbiter | ack_lanes | ack_merge | ack_publisher | ack_bid | ack_ask),
    .rg_rdata(rdata_arbiter | rdata_lanes | rdata_merge | rdata_publisher | rdata_bid | rdata_ask)
  );

  // Each unit takes its own registered copy of the request, placed with the unit, so
  // that no address or write data net runs from the bridge across the die to every
  // unit. A unit sees the request one cycle after the bridge issues it.
  //
  // The copies are cleared by por_core, because Yosys folds a plain address flop into the
  // read port of a register array behind it and merges the flops that it maps back out.
  // That put the low address bits of the bid, ask and lane copies on the publisher's copy.
  localparam int BUS_ARBITER   = 0;
  localparam int BUS_LANES     = 1;
  localparam int BUS_MERGE     = 2;
  localparam int BUS_BID       = 3;
  localparam int BUS_ASK       = 4;
  localparam int BUS_PUBLISHER = 5;
  localparam int BUS_COPIES    = 6;
  localparam int BUS_W         = 50;

  logic [BUS_W-1:0]                 bus_request;
  logic [BUS_COPIES-1:0][BUS_W-1:0] bus_copy;        // packed, so that synthesis keeps every copy
  logic [BUS_COPIES-1:0]            bus_valid, bus_write;
  logic [BUS_COPIES-1:0][15:0]      bus_addr;
  logic [BUS_COPIES-1:0][31:0]      bus_wdata;

  assign bus_request = {rg_valid && !rst_unit[RST_BRIDGE], rg_write, rg_addr, rg_wdata};

  for (genvar unit = 0; unit < BUS_COPIES; unit++) begin : g_bus
    (* keep *)
    always_ff @(posedge clk_core or posedge por_core)
      if (por_core) bus_copy[unit] <= '0;
      else          bus_copy[unit] <= bus_request;

    assign {bus_valid[unit], bus_write[unit], bus_addr[unit], bus_wdata[unit]} = bus_copy[unit];
  end

  // ARBITER
  logic [NUM_LANES*36-1:0] li_data;
  logic [NUM_LANES-1:0]    li_valid, li_ready;
  logic [NUM_LANES-1:0]    lane_drained, lane_skip, skip_pending;
  logic [511:0]            stale_map;
  logic                    stale_settling;

  arbiter arbiter (
    .clk_core, .rst_core(rst_unit[RST_ARBITER]), .por_core,
    .pb_a_data, .pb_a_valid, .pb_a_ready, .pb_a_status_valid, .pb_a_status_good, .pb_a_status_pop, .port_a_up,
    .pb_b_data, .pb_b_valid, .pb_b_ready, .pb_b_status_valid, .pb_b_status_good, .pb_b_status_pop, .port_b_up,
    .li_data, .li_valid, .li_ready, .lane_drained, .lane_skip, .skip_pending,
    .rq_a_data, .rq_a_valid, .rq_a_ready,
    .rq_b_data, .rq_b_valid, .rq_b_ready,
    .stale_map, .stale_settling,
    .rg_valid(bus_valid[BUS_ARBITER]), .rg_write(bus_write[BUS_ARBITER]), .rg_addr(bus_addr[BUS_ARBITER]),
    .rg_wdata(bus_wdata[BUS_ARBITER]), .rg_ack(ack_arbiter), .rg_rdata(rdata_arbiter),
    .gap_toggle
  );

  // LANES
  logic         kt_we;
  logic [4:0]   kt_index;
  logic [127:0] kt_name;
  logic [4:0]   kt_len;
  logic [3:0]   kt_role;
  logic         kt_done, kt_unplaced;
  logic [1:0]   price_pos, qty_pos;
  logic [NUM_LANES-1:0] cnt_units, cnt_rollbacks;

  lane_regs lane_registers (
    .clk_core, .rst_core(rst_unit[RST_LANES]), .por_core,
    .rg_valid(bus_valid[BUS_LANES]), .rg_write(bus_write[BUS_LANES]), .rg_addr(bus_addr[BUS_LANES]),
    .rg_wdata(bus_wdata[BUS_LANES]), .rg_ack(ack_lanes), .rg_rdata(rdata_lanes),
    .kt_we, .kt_index, .kt_name, .kt_len, .kt_role, .kt_done, .kt_unplaced, .price_pos, .qty_pos,
    .cnt_units, .cnt_rollbacks
  );

  logic [NUM_LANES-1:0]                          kt_read, kt_hold;
  logic [NUM_LANES-1:0][lane_pkg::KT_SLOT_W-1:0] kt_slot;
  lane_pkg::key_row_t [NUM_LANES-1:0]            kt_row;

  key_table key_table (
    .clk_core, .por_core,
    .kt_we, .kt_index, .kt_name, .kt_len, .kt_role, .kt_done, .kt_unplaced,
    .lane_read(kt_read), .lane_slot(kt_slot), .lane_row(kt_row), .lane_hold(kt_hold)
  );

  logic [NUM_LANES*ITEM_W-1:0] it_data;
  logic [NUM_LANES-1:0]        it_valid, it_ready;
  logic [NUM_LANES-1:0]        hd_valid, hd_sym_valid, hd_type_valid, hd_snapshot;
  logic [NUM_LANES*128-1:0]    hd_sym_name;
  logic [NUM_LANES*5-1:0]      hd_sym_len;
  logic [NUM_LANES*10-1:0]     hd_sym_hash;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : lanes
    parse_lane parser (
      .clk_core, .rst_core(rst_unit[RST_PARSER + lane]),
      .li_data(li_data[lane*36 +: 36]), .li_valid(li_valid[lane]), .li_ready(li_ready[lane]),
      .it_data(it_data[lane*ITEM_W +: ITEM_W]), .it_valid(it_valid[lane]), .it_ready(it_ready[lane]),
      .hd_valid(hd_valid[lane]), .hd_sym_valid(hd_sym_valid[lane]),
      .hd_sym_name(hd_sym_name[lane*128 +: 128]), .hd_sym_len(hd_sym_len[lane*5 +: 5]),
      .hd_sym_hash(hd_sym_hash[lane*10 +: 10]),
      .hd_type_valid(hd_type_valid[lane]), .hd_snapshot(hd_snapshot[lane]),
      .kt_read(kt_read[lane]), .kt_slot(kt_slot[lane]), .kt_row(kt_row[lane]), .kt_hold(kt_hold[lane]),
      .price_pos, .qty_pos,
      .cnt_units(cnt_units[lane]), .cnt_rollbacks(cnt_rollbacks[lane]),
      .drained(lane_drained[lane])
    );
  end

  // MERGE
  logic        bid_op_valid, bid_op_ready, ask_op_valid, ask_op_ready;
  logic [2:0]  bid_op_code, ask_op_code;
  logic [8:0]  bid_op_sym, ask_op_sym;
  logic [31:0] bid_op_price, bid_op_qty, ask_op_price, ask_op_qty;
  logic        bid_scrub_valid, bid_scrub_ready, ask_scrub_valid, ask_scrub_ready;
  logic [8:0]  bid_scrub_sym, ask_scrub_sym;
  logic        tk_valid, tk_ready, tk_bid, tk_ask;
  logic [3:0]  tk_kind;
  logic [8:0]  tk_sym;
  logic [63:0] tk_seq;
  logic [511:0] sym_enable;

  merge merge (
    .clk_core, .rst_core(rst_unit[RST_MERGE]), .por_core,
    .it_data, .it_valid, .it_ready,
    .lane_skip, .skip_pending,
    .hd_valid, .hd_sym_valid, .hd_sym_name, .hd_sym_len, .hd_sym_hash, .hd_type_valid, .hd_snapshot,
    .bid_op_valid, .bid_op_ready, .bid_op_code, .bid_op_sym, .bid_op_price, .bid_op_qty,
    .ask_op_valid, .ask_op_ready, .ask_op_code, .ask_op_sym, .ask_op_price, .ask_op_qty,
    .bid_scrub_dbe_valid(bid_scrub_valid), .bid_scrub_dbe_ready(bid_scrub_ready), .bid_scrub_dbe_sym(bid_scrub_sym),
    .ask_scrub_dbe_valid(ask_scrub_valid), .ask_scrub_dbe_ready(ask_scrub_ready), .ask_scrub_dbe_sym(ask_scrub_sym),
    .tk_valid, .tk_ready, .tk_kind, .tk_sym, .tk_seq, .tk_bid, .tk_ask,
    .sym_enable,
    .rg_valid(bus_valid[BUS_MERGE]), .rg_write(bus_write[BUS_MERGE]), .rg_addr(bus_addr[BUS_MERGE]),
    .rg_wdata(bus_wdata[BUS_MERGE]), .rg_ack(ack_merge), .rg_rdata(rdata_merge)
  );

  // BOOK SIDES
  logic         bid_res_valid, bid_res_ready, ask_res_valid, ask_res_ready;
  logic [8:0]   bid_res_sym, ask_res_sym;
  logic [319:0] bid_res_levels, ask_res_levels;
  logic [4:0]   bid_res_count, ask_res_count;
  logic         bid_res_truncated, bid_res_short, bid_res_corrected, bid_res_dbe;
  logic         ask_res_truncated, ask_res_short, ask_res_corrected, ask_res_dbe;

  book_side #(.SIDE(0), .REG_BASE(16'h0800)) bid_side (
    .clk_core, .rst_core(rst_unit[RST_BID]), .por_core,
    .op_valid(bid_op_valid), .op_ready(bid_op_ready), .op_code(bid_op_code), .op_sym(bid_op_sym),
    .op_price(bid_op_price), .op_qty(bid_op_qty),
    .res_valid(bid_res_valid), .res_ready(bid_res_ready), .res_sym(bid_res_sym), .res_levels(bid_res_levels),
    .res_count(bid_res_count), .res_truncated(bid_res_truncated), .res_short(bid_res_short),
    .res_corrected(bid_res_corrected), .res_dbe(bid_res_dbe),
    .scrub_dbe_valid(bid_scrub_valid), .scrub_dbe_ready(bid_scrub_ready), .scrub_dbe_sym(bid_scrub_sym),
    .rg_valid(bus_valid[BUS_BID]), .rg_write(bus_write[BUS_BID]), .rg_addr(bus_addr[BUS_BID]),
    .rg_wdata(bus_wdata[BUS_BID]), .rg_ack(ack_bid), .rg_rdata(rdata_bid),
    .mon_wr_en(), .mon_wr_sym(), .mon_wr_words()
  );

  book_side #(.SIDE(1), .REG_BASE(16'h0900)) ask_side (
    .clk_core, .rst_core(rst_unit[RST_ASK]), .por_core,
    .op_valid(ask_op_valid), .op_ready(ask_op_ready), .op_code(ask_op_code), .op_sym(ask_op_sym),
    .op_price(ask_op_price), .op_qty(ask_op_qty),
    .res_valid(ask_res_valid), .res_ready(ask_res_ready), .res_sym(ask_res_sym), .res_levels(ask_res_levels),
    .res_count(ask_res_count), .res_truncated(ask_res_truncated), .res_short(ask_res_short),
    .res_corrected(ask_res_corrected), .res_dbe(ask_res_dbe),
    .scrub_dbe_valid(ask_scrub_valid), .scrub_dbe_ready(ask_scrub_ready), .scrub_dbe_sym(ask_scrub_sym),
    .rg_valid(bus_valid[BUS_ASK]), .rg_write(bus_write[BUS_ASK]), .rg_addr(bus_addr[BUS_ASK]),
    .rg_wdata(bus_wdata[BUS_ASK]), .rg_ack(ack_ask), .rg_rdata(rdata_ask),
    .mon_wr_en(), .mon_wr_sym(), .mon_wr_words()
  );

  // PUBLISHER
  publisher publisher (
    .clk_core, .rst_core(rst_unit[RST_PUBLISHER]), .por_core,
    .tk_valid, .tk_ready, .tk_kind, .tk_sym, .tk_seq, .tk_bid, .tk_ask,
    .bid_res_valid, .bid_res_ready, .bid_res_sym, .bid_res_levels, .bid_res_count,
    .bid_res_truncated, .bid_res_short, .bid_res_corrected, .bid_res_dbe,
    .ask_res_valid, .ask_res_ready, .ask_res_sym, .ask_res_levels, .ask_res_count,
    .ask_res_truncated, .ask_res_short, .ask_res_corrected, .ask_res_dbe,
    .sym_enable, .stale_map, .stale_settling,
    .pf_data, .pf_valid, .pf_ready, .frames_waiting(pf_frames_waiting), .frames_unsent(pf_frames_unsent),
    .tx_in_reset,
    .rg_valid(bus_valid[BUS_PUBLISHER]), .rg_write(bus_write[BUS_PUBLISHER]), .rg_addr(bus_addr[BUS_PUBLISHER]),
    .rg_wdata(bus_wdata[BUS_PUBLISHER]), .rg_ack(ack_publisher), .rg_rdata(rdata_publisher)
  );

  // INTERRUPT EVENTS
  // The toggle survives a core reset so that the reset itself is not seen as an event.
  always_ff @(posedge clk_core) begin
    if (por_core)
      dbe_toggle <= 1'b0;
    else if ((bid_res_valid && bid_res_ready && bid_res_dbe) || (ask_res_valid && ask_res_ready && ask_res_dbe) ||
             (bid_scrub_valid && bid_scrub_ready) || (ask_scrub_valid && ask_scrub_ready))
      dbe_toggle <= !dbe_toggle;
  end

endmodule
