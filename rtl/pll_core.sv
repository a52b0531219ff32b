// System PLL: 25 MHz in, 125 MHz transmit and 75 MHz core clocks out.
module pll_core (
  input  logic clk_25m,
  output logic clk_tx,
  output logic clk_core,
  output logic locked
);

  // VCO 750 MHz: CLKOP 750 / 6 = 125 MHz closes the feedback loop at 25 x 5,
  // CLKOS 750 / 10 = 75 MHz.
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "75" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (3),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (10),
    .CLKOS_CPHASE     (3),
    .CLKOS_FPHASE     (0)
  ) pll (
    .RST          (1'b0),
    .STDBY        (1'b0),
    .CLKI         (clk_25m),
    .CLKOP        (clk_tx),
    .CLKOS        (clk_core),
    .CLKOS2       (),
    .CLKOS3       (),
    .CLKFB        (clk_tx),
    .CLKINTFB     (),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       ()
  );

endmodule
