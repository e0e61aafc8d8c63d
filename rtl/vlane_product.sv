// Rounded product by a lifting constant

module vlane_product #(
  parameter int CONSTANT = 0
) (
  input  logic signed [15:0] value,
  output logic signed [16:0] product
);

  // Digits of the constant in canonical signed-digit form
  function automatic logic [15:0] signed_digits(input int constant, input logic negative);
    int rest;
    logic [15:0] digits;
    rest = constant;
    digits = '0;
    for (int i = 0; i < 16; i++) begin
      if (rest % 2 != 0) begin
        if ((rest % 4 + 4) % 4 == 1) begin
          digits[i] = !negative;
          rest = rest - 1;
        end else begin
          digits[i] = negative;
          rest = rest + 1;
        end
      end
      rest = rest / 2;
    end
    return digits;
  endfunction

  localparam logic [15:0] ADD_DIGITS = signed_digits(CONSTANT, 1'b0);
  localparam logic [15:0] SUBTRACT_DIGITS = signed_digits(CONSTANT, 1'b1);

  logic signed [31:0] scaled;

  // Sum the shifted samples and round to nearest at 14 fractional bits
  always_comb begin
    scaled = 32'sd8192;
    for (int i = 0; i < 16; i++) begin
      if (ADD_DIGITS[i]) begin
        scaled = scaled + (32'(value) <<< i);
      end
      if (SUBTRACT_DIGITS[i]) begin
        scaled = scaled - (32'(value) <<< i);
      end
    end
  end

  assign product = scaled[30:14];

endmodule
