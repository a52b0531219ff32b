// Power-on and control resets of fh_top with idle links, checking that no control output is unknown.
`timescale 1ps / 1ps
module tb_four_state;

  // PINS
  // board_rst_n is unknown for the first picosecond, so that every asynchronous reset
  // sees an edge however the simulator orders time zero.
  logic       clk_25m = 1'b0;
  logic       board_rst_n;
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

  initial #1 board_rst_n = 1'b0;

  // CLOCKS
  // +osc_start_ns=N holds the oscillator low until N ns and +rx_start_ns=N the three
  // receive clocks. The receive clocks run slightly apart so that no two domains stay
  // in step.
  longint osc_start_ns = 0;
  longint rx_start_ns = 0;

  initial begin
    void'($value$plusargs("osc_start_ns=%d", osc_start_ns));
    void'($value$plusargs("rx_start_ns=%d", rx_start_ns));
  end

  initial begin
    #1;
    #(osc_start_ns * 1000);
    forever #20000 clk_25m = !clk_25m;
  end

  initial begin
    #1;
    #(rx_start_ns * 1000);
    fork
      forever #4000 rgmii_a_rxc = !rgmii_a_rxc;
      forever #3999 rgmii_b_rxc = !rgmii_b_rxc;
      forever #4001 rgmii_p_rxc = !rgmii_p_rxc;
    join
  end

  // WATCHED SIGNALS
  // Each entry is one check: a pin, or a valid or handshake inside the top level.
  // A tri-state pin may float only while its enable is low, and the enable itself must
  // be known.
  localparam int WATCHED = 49;
  logic [WATCHED-1:0] unknown;
  int                 first_bad[WATCHED];
  string              names[WATCHED];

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
    unknown[26] = bad({dut.core.hd_valid, dut.core.hd_sym_valid, dut.core.hd_type_valid});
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
    unknown[38] = bad({dut.p_tx_en, dut.a_tx_en, dut.b_tx_en, dut.p_tx_er, dut.a_tx_er, dut.b_tx_er});
    unknown[39] = bad(dut.ch_req);
    unknown[40] = bad(dut.ch_ack);
    unknown[41] = bad({dut.link_a, dut.link_b, dut.link_p});
    unknown[42] = bad({dut.gap_toggle, dut.dbe_toggle});
    unknown[43] = bad(dut.pll_locked);
    unknown[44] = bad({dut.rx_a_rg_valid, dut.rx_a_rg_ack, dut.rx_b_rg_valid, dut.rx_b_rg_ack});
    unknown[45] = bad({dut.tx_rg_valid, dut.tx_rg_ack, dut.core.rg_valid, dut.core.kt_we});
    unknown[46] = bad({dut.control.acc_valid, dut.control.acc_done, dut.control.local_valid, dut.control.local_ack});
    unknown[47] = bad({dut.sent_p, dut.sent_a, dut.sent_b, dut.cut_p, dut.cut_a, dut.cut_b});
    unknown[48] = bad(dut.feed_clock_good);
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
              "transmit enables", "register requests", "register acknowledges",
              "in-band link", "event toggles", "PLL lock", "receive register buses",
              "transmit and core register buses", "control register bus", "transmit counts",
              "feed clock good"};
  end

  // RESET LINES
  // The power-on and domain resets and the reset requests must be known from the release
  // of board_rst_n on, even in a domain whose clock has not started yet.
  wire [20:0] reset_lines = {dut.por_ctrl, dut.por_core, dut.por_tx_port, dut.por_rx_a, dut.por_rx_b,
                             dut.rst_ctrl, dut.rst_core, dut.rst_tx, dut.rst_tx_port, dut.rst_rx_a, dut.rst_rx_b,
                             dut.reset_request, dut.ctrl_reset_request, dut.tx_in_reset};
  logic   reset_watching = 1'b0;
  longint reset_first_bad = -1;
  logic [20:0] reset_bad_value;

  always @(reset_lines or posedge reset_watching)
    if (reset_watching && $isunknown(reset_lines) && reset_first_bad < 0) begin
      reset_first_bad = $time / 1000;
      reset_bad_value = reset_lines;
    end

  // SPI MASTER
  // Mode 0 at 5 MHz, one 14-byte transaction and 400 ns with spi_cs_n high, returning
  // the status and read data.
  task automatic spi_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [7:0] status, output logic [31:0] rdata);
    logic [7:0] out_bytes[14];
    logic [7:0] in_bytes[14];
    for (int i = 0; i < 14; i++) out_bytes[i] = 8'h00;
    out_bytes[0] = write ? 8'h02 : 8'h01;
    out_bytes[1] = addr[15:8];
    out_bytes[2] = addr[7:0];
    out_bytes[3] = data[31:24];
    out_bytes[4] = data[23:16];
    out_bytes[5] = data[15:8];
    out_bytes[6] = data[7:0];
    spi_cs_n = 1'b0;
    #100000;
    for (int i = 0; i < 14; i++)
      for (int b = 7; b >= 0; b--) begin
        spi_mosi = out_bytes[i][b];
        #100000;
        spi_sck = 1'b1;
        in_bytes[i][b] = spi_miso;
        #100000;
        spi_sck = 1'b0;
      end
    #100000;
    spi_cs_n = 1'b1;
    status = in_bytes[9];
    rdata  = {in_bytes[10], in_bytes[11], in_bytes[12], in_bytes[13]};
    #400000;
  endtask

  // OTHER DOMAINS DURING THE CONTROL RESET
  // Any movement of another domain's reset while the control reset is under way fails.
  logic control_phase = 1'b0;
  logic others_moved = 1'b0;
  logic control_reset_seen = 1'b0;

  always @(dut.rst_core or dut.rst_tx or dut.rst_rx_a or dut.rst_rx_b or dut.reset_request)
    if (control_phase) others_moved = 1'b1;

  always @(posedge dut.rst_ctrl)
    if (control_phase) control_reset_seen = 1'b1;

  // SEQUENCE
  // Checking starts once every domain reset has been released, or at the release limit
  // if one never is. A control reset alone is then requested over SPI, and the card is
  // read back after it. Each check prints one ok or FAIL line.
  localparam longint RESET_NS = 1000;
  localparam longint RELEASE_LIMIT_NS = 100_000;
  localparam longint CHECK_NS = 30_000;
  localparam longint CONTROL_LIMIT_NS = 10_000;
  localparam logic [31:0] ID_VALUE = 32'h4648_0001;

  logic   checking = 1'b0;
  logic   released;
  longint start_ns;
  int     passed = 0, failed = 0;

  always @(posedge dut.clk_core or posedge clk_25m)
    if (checking)
      for (int i = 0; i < WATCHED; i++)
        if (unknown[i] && first_bad[i] < 0)
          first_bad[i] = int'($time / 1000);

  task automatic report(input logic ok, input string text);
    if (ok) begin
      passed++;
      $display("ok %s", text);
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  function automatic logic all_released();
    return dut.rst_ctrl === 1'b0 && dut.rst_core === 1'b0 && dut.rst_tx === 1'b0 &&
           dut.rst_rx_a === 1'b0 && dut.rst_rx_b === 1'b0;
  endfunction

  initial begin
    logic [7:0]  write_status, id_status, control_status;
    logic [31:0] unused_data, id_data, control_data;
    for (int i = 0; i < WATCHED; i++) first_bad[i] = -1;
    #1;
    $display("four_state: oscillator from %0d ns, receive clocks from %0d ns", osc_start_ns, rx_start_ns);

    #(RESET_NS * 1000);
    board_rst_n = 1'b1;
    reset_watching = 1'b1;

    fork
      wait (dut.rst_ctrl === 1'b0 && dut.rst_core === 1'b0 && dut.rst_tx === 1'b0 &&
            dut.rst_rx_a === 1'b0 && dut.rst_rx_b === 1'b0);
      #(RELEASE_LIMIT_NS * 1000);
    join_any
    disable fork;
    released = all_released();
    start_ns = $time / 1000;
    report(released, $sformatf("domain resets released at %0d ns (ctrl %b core %b tx %b rx_a %b rx_b %b)",
                               start_ns, dut.rst_ctrl, dut.rst_core, dut.rst_tx, dut.rst_rx_a, dut.rst_rx_b));

    checking = 1'b1;
    #(CHECK_NS * 1000);

    // control reset alone, keeping the PHYs in reset as at power-on
    control_phase = 1'b1;
    spi_access(1'b1, 16'h0002, 32'h0000_0710, write_status, unused_data);
    fork
      wait (dut.rst_ctrl === 1'b1);
      #(CONTROL_LIMIT_NS * 1000);
    join_any
    disable fork;
    wait (dut.rst_ctrl !== 1'b1);
    spi_access(1'b0, 16'h0000, 32'd0, id_status, id_data);
    spi_access(1'b0, 16'h0002, 32'd0, control_status, control_data);
    control_phase = 1'b0;
    checking = 1'b0;

    if (reset_first_bad < 0)
      report(1'b1, "reset lines known from the board reset release");
    else
      report(1'b0, $sformatf("reset lines unknown at %0d ns as %b (por of ctrl, core, tx P A B, rx_a, rx_b, rst of ctrl, core, tx, tx P A B, rx_a, rx_b, requests of rx_a, rx_b, core, tx, ctrl, tx in reset)",
                             reset_first_bad, reset_bad_value));
    report(write_status === 8'h00, $sformatf("CONTROL write status %h before the control reset", write_status));
    report(control_reset_seen, "control reset asserted after the write");
    report(!others_moved, "no other domain reset or reset request moved during the control reset");
    report(id_status === 8'h00 && id_data === ID_VALUE,
           $sformatf("ID read after the control reset: status %h data %h", id_status, id_data));
    report(control_status === 8'h00 && control_data === 32'h0000_0700,
           $sformatf("CONTROL read after the control reset: status %h data %h", control_status, control_data));
    for (int i = 0; i < WATCHED; i++)
      if (first_bad[i] >= 0)
        report(1'b0, $sformatf("%s unknown at %0d ns", names[i], first_bad[i]));
      else
        report(1'b1, $sformatf("%s known", names[i]));

    $display("four_state: checked from %0d ns to %0d ns", start_ns, $time / 1000);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
