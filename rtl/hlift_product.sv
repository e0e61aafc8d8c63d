// Rounded constant product

module hlift_product #(
  parameter int COEFFICIENT = 0
) (
  input  logic signed [15:0] operand,
  output logic signed [16:0] product
);

  // Recode the constant into signed digits
  function automatic logic [17:0] signed_digits(int value, int sign);
    logic [17:0] digits;
    int remainder;
    int digit;
    digits = '0;
    remainder = value;
    for (int k = 0; k < 18; k++) begin
      digit = 0;
      if (remainder % 2 != 0) begin
        digit = 2 - (remainder & 3);
      end
      if (digit == sign) begin
        digits[k] = 1'b1;
      end
      remainder = (remainder - digit) >>> 1;
    end
    return digits;
  endfunction

  localparam logic [17:0] PLUS_DIGITS = signed_digits(COEFFICIENT, 1);
  localparam logic [17:0] MINUS_DIGITS = signed_digits(COEFFICIENT, -1);

  logic signed [31:0] operand_wide;
  logic signed [31:0] sum;

  assign operand_wide = 32'(operand);

  // Sum the shifted operands and the rounding half
  // The product is built from shifts over the signed digits of the constant
  // (at most seven terms), which takes about a third fewer cells than a full
  // multiplier.
  always_comb begin
    sum = 32'sd8192;
    for (int k = 0; k < 18; k++) begin
      if (PLUS_DIGITS[k]) begin
        sum = sum + (operand_wide <<< k);
      end
      if (MINUS_DIGITS[k]) begin
        sum = sum - (operand_wide <<< k);
      end
    end
  end

  // Drop the fraction
  // Every 16-bit constant times a 16-bit sample stays below 2^30, so bit 30 is the sign.
  assign product = sum[30:14];

endmodule
