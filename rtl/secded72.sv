// Hsiao (72,64) check-bit generator and syndrome decoder.
module secded72 (
  input  logic [63:0] data,
  output logic [7:0]  check,
  input  logic [63:0] read_data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // Data bits 0 to 55 take the 56 weight-3 columns in increasing order and bits
  // 56 to 63 take 8'h1F rotated left by 0 to 7, which gives every check row 26 ones.
  function automatic logic [63:0][7:0] build_columns();
    logic [63:0][7:0] columns;
    int next;
    next = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3) begin
        columns[next] = value[7:0];
        next++;
      end
    end
    for (int turn = 0; turn < 8; turn++)
      columns[56 + turn] = 8'((16'h1F1F << turn) >> 8);
    return columns;
  endfunction

  localparam logic [63:0][7:0] COLUMN = build_columns();

  // ENCODE
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = 1'b0;
      for (int bit_index = 0; bit_index < 64; bit_index++)
        if (COLUMN[bit_index][row])
          check[row] ^= data[bit_index];
    end
  end

  // DECODE
  logic check_bit_error;

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++)
      corrected[bit_index] = read_data[bit_index] ^ (syndrome == COLUMN[bit_index]);

    check_bit_error = $countones(syndrome) == 1;
    single_error = check_bit_error;
    for (int bit_index = 0; bit_index < 64; bit_index++)
      if (syndrome == COLUMN[bit_index])
        single_error = 1'b1;
    double_error = (syndrome != 8'h00) && !single_error;
  end

endmodule
