// Update step of the horizontal unit

module hlift_update #(
  parameter int COEFFICIENT = 0,
  parameter bit APPLY_REVERSIBLE = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_final,
  input  logic [6:0]         in_index,
  input  logic               in_filter,
  input  logic signed [15:0] in_even,
  input  logic signed [15:0] in_odd,
  output logic               out_valid,
  output logic               out_final,
  output logic [6:0]         out_index,
  output logic               out_filter,
  output logic signed [15:0] out_even,
  output logic signed [15:0] out_odd
);

  function automatic logic signed [15:0] saturate(logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  logic signed [16:0] odd_product;
  logic               product_valid;
  logic               product_final;
  logic [6:0]         product_index;
  logic               product_filter;
  logic signed [18:0] product_base;
  logic signed [15:0] product_odd;
  logic signed [16:0] product_value;
  logic               pass_start;
  logic signed [16:0] previous_value;
  logic signed [16:0] earlier_value;
  logic signed [18:0] earlier_sum;
  logic signed [15:0] partial;
  logic               first_valid;
  logic               first_final;
  logic [6:0]         first_index;
  logic               first_filter;
  logic signed [15:0] first_even;
  logic signed [15:0] first_odd;
  logic signed [16:0] first_value;

  // Multiply the odd sample
  hlift_product #(
    .COEFFICIENT(COEFFICIENT)
  ) u_product (
    .operand(in_odd),
    .product(odd_product)
  );

  // Register the product
  // The 5/3 filter carries the odd sample in place of the product and
  // 4 s + d + 2 in place of the even sample, so that the next stage adds
  // only the earlier odd sample before the quarter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_final <= 1'b0;
      product_index <= '0;
      product_filter <= 1'b0;
      product_base <= '0;
      product_odd <= '0;
      product_value <= '0;
    end else begin
      product_valid <= in_valid;
      product_final <= in_final;
      product_index <= in_index;
      product_filter <= in_filter;
      product_odd <= in_odd;
      if (APPLY_REVERSIBLE && in_filter) begin
        product_base <= (19'(in_even) <<< 2) + 19'(in_odd) + 19'sd2;
        product_value <= 17'(in_odd);
      end else begin
        product_base <= 19'(in_even);
        product_value <= odd_product;
      end
    end
  end

  // Keep the product of the previous odd sample of the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= 1'b1;
      previous_value <= '0;
    end else if (product_valid) begin
      pass_start <= product_final;
      previous_value <= product_value;
    end
  end

  // Mirror the first product at the start of the pass
  assign earlier_value = pass_start ? product_value : previous_value;

  // Add the product of the earlier odd sample
  assign earlier_sum = product_base + 19'(earlier_value);

  generate
    if (APPLY_REVERSIBLE) begin : g_partial_reversible
      always_comb begin
        if (product_filter) begin
          partial = saturate(earlier_sum >>> 2);
        end else begin
          partial = saturate(earlier_sum);
        end
      end
    end else begin : g_partial_bypass
      always_comb begin
        if (product_filter) begin
          partial = product_base[15:0];
        end else begin
          partial = saturate(earlier_sum);
        end
      end
    end
  endgenerate

  // Register the first sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_final <= 1'b0;
      first_index <= '0;
      first_filter <= 1'b0;
      first_even <= '0;
      first_odd <= '0;
      first_value <= '0;
    end else begin
      first_valid <= product_valid;
      first_final <= product_final;
      first_index <= product_index;
      first_filter <= product_filter;
      first_even <= partial;
      first_odd <= product_odd;
      first_value <= product_value;
    end
  end

  // Add the product of the own odd sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_final <= 1'b0;
      out_index <= '0;
      out_filter <= 1'b0;
      out_even <= '0;
      out_odd <= '0;
    end else begin
      out_valid <= first_valid;
      out_final <= first_final;
      out_index <= first_index;
      out_filter <= first_filter;
      out_odd <= first_odd;
      if (first_filter) begin
        out_even <= first_even;
      end else begin
        out_even <= saturate(19'(first_even) + 19'(first_value));
      end
    end
  end

endmodule
