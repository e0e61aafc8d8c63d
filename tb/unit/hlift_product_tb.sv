// Constant product testbench

module hlift_product_tb;

  localparam int COEFFICIENTS [6] = '{-25987, -868, 14466, 7266, 20155, 13318};

  logic signed [15:0] operand;
  logic signed [16:0] product [12];
  logic signed [31:0] partial_left [12];
  logic signed [31:0] partial_right [12];
  int errors;

  // Build each coefficient's product as an adder tree (0 to 5) and as carry-save rows (6 to 11)
  for (genvar index = 0; index < 12; index++) begin : g_product
    hlift_product #(
      .COEFFICIENT(COEFFICIENTS[index % 6]),
      .CARRY_SAVE(index >= 6)
    ) u_product (
      .operand(operand),
      .partial_left(partial_left[index]),
      .partial_right(partial_right[index]),
      .product(product[index])
    );
  end

  // Compare every operand with the rounded product R(c, v) = (c * v + 8192) >>> 14
  // The scaling stage registers bits 30 to 14 of the last two rows and the carry out of their fraction, and
  // adds them after the register, so that sum is checked too.
  initial begin
    logic signed [31:0] expected;
    logic [14:0] fraction;
    logic signed [16:0] halves;
    errors = 0;
    for (int index = 0; index < 12; index++) begin
      $display("hlift_product: coefficient %0d, %s", COEFFICIENTS[index % 6], index >= 6 ? "carry-save rows" : "adder tree");
      for (int value = -32768; value < 32768; value++) begin
        operand = 16'(value);
        #1;
        expected = (COEFFICIENTS[index % 6] * value + 8192) >>> 14;
        if (product[index] !== 17'(expected)) begin
          if (errors < 10) begin
            $display("ERROR coefficient %0d operand %0d: product %0d, expected %0d", COEFFICIENTS[index % 6], value,
                     product[index], expected);
          end
          errors++;
        end
        fraction = {1'b0, partial_left[index][13:0]} + {1'b0, partial_right[index][13:0]};
        halves = partial_left[index][30:14] + partial_right[index][30:14] + 17'(fraction[14]);
        if (halves !== 17'(expected)) begin
          if (errors < 10) begin
            $display("ERROR coefficient %0d operand %0d: sum of rows %0d, expected %0d", COEFFICIENTS[index % 6],
                     value, halves, expected);
          end
          errors++;
        end
      end
    end
    if (errors == 0) begin
      $display("PASS hlift_product: 6 coefficients in both forms, 65536 operands each");
    end else begin
      $display("FAIL hlift_product: %0d errors", errors);
    end
    $finish;
  end

endmodule
