// Scaling stage of the horizontal unit

module hlift_scale #(
  parameter int LOW_COEFFICIENT = 0,
  parameter int HIGH_COEFFICIENT = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_final,
  input  logic [6:0]         in_index,
  input  logic               in_filter,
  input  logic signed [15:0] in_even,
  input  logic signed [15:0] in_odd,
  input  logic [29:0]        pass_tag,
  output logic               pass_end,
  output logic               out_valid,
  output logic [6:0]         out_index,
  output logic [29:0]        out_tag,
  output logic signed [15:0] out_low,
  output logic signed [15:0] out_high
);

  function automatic logic signed [15:0] saturate(logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  logic signed [31:0] low_left;
  logic signed [31:0] low_right;
  logic signed [31:0] high_left;
  logic signed [31:0] high_right;
  logic               product_valid;
  logic               product_final;
  logic [6:0]         product_index;
  logic signed [16:0] product_low_left;
  logic signed [16:0] product_low_right;
  logic               product_low_carry;
  logic signed [16:0] product_high_left;
  logic signed [16:0] product_high_right;
  logic               product_high_carry;
  logic [14:0]        low_fraction;
  logic [14:0]        high_fraction;
  logic signed [16:0] product_low;
  logic signed [16:0] product_high;

  // Scale the low sample
  hlift_product #(
    .COEFFICIENT(LOW_COEFFICIENT),
    .CARRY_SAVE(1'b1)
  ) u_low (
    .operand(in_even),
    .partial_left(low_left),
    .partial_right(low_right),
    .product()
  );

  // Scale the high sample
  hlift_product #(
    .COEFFICIENT(HIGH_COEFFICIENT),
    .CARRY_SAVE(1'b1)
  ) u_high (
    .operand(in_odd),
    .partial_left(high_left),
    .partial_right(high_right),
    .product()
  );

  // Add the fractions of the two rows
  assign low_fraction = {1'b0, low_left[13:0]} + {1'b0, low_right[13:0]};
  assign high_fraction = {1'b0, high_left[13:0]} + {1'b0, high_right[13:0]};

  // Register each product as two rows and the carry out of their fraction
  // Adding the rows and saturating in one cycle took 6.4 ns of the 7.4 ns period at the slow corner in
  // sign-off timing, so the add is split at bit 14: the fraction's carry is added before this register and
  // bits 30 to 14 after it, which gives the same product. The 5/3 filter carries the samples themselves,
  // which the saturation below leaves unchanged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_final <= 1'b0;
      product_index <= '0;
      product_low_left <= '0;
      product_low_right <= '0;
      product_low_carry <= 1'b0;
      product_high_left <= '0;
      product_high_right <= '0;
      product_high_carry <= 1'b0;
    end else begin
      product_valid <= in_valid;
      product_final <= in_final;
      product_index <= in_index;
      if (in_filter) begin
        product_low_left <= 17'(in_even);
        product_low_right <= '0;
        product_low_carry <= 1'b0;
        product_high_left <= 17'(in_odd);
        product_high_right <= '0;
        product_high_carry <= 1'b0;
      end else begin
        product_low_left <= low_left[30:14];
        product_low_right <= low_right[30:14];
        product_low_carry <= low_fraction[14];
        product_high_left <= high_left[30:14];
        product_high_right <= high_right[30:14];
        product_high_carry <= high_fraction[14];
      end
    end
  end

  // Add the rows above the fraction
  assign product_low = product_low_left + product_low_right + 17'(product_low_carry);
  assign product_high = product_high_left + product_high_right + 17'(product_high_carry);

  // Release the pass tag with the last pair
  assign pass_end = product_valid & product_final;

  // Register the output samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= '0;
      out_tag <= '0;
      out_low <= '0;
      out_high <= '0;
    end else begin
      out_valid <= product_valid;
      out_index <= product_index;
      out_tag <= pass_tag;
      out_low <= saturate(product_low);
      out_high <= saturate(product_high);
    end
  end

endmodule
