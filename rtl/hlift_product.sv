// Rounded constant product

module hlift_product #(
  parameter int COEFFICIENT = 0,
  parameter bit CARRY_SAVE = 1'b0
) (
  input  logic signed [15:0] operand,
  output logic signed [31:0] partial_left,
  output logic signed [31:0] partial_right,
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

  localparam int NEGATIVE_TERMS = $countones(MINUS_DIGITS);
  localparam int LEAVES = $countones(PLUS_DIGITS) + NEGATIVE_TERMS + 1;

  // Return the shift of the signed digit at one index, counting only nonzero digits
  function automatic int digit_shift(int index);
    int seen;
    seen = 0;
    for (int k = 0; k < 18; k++) begin
      if (PLUS_DIGITS[k] || MINUS_DIGITS[k]) begin
        if (seen == index) begin
          return k;
        end
        seen = seen + 1;
      end
    end
    return 0;
  endfunction

  // Count the rows left after each level of carry-save adders
  // Each full adder takes three rows to two, and up to two rows pass a level unchanged.
  function automatic int rows_after(int level);
    int rows;
    rows = LEAVES;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // Count the levels down to two rows
  function automatic int reduction_levels();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level = level + 1;
    end
    return level;
  endfunction

  localparam int LEVELS = reduction_levels();

  logic signed [31:0] operand_wide;
  logic signed [31:0] sum;

  assign operand_wide = 32'(operand);

  // Place the shifted operands and the rounding half at the leaves
  // A negative digit's leaf is the complement of its shifted operand, and the rounding leaf adds back
  // one for each of them. The sum is the same modulo 2^32 as the serial sum of signed terms.
  logic signed [31:0] leaves [LEAVES];
  for (genvar leaf = 0; leaf < LEAVES - 1; leaf++) begin : g_leaf
    localparam int SHIFT = digit_shift(leaf);
    if (MINUS_DIGITS[SHIFT]) begin : g_minus
      assign leaves[leaf] = ~(operand_wide <<< SHIFT);
    end else begin : g_plus
      assign leaves[leaf] = operand_wide <<< SHIFT;
    end
  end
  assign leaves[LEAVES-1] = 32'sd8192 + 32'(NEGATIVE_TERMS);

  // Reduce the leaves to two rows with carry-save adders
  // The scaling stage registers the two rows, so that its carry chain comes after the register. Full adders
  // in rows need one carry chain at the end, where a tree of whole adders needs three in series.
  if (CARRY_SAVE) begin : g_carry_save
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int ROWS = rows_after(level);
      logic [31:0] row [ROWS];

      // Take the leaves as the first rows
      if (level == 0) begin : g_leaves
        for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
          assign row[leaf] = leaves[leaf];
        end

      // Add each group of three rows into a sum row and a carry row, and pass the rest down
      end else begin : g_reduce
        localparam int ABOVE = rows_after(level - 1);
        for (genvar group = 0; group < ABOVE / 3; group++) begin : g_group
          logic [31:0] first;
          logic [31:0] second;
          logic [31:0] third;
          assign first = g_level[level-1].row[3*group];
          assign second = g_level[level-1].row[3*group+1];
          assign third = g_level[level-1].row[3*group+2];
          assign row[2*group] = first ^ second ^ third;
          assign row[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
        end
        for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_rest
          assign row[2*(ABOVE/3)+rest] = g_level[level-1].row[3*(ABOVE/3)+rest];
        end
      end
    end
    assign partial_left = g_level[LEVELS].row[0];
    assign partial_right = g_level[LEVELS].row[1];

  // Add the leaves in a balanced tree
  // A serial sum of seven terms took 8.2 ns at the slow corner after placement, and the tree needs three
  // adders in series. The lifting steps register the whole product, and their placed paths were shorter
  // with this tree than with carry-save rows.
  end else begin : g_tree
    logic signed [31:0] node [1:2*LEAVES-1];
    for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
      assign node[LEAVES + leaf] = leaves[leaf];
    end
    for (genvar index = LEAVES - 1; index >= 2; index--) begin : g_node
      assign node[index] = node[2*index] + node[2*index+1];
    end
    assign partial_left = node[2];
    assign partial_right = node[3];
  end

  // Add the last two rows
  assign sum = partial_left + partial_right;

  // Drop the fraction
  // Every 16-bit constant times a 16-bit sample stays below 2^30, so bit 30 is the sign.
  assign product = sum[30:14];

endmodule
