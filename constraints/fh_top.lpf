BLOCK RESETPATHS;
BLOCK ASYNCPATHS;

# CLOCKS
FREQUENCY PORT "clk_25m" 25 MHZ;
FREQUENCY PORT "rgmii_a_rxc" 125 MHZ;
FREQUENCY PORT "rgmii_b_rxc" 125 MHZ;
FREQUENCY PORT "rgmii_p_rxc" 125 MHZ;

# BOARD, BANK 0 (3.3 V)
LOCATE COMP "clk_25m" SITE "A2";
LOCATE COMP "board_rst_n" SITE "D6";
LOCATE COMP "spi_sck" SITE "B4";
LOCATE COMP "spi_cs_n" SITE "A4";
LOCATE COMP "spi_mosi" SITE "D5";
LOCATE COMP "spi_miso" SITE "C5";
LOCATE COMP "irq_n" SITE "E6";
LOCATE COMP "pps_in" SITE "C6";
LOCATE COMP "led[0]" SITE "B6";
LOCATE COMP "led[1]" SITE "A5";
LOCATE COMP "led[2]" SITE "A6";
LOCATE COMP "led[3]" SITE "A8";
IOBUF PORT "clk_25m" IO_TYPE=LVCMOS33;
IOBUF PORT "board_rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33;
IOBUF PORT "pps_in" IO_TYPE=LVCMOS33;
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;

# FEED PHY A, BANK 7 (2.5 V, left)
LOCATE COMP "rgmii_a_rxc" SITE "N6";
LOCATE COMP "rgmii_a_rx_ctl" SITE "N5";
LOCATE COMP "rgmii_a_rxd[0]" SITE "L4";
LOCATE COMP "rgmii_a_rxd[1]" SITE "K4";
LOCATE COMP "rgmii_a_rxd[2]" SITE "M4";
LOCATE COMP "rgmii_a_rxd[3]" SITE "J4";
LOCATE COMP "rgmii_a_txc" SITE "H4";
LOCATE COMP "rgmii_a_tx_ctl" SITE "L5";
LOCATE COMP "rgmii_a_txd[0]" SITE "J6";
LOCATE COMP "rgmii_a_txd[1]" SITE "K6";
LOCATE COMP "rgmii_a_txd[2]" SITE "F5";
LOCATE COMP "rgmii_a_txd[3]" SITE "F4";
LOCATE COMP "mdc" SITE "F3";
LOCATE COMP "mdio" SITE "E4";
LOCATE COMP "phy_a_rst_n" SITE "F1";
IOBUF PORT "rgmii_a_rxc" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_a_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_a_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_a_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_a_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_a_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_a_txc" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_a_tx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_a_txd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_a_txd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_a_txd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_a_txd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "mdc" IO_TYPE=LVCMOS25;
IOBUF PORT "mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "phy_a_rst_n" IO_TYPE=LVCMOS25;

# FEED PHY B, BANK 6 (2.5 V, left)
LOCATE COMP "rgmii_b_rxc" SITE "H2";
LOCATE COMP "rgmii_b_rx_ctl" SITE "H1";
LOCATE COMP "rgmii_b_rxd[0]" SITE "H3";
LOCATE COMP "rgmii_b_rxd[1]" SITE "J3";
LOCATE COMP "rgmii_b_rxd[2]" SITE "K2";
LOCATE COMP "rgmii_b_rxd[3]" SITE "J1";
LOCATE COMP "rgmii_b_txc" SITE "K3";
LOCATE COMP "rgmii_b_tx_ctl" SITE "L3";
LOCATE COMP "rgmii_b_txd[0]" SITE "L2";
LOCATE COMP "rgmii_b_txd[1]" SITE "M1";
LOCATE COMP "rgmii_b_txd[2]" SITE "K1";
LOCATE COMP "rgmii_b_txd[3]" SITE "L1";
LOCATE COMP "phy_b_rst_n" SITE "N1";
IOBUF PORT "rgmii_b_rxc" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_b_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_b_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_b_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_b_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_b_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_b_txc" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_b_tx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_b_txd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_b_txd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_b_txd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_b_txd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "phy_b_rst_n" IO_TYPE=LVCMOS25;

# PUBLISH PHY P, BANK 3 (2.5 V, right)
LOCATE COMP "rgmii_p_rxc" SITE "H25";
LOCATE COMP "rgmii_p_rx_ctl" SITE "H26";
LOCATE COMP "rgmii_p_rxd[0]" SITE "H24";
LOCATE COMP "rgmii_p_rxd[1]" SITE "J24";
LOCATE COMP "rgmii_p_rxd[2]" SITE "K25";
LOCATE COMP "rgmii_p_rxd[3]" SITE "J26";
LOCATE COMP "rgmii_p_txc" SITE "K24";
LOCATE COMP "rgmii_p_tx_ctl" SITE "L24";
LOCATE COMP "rgmii_p_txd[0]" SITE "L25";
LOCATE COMP "rgmii_p_txd[1]" SITE "M26";
LOCATE COMP "rgmii_p_txd[2]" SITE "K26";
LOCATE COMP "rgmii_p_txd[3]" SITE "L26";
LOCATE COMP "mdc_p" SITE "N26";
LOCATE COMP "mdio_p" SITE "N24";
LOCATE COMP "phy_p_rst_n" SITE "M24";
IOBUF PORT "rgmii_p_rxc" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_p_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_p_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_p_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_p_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_p_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_p_txc" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_p_tx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_p_txd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_p_txd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_p_txd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_p_txd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "mdc_p" IO_TYPE=LVCMOS25;
IOBUF PORT "mdio_p" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "phy_p_rst_n" IO_TYPE=LVCMOS25;
