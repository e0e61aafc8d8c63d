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

  logic signed [16:0] low_product;
  logic signed [16:0] high_product;
  logic               product_valid;
  logic               product_final;
  logic [6:0]         product_index;
  logic signed [16:0] product_low;
  logic signed [16:0] product_high;

  // Scale the low sample
  hlift_product #(
    .COEFFICIENT(LOW_COEFFICIENT)
  ) u_low (
    .operand(in_even),
    .product(low_product)
  );

  // Scale the high sample
  hlift_product #(
    .COEFFICIENT(HIGH_COEFFICIENT)
  ) u_high (
    .operand(in_odd),
    .product(high_product)
  );

  // Register the products
  // The 5/3 filter carries the samples themselves, which the saturation
  // below leaves unchanged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_final <= 1'b0;
      product_index <= '0;
      product_low <= '0;
      product_high <= '0;
    end else begin
      product_valid <= in_valid;
      product_final <= in_final;
      product_index <= in_index;
      if (in_filter) begin
        product_low <= 17'(in_even);
        product_high <= 17'(in_odd);
      end else begin
        product_low <= low_product;
        product_high <= high_product;
      end
    end
  end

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
