// Scaling product with one row bit forced

module hlift_row_bit_tb;

  localparam int COEFFICIENT = 20155;

  logic signed [15:0] operand;
  logic signed [31:0] left;
  logic signed [31:0] right;
  logic signed [31:0] forced_left;
  logic signed [31:0] forced_right;
  int changed_rows;
  int changed_fields;

  // Compare the design's product with a copy whose level-3 sum row takes bit 1 of its second input as 1
  hlift_product #(
    .COEFFICIENT(COEFFICIENT),
    .CARRY_SAVE(1'b1)
  ) u_product (
    .operand(operand),
    .partial_left(left),
    .partial_right(right),
    .product()
  );

  hlift_product_forced #(
    .COEFFICIENT(COEFFICIENT),
    .CARRY_SAVE(1'b1)
  ) u_forced (
    .operand(operand),
    .partial_left(forced_left),
    .partial_right(forced_right),
    .product()
  );

  // Return the fields that the scaling stage registers: bits 30 to 14 of each row and their fraction's carry
  function automatic logic [34:0] registered(logic [31:0] row_left, logic [31:0] row_right);
    logic [14:0] fraction;
    fraction = {1'b0, row_left[13:0]} + {1'b0, row_right[13:0]};
    return {row_left[30:14], row_right[30:14], fraction[14]};
  endfunction

  // Count the operands whose rows change, and those whose registered fields change
  initial begin
    changed_rows = 0;
    changed_fields = 0;
    $display("hlift_row_bit: coefficient %0d, every operand", COEFFICIENT);
    for (int value = -32768; value < 32768; value++) begin
      operand = 16'(value);
      #1;
      if (forced_left !== left || forced_right !== right) changed_rows++;
      if (registered(forced_left, forced_right) !== registered(left, right)) begin
        if (changed_fields < 10) begin
          $display("ERROR operand %0d: registered fields %h, forced %h", value, registered(left, right),
                   registered(forced_left, forced_right));
        end
        changed_fields++;
      end
    end
    $display("hlift_row_bit: %0d operands change a row, %0d change a registered field", changed_rows,
             changed_fields);

    // Fail when the forced bit never changes a row too, since the comparison would then prove nothing
    if (changed_fields == 0 && changed_rows > 0) begin
      $display("PASS hlift_row_bit");
    end else begin
      $display("FAIL hlift_row_bit");
    end
    $finish;
  end

endmodule
