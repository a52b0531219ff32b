// Counts one clock against the control clock and flags it lost or off frequency.
module clock_monitor #(
  parameter int EXPECTED = 320               // edges per 64 ctrl cycles
) (
  input  logic       clk_ctrl,
  input  logic       por_ctrl,
  input  logic       clk_mon,

  output logic [9:0] count,                  // edges in the last window
  output logic       lost,
  output logic       good
);

  localparam int TOLERANCE = EXPECTED / 100 + 1;   // 1 % and one count of synchronizer skew

  // MONITORED DOMAIN
  // This side has no reset, because it must work while its own domain is held in
  // reset; power-up values come from the flop initializers.
  logic [2:0] edge_count;
  logic [2:0] edge_gray;                     // edges mod 8, Gray coded
  logic [1:0] gate_sync;
  logic       gate_seen;
  logic [9:0] window_count;
  logic [9:0] window_hold;
  logic       gate;

  initial begin
    edge_count   = '0;
    edge_gray    = '0;
    gate_sync    = '0;
    gate_seen    = 1'b0;
    window_count = '0;
    window_hold  = '0;
  end

  always_ff @(posedge clk_mon) begin
    edge_count <= edge_count + 3'd1;
    edge_gray  <= edge_count ^ (edge_count >> 1);
    gate_sync  <= {gate_sync[0], gate};
    gate_seen  <= gate_sync[1];
    if (gate_sync[1] != gate_seen) begin
      window_hold  <= window_count;
      window_count <= 10'd1;
    end else if (window_count != 10'h3FF) begin
      window_count <= window_count + 10'd1;
    end
  end

  // CONTROL DOMAIN
  // Only the power-on reset clears this side, so a control reset alone never drops
  // good and with it the reset requests of the other domains. The gate has a power-up
  // value because the monitored side samples it before the first control clock edge.
  logic [5:0] phase;
  logic [2:0] edge_meta;
  logic [2:0] edge_sync;
  logic [2:0] edge_last;
  logic [3:0] quiet;
  logic [1:0] good_windows;
  logic [9:0] sampled;

  initial gate = 1'b0;

  always_ff @(posedge clk_ctrl) begin
    if (por_ctrl) begin
      phase        <= '0;
      gate         <= 1'b0;
      edge_meta    <= '0;
      edge_sync    <= '0;
      edge_last    <= '0;
      quiet        <= '0;
      lost         <= 1'b1;
      good         <= 1'b0;
      good_windows <= '0;
      count        <= '0;
      sampled      <= '0;
    end else begin
      phase     <= phase + 6'd1;
      edge_meta <= edge_gray;
      edge_sync <= edge_meta;
      edge_last <= edge_sync;

      if (phase == 6'd63)
        gate <= !gate;

      // edge watch
      // Every monitored edge changes one bit of the Gray count, and fewer than eight edges
      // between samples cannot bring it back to the same value. Only a change is looked
      // for, so the bits need not arrive together. The clock is lost on the 16th sample in
      // a row without one.
      if (edge_sync != edge_last) begin
        quiet <= '0;
        lost  <= 1'b0;
      end else if (quiet != 4'd15) begin
        quiet <= quiet + 4'd1;
      end else begin
        lost <= 1'b1;
      end

      // window_hold changes a few monitored cycles after each gate toggle and then
      // stays put for 64 ctrl cycles, so it is sampled half a window later.
      if (phase == 6'd31)
        sampled <= window_hold;

      if (phase == 6'd32) begin
        count <= lost ? 10'd0 : sampled;
        if (!lost && sampled >= 10'(EXPECTED - TOLERANCE) && sampled <= 10'(EXPECTED + TOLERANCE)) begin
          if (good_windows != 2'd2)
            good_windows <= good_windows + 2'd1;
        end else begin
          good_windows <= '0;
        end
      end

      good <= !lost && good_windows == 2'd2;
    end
  end

endmodule
