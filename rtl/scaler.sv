// Multiplies a decimal mantissa by a power of ten from 0 to 9 in three stages.
module scaler (
  input  logic        clk_core,
  input  logic        load,      // first stage takes a new number
  input  logic [31:0] mantissa,
  input  logic [10:0] range,     // bit k: mantissa x 10^k fits, bit 10: mantissa is zero
  input  logic [3:0]  shift,     // scale minus fraction digits
  output logic        fits,      // mantissa x 10^shift is at most 2^32-1
  output logic [31:0] value      // two cycles after the number leaves the first stage
);

  // RANGE LIMIT
  // The range bits are compared when the number enters the merge, so only a select by
  // the shift is left here. A shift above 9 leaves only a zero mantissa in range.
  assign fits = (shift > 4'd9) ? range[10] : range[shift];

  // FACTORS
  // A shift above 9 belongs to a rejected number, whose value goes out with the ABORT and
  // is not used. Those shifts repeat the factors 10^8 to 10^11, taken modulo 2^32.
  function automatic logic [31:0] factor(input logic [3:0] amount);
    case (amount)
      4'd0:           return 32'd1;
      4'd1:           return 32'd10;
      4'd2:           return 32'd100;
      4'd3:           return 32'd1000;
      4'd4:           return 32'd10000;
      4'd5:           return 32'd100000;
      4'd6:           return 32'd1000000;
      4'd7:           return 32'd10000000;
      4'd8, 4'd12:    return 32'd100000000;
      4'd9, 4'd13:    return 32'd1000000000;
      4'd10, 4'd14:   return 32'd1410065408;
      default:        return 32'd1215752192;
    endcase
  endfunction

  // STAGE 1, OPERANDS
  logic [31:0] number;
  logic [31:0] multiplier;

  always_ff @(posedge clk_core) begin
    if (load) begin
      number     <= mantissa;
      multiplier <= factor(shift);
    end
  end

  // STAGE 2, PARTIAL PRODUCTS
  // Only the low 32 bits of the product are kept, so three 16 by 16 products suffice and
  // each maps onto one block multiplier.
  logic [31:0] low_product;
  logic [15:0] cross_upper;
  logic [15:0] cross_lower;

  always_ff @(posedge clk_core) begin
    low_product <= number[15:0] * multiplier[15:0];
    cross_upper <= 16'(number[31:16] * multiplier[15:0]);
    cross_lower <= 16'(number[15:0] * multiplier[31:16]);
  end

  // STAGE 3, SUM
  always_ff @(posedge clk_core)
    value <= {low_product[31:16] + cross_upper + cross_lower, low_product[15:0]};

endmodule
