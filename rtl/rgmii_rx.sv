// RGMII receive capture into one byte per RXC cycle.
module rgmii_rx
  import fh_pkg::*;
(
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,

  output logic       clk_rx,
  output logic       rx_dv,
  output logic       rx_er,
  output logic [7:0] rx_data
);

  logic [4:0] pins, rise, fall;

  // The PHY adds the 2 ns receive delay, so RXC clocks the IDDRs directly.
  assign clk_rx = rgmii_rxc;

  // DDR CAPTURE
  assign pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_pin
    IDDRX1F u_iddr (
      .D(pins[i]),
      .SCLK(clk_rx),
      .RST(1'b0),
      .Q0(rise[i]),
      .Q1(fall[i])
    );
  end

  // BYTE AND CONTROL
  always_ff @(posedge clk_rx) begin
    rx_dv   <= rise[4];
    rx_er   <= rise[4] ^ fall[4];
    rx_data <= {fall[3:0], rise[3:0]};
  end

endmodule
