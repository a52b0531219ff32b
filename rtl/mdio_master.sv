// Clause 22 MDIO master for the PHY management buses.
module mdio_master (
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,

  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy,
  input  logic [4:0]  register,
  input  logic [15:0] wdata,
  output logic        busy,
  output logic [15:0] rdata,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  // MDC is ctrl / 10 (2.5 MHz). Output bits change after the falling edge and read
  // bits are taken at the rising edge.
  logic [3:0]  divider;
  logic [6:0]  bit_index;                    // 0..63 frame bits
  logic [63:0] frame;
  logic        reading;

  wire mdc_fall = divider == 4'd9;
  wire mdc_rise = divider == 4'd4;

  always_ff @(posedge clk_ctrl) begin
    if (rst_ctrl) begin
      divider   <= '0;
      bit_index <= '0;
      frame     <= '0;
      busy      <= 1'b0;
      reading   <= 1'b0;
      rdata     <= '0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
    end else begin
      divider <= mdc_fall ? 4'd0 : divider + 4'd1;
      if (mdc_rise) mdc <= 1'b1;
      if (mdc_fall) mdc <= 1'b0;

      if (!busy && start) begin
        busy      <= 1'b1;
        reading   <= !write;
        bit_index <= '0;
        frame     <= {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy, register,
                      write ? 2'b10 : 2'b00, write ? wdata : 16'h0000};
      end else if (busy && mdc_fall) begin
        mdio_out  <= frame[63];
        mdio_oe   <= !(reading && bit_index >= 7'd46);
        frame     <= {frame[62:0], 1'b0};
        bit_index <= bit_index + 7'd1;
        if (bit_index == 7'd64) begin
          busy    <= 1'b0;
          mdio_oe <= 1'b0;
        end
      end

      // read data bits 48..63 of the frame
      if (busy && reading && mdc_rise && bit_index >= 7'd49 && bit_index <= 7'd64)
        rdata <= {rdata[14:0], mdio_in};
    end
  end

endmodule
