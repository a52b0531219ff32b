// Power-on reset of fh_top with idle links, checking that no control output is unknown.
`timescale 1ps / 1ps
module tb_four_state;

  // PINS
  logic       clk_25m = 1'b0;
  logic       board_rst_n = 1'b0;
  logic       rgmii_a_rxc = 1'b0, rgmii_b_rxc = 1'b0, rgmii_p_rxc = 1'b0;
  logic       rgmii_a_rx_ctl = 1'b0, rgmii_b_rx_ctl = 1'b0, rgmii_p_rx_ctl = 1'b0;
  logic [3:0] rgmii_a_rxd = 4'b1101, rgmii_b_rxd = 4'b1101, rgmii_p_rxd = 4'b1101;  // in-band 1000 Mb/s, full duplex, link up
  wire        rgmii_a_txc, rgmii_b_txc, rgmii_p_txc;
  wire        rgmii_a_tx_ctl, rgmii_b_tx_ctl, rgmii_p_tx_ctl;
  wire  [3:0] rgmii_a_txd, rgmii_b_txd, rgmii_p_txd;
  wire        phy_a_rst_n, phy_b_rst_n, phy_p_rst_n;
  wire        mdc, mdio, mdc_p, mdio_p;
  logic       spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire        spi_miso;
  wire        irq_n;
  wire  [3:0] led;
  logic       pps_in = 1'b0;

  fh_top dut (.*);

  // CLOCKS
  // The receive clocks run slightly apart so that no two domains stay in step. They start at
  // time zero unless +rx_start_ns=N holds them low until N ns.
  longint rx_start_ns = 0;

  initial void'($value$plusargs("rx_start_ns=%d", rx_start_ns));

  always #20000 clk_25m = !clk_25m;

  initial begin
    #(rx_start_ns * 1000);
    fork
      forever #4000 rgmii_a_rxc = !rgmii_a_rxc;
      forever #3999 rgmii_b_rxc = !rgmii_b_rxc;
      forever #4001 rgmii_p_rxc = !rgmii_p_rxc;
    join
  end

  // WATCHED SIGNALS
  // Each entry is one check: a pin, or a handshake inside the core. A tri-state pin may
  // float only while its enable is low, and the enable itself must be known.
  localparam int CHECKS = 44;
  logic [CHECKS-1:0] unknown;
  int                first_bad[CHECKS];
  string             names[CHECKS];

  function automatic logic bad(input logic [63:0] value);
    return $isunknown(value);
  endfunction

  function automatic logic bad_tristate(input logic pin, input logic enable);
    return $isunknown(enable) || (enable && $isunknown(pin)) || (!enable && pin !== 1'bz);
  endfunction

  always_comb begin
    unknown[0]  = bad(rgmii_a_txc);
    unknown[1]  = bad(rgmii_a_tx_ctl);
    unknown[2]  = bad(rgmii_a_txd);
    unknown[3]  = bad(phy_a_rst_n);
    unknown[4]  = bad(mdc);
    unknown[5]  = bad_tristate(mdio, dut.mdio_oe);
    unknown[6]  = bad(rgmii_b_txc);
    unknown[7]  = bad(rgmii_b_tx_ctl);
    unknown[8]  = bad(rgmii_b_txd);
    unknown[9]  = bad(phy_b_rst_n);
    unknown[10] = bad(rgmii_p_txc);
    unknown[11] = bad(rgmii_p_tx_ctl);
    unknown[12] = bad(rgmii_p_txd);
    unknown[13] = bad(phy_p_rst_n);
    unknown[14] = bad(mdc_p);
    unknown[15] = bad_tristate(mdio_p, dut.mdio_p_oe);
    unknown[16] = bad_tristate(spi_miso, dut.spi_miso_oe);
    unknown[17] = bad(irq_n);
    unknown[18] = bad(led);
    unknown[19] = bad({dut.pb_a_valid, dut.pb_a_ready, dut.pb_a_status_valid, dut.pb_a_status_pop});
    unknown[20] = bad({dut.pb_b_valid, dut.pb_b_ready, dut.pb_b_status_valid, dut.pb_b_status_pop});
    unknown[21] = bad({dut.port_a_up, dut.port_b_up});
    unknown[22] = bad(dut.core.li_valid);
    unknown[23] = bad(dut.core.li_ready);
    unknown[24] = bad(dut.core.it_valid);
    unknown[25] = bad(dut.core.it_ready);
    unknown[26] = bad(dut.core.hd_valid);
    unknown[27] = bad({dut.core.bid_op_valid, dut.core.bid_op_ready});
    unknown[28] = bad({dut.core.ask_op_valid, dut.core.ask_op_ready});
    unknown[29] = bad({dut.core.bid_scrub_valid, dut.core.bid_scrub_ready});
    unknown[30] = bad({dut.core.ask_scrub_valid, dut.core.ask_scrub_ready});
    unknown[31] = bad({dut.core.tk_valid, dut.core.tk_ready});
    unknown[32] = bad({dut.core.bid_res_valid, dut.core.bid_res_ready});
    unknown[33] = bad({dut.core.ask_res_valid, dut.core.ask_res_ready});
    unknown[34] = bad({dut.pf_valid, dut.pf_ready});
    unknown[35] = bad({dut.rq_a_valid, dut.rq_a_ready, dut.rq_b_valid, dut.rq_b_ready});
    unknown[36] = bad(dut.pf_frames_waiting);
    unknown[37] = bad({dut.tx_p_valid, dut.tx_p_ready, dut.tx_a_valid, dut.tx_a_ready, dut.tx_b_valid, dut.tx_b_ready});
    unknown[38] = bad({dut.p_tx_en, dut.a_tx_en, dut.b_tx_en});
    unknown[39] = bad(dut.ch_req);
    unknown[40] = bad(dut.ch_ack);
    unknown[41] = bad(dut.reset_request);
    unknown[42] = bad({dut.link_a, dut.link_b, dut.link_p});
    unknown[43] = bad({dut.gap_toggle, dut.dbe_toggle});
  end

  initial begin
    names = '{"rgmii_a_txc", "rgmii_a_tx_ctl", "rgmii_a_txd", "phy_a_rst_n", "mdc", "mdio",
              "rgmii_b_txc", "rgmii_b_tx_ctl", "rgmii_b_txd", "phy_b_rst_n",
              "rgmii_p_txc", "rgmii_p_tx_ctl", "rgmii_p_txd", "phy_p_rst_n", "mdc_p", "mdio_p",
              "spi_miso", "irq_n", "led",
              "port buffer A", "port buffer B", "port up", "lane input valid", "lane input ready",
              "lane item valid", "lane item ready", "lane head valid", "bid operation", "ask operation",
              "bid scrub", "ask scrub", "publisher token", "bid result", "ask result",
              "publish frame write", "request frame write", "frames waiting", "transmit FIFO read",
              "transmit enables", "register requests", "register acknowledges", "domain reset requests",
              "in-band link", "event toggles"};
  end

  // SEQUENCE
  // Checking starts once every domain reset has been released, or at the release limit if
  // one never is, and runs for CHECK_NS. The release itself is one more check.
  localparam longint RESET_NS = 1000;
  localparam longint RELEASE_LIMIT_NS = 100_000;
  localparam longint CHECK_NS = 30_000;

  logic   checking = 1'b0;
  logic   released;
  longint start_ns;

  always @(posedge dut.clk_core or posedge clk_25m)
    if (checking)
      for (int i = 0; i < CHECKS; i++)
        if (unknown[i] && first_bad[i] < 0)
          first_bad[i] = int'($time / 1000);

  initial begin
    int failed;
    for (int i = 0; i < CHECKS; i++) first_bad[i] = -1;

    #(RESET_NS * 1000);
    board_rst_n = 1'b1;

    fork
      wait (dut.rst_ctrl === 1'b0 && dut.rst_core === 1'b0 && dut.rst_tx === 1'b0 &&
            dut.rst_rx_a === 1'b0 && dut.rst_rx_b === 1'b0);
      #(RELEASE_LIMIT_NS * 1000);
    join_any
    disable fork;
    released = dut.rst_ctrl === 1'b0 && dut.rst_core === 1'b0 && dut.rst_tx === 1'b0 &&
               dut.rst_rx_a === 1'b0 && dut.rst_rx_b === 1'b0;
    start_ns = $time / 1000;

    checking = 1'b1;
    #(CHECK_NS * 1000);
    checking = 1'b0;

    failed = 0;
    if (!released) begin
      failed++;
      $display("FAIL domain resets not all released by %0d ns (ctrl %b core %b tx %b rx_a %b rx_b %b)",
               start_ns, dut.rst_ctrl, dut.rst_core, dut.rst_tx, dut.rst_rx_a, dut.rst_rx_b);
    end
    for (int i = 0; i < CHECKS; i++)
      if (first_bad[i] >= 0) begin
        failed++;
        $display("FAIL %s unknown at %0d ns", names[i], first_bad[i]);
      end
    $display("four_state: checked from %0d ns to %0d ns", start_ns, start_ns + CHECK_NS);
    $display("%0d passed, %0d failed", CHECKS + 1 - failed, failed);
    $finish;
  end

endmodule
