// Behavioural stand-in for the ECP5 EHXPLLL, for simulation only.
`timescale 1ps / 1ps
// The vendor's cell name and port list are kept, and the clock generation is
// behavioural, so these lint rules do not apply here.
// verilator lint_off DECLFILENAME
// verilator lint_off BLKSEQ
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off ZERODLY
// verilator lint_off UNUSEDPARAM
module EHXPLLL #(
  parameter string PLLRST_ENA      = "DISABLED",
  parameter string INTFB_WAKE      = "DISABLED",
  parameter string STDBY_ENABLE    = "DISABLED",
  parameter string DPHASE_SOURCE   = "DISABLED",
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter int    CLKI_DIV        = 1,
  parameter int    CLKFB_DIV       = 1,
  parameter string FEEDBK_PATH     = "CLKOP",
  parameter string CLKOP_ENABLE    = "ENABLED",
  parameter int    CLKOP_DIV       = 8,
  parameter int    CLKOP_CPHASE    = 0,
  parameter int    CLKOP_FPHASE    = 0,
  parameter string CLKOS_ENABLE    = "DISABLED",
  parameter int    CLKOS_DIV       = 8,
  parameter int    CLKOS_CPHASE    = 0,
  parameter int    CLKOS_FPHASE    = 0
) (
  input  logic RST, STDBY, CLKI, CLKFB, PHASESEL0, PHASESEL1, PHASEDIR, PHASESTEP,
  input  logic PHASELOADREG, PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  // The reference period is measured from CLKI, and the VCO period follows from the
  // dividers with feedback taken from CLKOP.
  realtime last_edge, ref_period;
  int      ref_edges;
  realtime vco_period;

  initial begin
    CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0;
    LOCK = 1'b0; INTLOCK = 1'b0; CLKINTFB = 1'b0;
    ref_edges = 0; ref_period = 0; last_edge = 0; vco_period = 0;
  end

  assign REFCLK = CLKI;

  always @(posedge CLKI) begin
    if (ref_edges > 0)
      ref_period = $realtime - last_edge;
    last_edge = $realtime;
    if (ref_edges < 64)
      ref_edges = ref_edges + 1;
    if (ref_edges > 2)
      vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    LOCK = ref_edges >= 64;
    INTLOCK = LOCK;
  end

  initial begin
    wait (vco_period > 0);
    forever begin
      #(vco_period * CLKOP_DIV / 2.0) CLKOP = ~CLKOP;
    end
  end

  initial begin
    wait (vco_period > 0);
    forever begin
      #(vco_period * CLKOS_DIV / 2.0) CLKOS = ~CLKOS;
    end
  end

endmodule
