// Market-data card top level: pins, clocks, resets and the domains.
module fh_top
  import fh_pkg::*;
(
  input  logic       clk_25m,
  input  logic       board_rst_n,

  input  logic       rgmii_a_rxc,
  input  logic       rgmii_a_rx_ctl,
  input  logic [3:0] rgmii_a_rxd,
  output logic       rgmii_a_txc,
  output logic       rgmii_a_tx_ctl,
  output logic [3:0] rgmii_a_txd,
  output logic       phy_a_rst_n,
  output logic       mdc,
  inout  wire        mdio,

  input  logic       rgmii_b_rxc,
  input  logic       rgmii_b_rx_ctl,
  input  logic [3:0] rgmii_b_rxd,
  output logic       rgmii_b_txc,
  output logic       rgmii_b_tx_ctl,
  output logic [3:0] rgmii_b_txd,
  output logic       phy_b_rst_n,

  input  logic       rgmii_p_rxc,
  input  logic       rgmii_p_rx_ctl,
  input  logic [3:0] rgmii_p_rxd,
  output logic       rgmii_p_txc,
  output logic       rgmii_p_tx_ctl,
  output logic [3:0] rgmii_p_txd,
  output logic       phy_p_rst_n,
  output logic       mdc_p,
  inout  wire        mdio_p,

  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output wire        spi_miso,
  output logic       irq_n,
  output logic [3:0] led,
  input  logic       pps_in
);

  // CLOCKS
  logic clk_ctrl, clk_tx, clk_core, pll_locked;
  logic clk_rx_a, clk_rx_b, clk_rx_p;

  assign clk_ctrl = clk_25m;

  pll_core pll (.clk_25m, .clk_tx, .clk_core, .locked(pll_locked));

  // RESETS
  logic por_request;
  logic por_ctrl, rst_ctrl, ctrl_reset_request, por_core, rst_core, rst_tx;
  logic por_rx_a, rst_rx_a, por_rx_b, rst_rx_b;
  logic [3:0] reset_request;                 // rx_a, rx_b, core, tx

  assign por_request = !board_rst_n;

  reset_sync reset_ctrl (.clk(clk_ctrl), .por_request, .reset_request(ctrl_reset_request), .por(por_ctrl), .rst(rst_ctrl));
  reset_sync reset_core (.clk(clk_core), .por_request, .reset_request(reset_request[2]), .por(por_core), .rst(rst_core));
  reset_sync reset_tx   (.clk(clk_tx), .por_request, .reset_request(reset_request[3]), .por(), .rst(rst_tx));
  reset_sync reset_rx_a (.clk(clk_rx_a), .por_request, .reset_request(reset_request[0]), .por(por_rx_a), .rst(rst_rx_a));
  reset_sync reset_rx_b (.clk(clk_rx_b), .por_request, .reset_request(reset_request[1]), .por(por_rx_b), .rst(rst_rx_b));

  // The feed ports and frame FIFOs take registered copies of the core reset beside them, a
  // cycle behind the synchronizer like the units inside the core.
  logic rst_core_a, rst_core_b, rst_core_p;

  (* keep *)
  always_ff @(posedge clk_core or posedge por_core)
    if (por_core) {rst_core_a, rst_core_b, rst_core_p} <= '1;
    else          {rst_core_a, rst_core_b, rst_core_p} <= {3{rst_core}};

  logic tx_in_reset;
  sync_bit #(.RESET_VALUE(1'b1)) tx_reset_to_core (.clk(clk_core), .por(por_core), .d(rst_tx), .q(tx_in_reset));

  // REGISTER CHANNELS
  logic [3:0]   ch_req, ch_tag, ch_ack, ch_err;
  logic         ch_write;
  logic [15:0]  ch_addr, ch_ack_tag;
  logic [31:0]  ch_wdata;
  logic [127:0] ch_rdata;

  logic        rx_a_rg_valid, rx_a_rg_write, rx_a_rg_ack;
  logic [15:0] rx_a_rg_addr;
  logic [31:0] rx_a_rg_wdata, rx_a_rg_rdata;
  logic        rx_b_rg_valid, rx_b_rg_write, rx_b_rg_ack;
  logic [15:0] rx_b_rg_addr;
  logic [31:0] rx_b_rg_wdata, rx_b_rg_rdata;
  logic        tx_rg_valid, tx_rg_ack;       // the transmit window is read only
  logic [15:0] tx_rg_addr;
  logic [31:0] tx_rg_rdata;

  reg_bridge bridge_rx_a (
    .clk(clk_rx_a), .rst(rst_rx_a),
    .req(ch_req[0]), .req_tag(ch_tag), .req_write(ch_write), .req_addr(ch_addr), .req_wdata(ch_wdata),
    .ack(ch_ack[0]), .ack_tag(ch_ack_tag[3:0]), .ack_rdata(ch_rdata[31:0]), .ack_err(ch_err[0]),
    .rg_valid(rx_a_rg_valid), .rg_write(rx_a_rg_write), .rg_addr(rx_a_rg_addr), .rg_wdata(rx_a_rg_wdata),
    .rg_ack(rx_a_rg_ack), .rg_rdata(rx_a_rg_rdata)
  );

  reg_bridge bridge_rx_b (
    .clk(clk_rx_b), .rst(rst_rx_b),
    .req(ch_req[1]), .req_tag(ch_tag), .req_write(ch_write), .req_addr(ch_addr), .req_wdata(ch_wdata),
    .ack(ch_ack[1]), .ack_tag(ch_ack_tag[7:4]), .ack_rdata(ch_rdata[63:32]), .ack_err(ch_err[1]),
    .rg_valid(rx_b_rg_valid), .rg_write(rx_b_rg_write), .rg_addr(rx_b_rg_addr), .rg_wdata(rx_b_rg_wdata),
    .rg_ack(rx_b_rg_ack), .rg_rdata(rx_b_rg_rdata)
  );

  reg_bridge bridge_tx (
    .clk(clk_tx), .rst(rst_tx),
    .req(ch_req[2]), .req_tag(ch_tag), .req_write(ch_write), .req_addr(ch_addr), .req_wdata(ch_wdata),
    .ack(ch_ack[2]), .ack_tag(ch_ack_tag[11:8]), .ack_rdata(ch_rdata[95:64]), .ack_err(ch_err[2]),
    .rg_valid(tx_rg_valid), .rg_write(), .rg_addr(tx_rg_addr), .rg_wdata(),
    .rg_ack(tx_rg_ack), .rg_rdata(tx_rg_rdata)
  );

  // FEED PORTS
  logic [35:0] pb_a_data, pb_b_data;
  logic        pb_a_valid, pb_a_ready, pb_a_status_valid, pb_a_status_good, pb_a_status_pop, port_a_up;
  logic        pb_b_valid, pb_b_ready, pb_b_status_valid, pb_b_status_good, pb_b_status_pop, port_b_up;
  logic        link_a, link_b, link_p;
  logic [1:0]  feed_clock_good;

  feed_port #(.BASE(16'h0100)) port_a (
    .rgmii_rxc(rgmii_a_rxc), .rgmii_rx_ctl(rgmii_a_rx_ctl), .rgmii_rxd(rgmii_a_rxd),
    .clk_rx(clk_rx_a), .por_rx(por_rx_a), .rst_rx(rst_rx_a),
    .rg_valid(rx_a_rg_valid), .rg_write(rx_a_rg_write), .rg_addr(rx_a_rg_addr), .rg_wdata(rx_a_rg_wdata),
    .rg_ack(rx_a_rg_ack), .rg_rdata(rx_a_rg_rdata), .link_ok(link_a),
    .clk_core, .por_core, .rst_core(rst_core_a), .clock_good(feed_clock_good[0]),
    .pb_data(pb_a_data), .pb_valid(pb_a_valid), .pb_ready(pb_a_ready),
    .pb_status_valid(pb_a_status_valid), .pb_status_good(pb_a_status_good), .pb_status_pop(pb_a_status_pop),
    .port_up(port_a_up)
  );

  feed_port #(.BASE(16'h0200)) port_b (
    .rgmii_rxc(rgmii_b_rxc), .rgmii_rx_ctl(rgmii_b_rx_ctl), .rgmii_rxd(rgmii_b_rxd),
    .clk_rx(clk_rx_b), .por_rx(por_rx_b), .rst_rx(rst_rx_b),
    .rg_valid(rx_b_rg_valid), .rg_write(rx_b_rg_write), .rg_addr(rx_b_rg_addr), .rg_wdata(rx_b_rg_wdata),
    .rg_ack(rx_b_rg_ack), .rg_rdata(rx_b_rg_rdata), .link_ok(link_b),
    .clk_core, .por_core, .rst_core(rst_core_b), .clock_good(feed_clock_good[1]),
    .pb_data(pb_b_data), .pb_valid(pb_b_valid), .pb_ready(pb_b_ready),
    .pb_status_valid(pb_b_status_valid), .pb_status_good(pb_b_status_good), .pb_status_pop(pb_b_status_pop),
    .port_up(port_b_up)
  );

  // PUBLISH PORT LINK
  // Only the in-band status of PHY P is used, taken between frames.
  logic       p_dv, p_er;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] p_data;                        // only the in-band status nibble is used
  /* verilator lint_on UNUSEDSIGNAL */

  rgmii_rx publish_receive (
    .rgmii_rxc(rgmii_p_rxc), .rgmii_rx_ctl(rgmii_p_rx_ctl), .rgmii_rxd(rgmii_p_rxd),
    .clk_rx(clk_rx_p), .rx_dv(p_dv), .rx_er(p_er), .rx_data(p_data)
  );

  always_ff @(posedge clk_rx_p)
    if (!p_dv && !p_er)
      link_p <= p_data[0] && p_data[2:1] == 2'b10 && p_data[3];

  // CORE
  logic [35:0] rq_a_data, rq_b_data, pf_data;
  logic        rq_a_valid, rq_a_ready, rq_b_valid, rq_b_ready, pf_valid, pf_ready;
  logic [9:0]  pf_frames_waiting, pf_frames_unsent;
  logic        gap_toggle, dbe_toggle;

  fh_core core (
    .clk_core, .rst_core, .por_core,
    .pb_a_data, .pb_a_valid, .pb_a_ready, .pb_a_status_valid, .pb_a_status_good, .pb_a_status_pop, .port_a_up,
    .pb_b_data, .pb_b_valid, .pb_b_ready, .pb_b_status_valid, .pb_b_status_good, .pb_b_status_pop, .port_b_up,
    .rq_a_data, .rq_a_valid, .rq_a_ready, .rq_b_data, .rq_b_valid, .rq_b_ready,
    .pf_data, .pf_valid, .pf_ready, .pf_frames_waiting, .pf_frames_unsent, .tx_in_reset,
    .reg_req(ch_req[3]), .reg_tag(ch_tag), .reg_write(ch_write), .reg_addr(ch_addr), .reg_wdata(ch_wdata),
    .reg_ack(ch_ack[3]), .reg_ack_tag(ch_ack_tag[15:12]), .reg_rdata(ch_rdata[127:96]), .reg_err(ch_err[3]),
    .gap_toggle, .dbe_toggle
  );

  // TRANSMIT RESETS
  // Every port has its own synchronizer beside its MAC, so that no transmit reset net
  // spans the die: port P sits at the right edge and ports A and B at the left. Each
  // releases on the third edge after the request falls, like reset_tx, which only reports
  // the domain's state to core and ctrl.
  logic [2:0] por_tx_port, rst_tx_port;     // P, A, B

  reset_sync reset_tx_p (.clk(clk_tx), .por_request, .reset_request(reset_request[3]),
                         .por(por_tx_port[0]), .rst(rst_tx_port[0]));
  reset_sync reset_tx_a (.clk(clk_tx), .por_request, .reset_request(reset_request[3]),
                         .por(por_tx_port[1]), .rst(rst_tx_port[1]));
  reset_sync reset_tx_b (.clk(clk_tx), .por_request, .reset_request(reset_request[3]),
                         .por(por_tx_port[2]), .rst(rst_tx_port[2]));

  // Each synchronizer feeds two registered copies, one beside the read side of the port's FIFO
  // and one beside its MAC and counters, so that its own net stays short. A port therefore
  // leaves reset one edge after its synchronizer, on the fourth edge after the request falls.
  logic [2:0] rst_tx_fifo, rst_tx_mac;      // P, A, B

  for (genvar port = 0; port < 3; port++) begin : g_tx_reset
    logic por_port, fifo_copy, mac_copy;

    assign por_port = por_tx_port[port];

    (* keep *)
    always_ff @(posedge clk_tx or posedge por_port)
      if (por_port) {fifo_copy, mac_copy} <= '1;
      else          {fifo_copy, mac_copy} <= {2{rst_tx_port[port]}};

    assign rst_tx_fifo[port] = fifo_copy;
    assign rst_tx_mac[port]  = mac_copy;
  end

  // TRANSMIT
  logic [35:0] tx_p_word, tx_a_word, tx_b_word;
  logic        tx_p_valid, tx_p_ready, tx_a_valid, tx_a_ready, tx_b_valid, tx_b_ready;
  logic        sent_p, sent_a, sent_b, cut_p, cut_a, cut_b;

  frame_fifo fifo_p (
    .clk_core, .por_core, .rst_core(rst_core_p),
    .wr_data(pf_data), .wr_valid(pf_valid), .wr_ready(pf_ready),
    .frames_waiting(pf_frames_waiting), .frames_unsent(pf_frames_unsent),
    .clk_tx, .por_tx(por_tx_port[0]), .rst_tx(rst_tx_fifo[0]),
    .rd_data(tx_p_word), .rd_valid(tx_p_valid), .rd_ready(tx_p_ready)
  );

  frame_fifo fifo_a (
    .clk_core, .por_core, .rst_core(rst_core_a),
    .wr_data(rq_a_data), .wr_valid(rq_a_valid), .wr_ready(rq_a_ready),
    .frames_waiting(), .frames_unsent(),
    .clk_tx, .por_tx(por_tx_port[1]), .rst_tx(rst_tx_fifo[1]),
    .rd_data(tx_a_word), .rd_valid(tx_a_valid), .rd_ready(tx_a_ready)
  );

  frame_fifo fifo_b (
    .clk_core, .por_core, .rst_core(rst_core_b),
    .wr_data(rq_b_data), .wr_valid(rq_b_valid), .wr_ready(rq_b_ready),
    .frames_waiting(), .frames_unsent(),
    .clk_tx, .por_tx(por_tx_port[2]), .rst_tx(rst_tx_fifo[2]),
    .rd_data(tx_b_word), .rd_valid(tx_b_valid), .rd_ready(tx_b_ready)
  );

  logic       p_tx_en, a_tx_en, b_tx_en, p_tx_er, a_tx_er, b_tx_er;
  logic [7:0] p_tx_data, a_tx_data, b_tx_data;

  eth_tx_mac mac_p (
    .clk_tx, .rst_tx(rst_tx_mac[0]),
    .rd_data(tx_p_word), .rd_valid(tx_p_valid), .rd_ready(tx_p_ready),
    .tx_en(p_tx_en), .tx_er(p_tx_er), .tx_data(p_tx_data), .sent(sent_p), .cut(cut_p)
  );

  eth_tx_mac mac_a (
    .clk_tx, .rst_tx(rst_tx_mac[1]),
    .rd_data(tx_a_word), .rd_valid(tx_a_valid), .rd_ready(tx_a_ready),
    .tx_en(a_tx_en), .tx_er(a_tx_er), .tx_data(a_tx_data), .sent(sent_a), .cut(cut_a)
  );

  eth_tx_mac mac_b (
    .clk_tx, .rst_tx(rst_tx_mac[2]),
    .rd_data(tx_b_word), .rd_valid(tx_b_valid), .rd_ready(tx_b_ready),
    .tx_en(b_tx_en), .tx_er(b_tx_er), .tx_data(b_tx_data), .sent(sent_b), .cut(cut_b)
  );

  rgmii_tx publish_transmit (
    .clk_tx, .tx_en(p_tx_en), .tx_er(p_tx_er), .tx_data(p_tx_data),
    .rgmii_txc(rgmii_p_txc), .rgmii_tx_ctl(rgmii_p_tx_ctl), .rgmii_txd(rgmii_p_txd)
  );

  rgmii_tx feed_a_transmit (
    .clk_tx, .tx_en(a_tx_en), .tx_er(a_tx_er), .tx_data(a_tx_data),
    .rgmii_txc(rgmii_a_txc), .rgmii_tx_ctl(rgmii_a_tx_ctl), .rgmii_txd(rgmii_a_txd)
  );

  rgmii_tx feed_b_transmit (
    .clk_tx, .tx_en(b_tx_en), .tx_er(b_tx_er), .tx_data(b_tx_data),
    .rgmii_txc(rgmii_b_txc), .rgmii_tx_ctl(rgmii_b_tx_ctl), .rgmii_txd(rgmii_b_txd)
  );

  // TRANSMIT COUNTERS
  // Every port takes its own copy of the register request, one cycle late, so that
  // synthesis cannot merge the three ports' request registers into one whose loads span
  // the die.
  logic        ack_p, ack_a, ack_b;
  logic [31:0] rdata_p, rdata_a, rdata_b;
  logic [2:0]       request_valid;           // P, A, B
  logic [2:0][15:0] request_addr;

  for (genvar port = 0; port < 3; port++) begin : g_tx_request
    logic        valid_copy;
    logic [15:0] addr_copy;

    (* keep *)
    always_ff @(posedge clk_tx) begin
      valid_copy <= tx_rg_valid;
      addr_copy  <= tx_rg_addr;
    end

    assign request_valid[port] = valid_copy;
    assign request_addr[port]  = addr_copy;
  end

  tx_regs #(.SENT_OFFSET(8'h10)) registers_p (
    .clk_tx, .por_tx(por_tx_port[0]), .rst_tx(rst_tx_mac[0]), .sent(sent_p), .cut(cut_p),
    .rg_valid(request_valid[0]), .rg_addr(request_addr[0]), .rg_ack(ack_p), .rg_rdata(rdata_p)
  );

  tx_regs #(.SENT_OFFSET(8'h11)) registers_a (
    .clk_tx, .por_tx(por_tx_port[1]), .rst_tx(rst_tx_mac[1]), .sent(sent_a), .cut(cut_a),
    .rg_valid(request_valid[1]), .rg_addr(request_addr[1]), .rg_ack(ack_a), .rg_rdata(rdata_a)
  );

  tx_regs #(.SENT_OFFSET(8'h12)) registers_b (
    .clk_tx, .por_tx(por_tx_port[2]), .rst_tx(rst_tx_mac[2]), .sent(sent_b), .cut(cut_b),
    .rg_valid(request_valid[2]), .rg_addr(request_addr[2]), .rg_ack(ack_b), .rg_rdata(rdata_b)
  );

  // TRANSMIT REGISTER ANSWERS
  // The answers pass one register on each side of the die and meet in a third beside the
  // bridge. Answers are added rather than ORed, because CUT comes from all three ports. The
  // stages need no reset, since they only follow the ports' answers.
  logic        answer_left_ack, answer_right_ack;
  logic [31:0] answer_left, answer_right;

  always_ff @(posedge clk_tx) begin
    answer_left_ack  <= ack_a | ack_b;
    answer_left      <= rdata_a + rdata_b;
    answer_right_ack <= ack_p;
    answer_right     <= rdata_p;
  end

  always_ff @(posedge clk_tx) begin
    tx_rg_ack   <= answer_left_ack | answer_right_ack;
    tx_rg_rdata <= answer_left + answer_right;
  end

  // CONTROL
  logic [2:0] phy_reset_n;
  logic       spi_miso_out, spi_miso_oe;
  logic       mdio_out, mdio_oe, mdio_p_out, mdio_p_oe;

  fh_ctrl control (
    .clk_ctrl, .por_ctrl, .rst_ctrl, .ctrl_reset_request,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso(spi_miso_out), .spi_miso_oe,
    .ch_req, .ch_tag, .ch_write, .ch_addr, .ch_wdata, .ch_ack, .ch_ack_tag, .ch_rdata, .ch_err,
    .clk_rx_a, .clk_rx_b, .clk_rx_p, .clk_tx, .clk_core, .pll_lock(pll_locked),
    .link_status({link_p, link_b, link_a}),
    .in_reset({rst_tx, rst_core, rst_rx_b, rst_rx_a}),
    .gap_toggle, .dbe_toggle,
    .reset_request, .feed_clock_good, .phy_reset_n,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio),
    .mdc_p, .mdio_p_out, .mdio_p_oe, .mdio_p_in(mdio_p),
    .irq_n, .led
  );

  assign phy_a_rst_n = phy_reset_n[0];
  assign phy_b_rst_n = phy_reset_n[1];
  assign phy_p_rst_n = phy_reset_n[2];

  // TRI-STATE PINS
  assign spi_miso = spi_miso_oe ? spi_miso_out : 1'bz;
  assign mdio     = mdio_oe ? mdio_out : 1'bz;
  assign mdio_p   = mdio_p_oe ? mdio_p_out : 1'bz;

  logic unused;
  assign unused = pps_in;

endmodule
