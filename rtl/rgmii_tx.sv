// RGMII transmit with a forwarded clock edge-aligned to the data.
module rgmii_tx
  import fh_pkg::*;
(
  input  logic       clk_tx,
  input  logic       tx_en,
  input  logic       tx_er,
  input  logic [7:0] tx_data,

  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  logic [3:0] low_nibble, high_nibble;
  logic       ctl_rise, ctl_fall;

  always_ff @(posedge clk_tx) begin
    low_nibble  <= tx_data[3:0];
    high_nibble <= tx_data[7:4];
    ctl_rise    <= tx_en;
    ctl_fall    <= tx_en ^ tx_er;
  end

  // DDR OUTPUTS
  for (genvar i = 0; i < 4; i++) begin : g_data
    ODDRX1F u_oddr (
      .SCLK(clk_tx), .RST(1'b0), .D0(low_nibble[i]), .D1(high_nibble[i]), .Q(rgmii_txd[i])
    );
  end

  ODDRX1F u_ctl (
    .SCLK(clk_tx), .RST(1'b0), .D0(ctl_rise), .D1(ctl_fall), .Q(rgmii_tx_ctl)
  );

  // The PHY adds the 2 ns transmit delay, so TXC leaves in phase with the data.
  ODDRX1F u_clock (
    .SCLK(clk_tx), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc)
  );

endmodule
