// Predict step of the horizontal unit

module hlift_predict #(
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

  logic signed [16:0] even_product;
  logic               product_valid;
  logic               product_final;
  logic [6:0]         product_index;
  logic               product_filter;
  logic signed [15:0] product_even;
  logic signed [15:0] product_odd;
  logic signed [16:0] product_value;
  logic signed [17:0] partial;
  logic               held_valid;
  logic               held_final;
  logic [6:0]         held_index;
  logic               held_filter;
  logic signed [15:0] held_even;
  logic signed [17:0] held_partial;
  logic signed [16:0] held_value;
  logic               release_held;
  logic signed [16:0] next_value;
  logic signed [15:0] predicted;

  // Multiply the even sample
  hlift_product #(
    .COEFFICIENT(COEFFICIENT)
  ) u_product (
    .operand(in_even),
    .product(even_product)
  );

  // Register the product
  // The 5/3 filter carries the even sample itself in place of the product.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_final <= 1'b0;
      product_index <= '0;
      product_filter <= 1'b0;
      product_even <= '0;
      product_odd <= '0;
      product_value <= '0;
    end else begin
      product_valid <= in_valid;
      product_final <= in_final;
      product_index <= in_index;
      product_filter <= in_filter;
      product_even <= in_even;
      product_odd <= in_odd;
      if (APPLY_REVERSIBLE && in_filter) begin
        product_value <= 17'(in_even);
      end else begin
        product_value <= even_product;
      end
    end
  end

  // Add the product of the own even sample
  // The 5/3 filter forms 2 d - s[i] + 1 instead, so that the release only
  // subtracts s[i+1] and halves.
  generate
    if (APPLY_REVERSIBLE) begin : g_partial_reversible
      always_comb begin
        if (product_filter) begin
          partial = (18'(product_odd) <<< 1) - 18'(product_value) + 18'sd1;
        end else begin
          partial = 18'(saturate(19'(product_odd) + 19'(product_value)));
        end
      end
    end else begin : g_partial_bypass
      always_comb begin
        if (product_filter) begin
          partial = 18'(product_odd);
        end else begin
          partial = 18'(saturate(19'(product_odd) + 19'(product_value)));
        end
      end
    end
  endgenerate

  // Release the held pair when its successor arrives or when it ends the pass
  assign release_held = held_valid & (held_final | product_valid);

  // Hold each pair until the product of the next even sample is known
  // An arriving pair always finds the register free or being released, so
  // the unit never stalls its source.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_final <= 1'b0;
      held_index <= '0;
      held_filter <= 1'b0;
      held_even <= '0;
      held_partial <= '0;
      held_value <= '0;
    end else begin
      held_valid <= product_valid | (held_valid & ~release_held);
      if (product_valid) begin
        held_final <= product_final;
        held_index <= product_index;
        held_filter <= product_filter;
        held_even <= product_even;
        held_partial <= partial;
        held_value <= product_value;
      end
    end
  end

  // Mirror the last product at the end of the pass
  assign next_value = held_final ? held_value : product_value;

  // Add the product of the next even sample
  generate
    if (APPLY_REVERSIBLE) begin : g_predict_reversible
      logic signed [18:0] twice_high;

      assign twice_high = 19'(held_partial) - 19'(next_value);

      always_comb begin
        if (held_filter) begin
          predicted = saturate(twice_high >>> 1);
        end else begin
          predicted = saturate(19'(held_partial) + 19'(next_value));
        end
      end
    end else begin : g_predict_bypass
      always_comb begin
        if (held_filter) begin
          predicted = held_partial[15:0];
        end else begin
          predicted = saturate(19'(held_partial) + 19'(next_value));
        end
      end
    end
  endgenerate

  // Register the released pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_final <= 1'b0;
      out_index <= '0;
      out_filter <= 1'b0;
      out_even <= '0;
      out_odd <= '0;
    end else begin
      out_valid <= release_held;
      out_final <= held_final;
      out_index <= held_index;
      out_filter <= held_filter;
      out_even <= held_even;
      out_odd <= predicted;
    end
  end

endmodule
