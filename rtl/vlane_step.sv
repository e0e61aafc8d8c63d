// Lifting stage of the vertical lane

module vlane_step
  import vlane_pkg::*;
#(
  parameter int CONSTANT = 0
) (
  input  logic               clk,
  input  logic signed [15:0] early_value,
  input  step_control_t      control,
  input  logic signed [15:0] in_value,
  input  logic signed [15:0] late_value,
  output logic signed [15:0] result
);

  logic signed [16:0] early_product;
  logic signed [16:0] late_product;
  logic signed [15:0] early_value_q;
  logic signed [16:0] early_product_q;
  logic signed [15:0] partial;
  logic signed [17:0] early_term;
  logic signed [15:0] base_q;
  logic signed [16:0] late_product_q;
  logic               late_single_q;
  logic               late_double_q;
  logic signed [17:0] late_term;

  // Multiply the early operand one cycle ahead
  vlane_product #(
    .CONSTANT(CONSTANT)
  ) u_early_product (
    .value(early_value),
    .product(early_product)
  );

  always_ff @(posedge clk) begin
    early_value_q <= early_value;
    early_product_q <= early_product;
  end

  // Multiply the late operand and add the early terms to the partial
  vlane_product #(
    .CONSTANT(CONSTANT)
  ) u_late_product (
    .value(late_value),
    .product(late_product)
  );

  assign partial = control.partial_from_early ? early_value_q : in_value;

  always_comb begin
    case (control.early_terms)
      2'd1: early_term = 18'(early_product_q);
      2'd2: early_term = 18'(early_product_q) <<< 1;
      default: early_term = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    base_q <= saturate(20'(partial) + 20'(early_term));
    late_product_q <= late_product;
    late_single_q <= control.late_terms == 2'd1;
    late_double_q <= control.late_terms == 2'd2;
  end

  // Add the late terms; adding one term twice with a saturation between equals adding its double once
  always_comb begin
    late_term = '0;
    if (late_single_q) begin
      late_term = 18'(late_product_q);
    end
    if (late_double_q) begin
      late_term = 18'(late_product_q) <<< 1;
    end
  end

  always_ff @(posedge clk) begin
    result <= saturate(20'(base_q) + 20'(late_term));
  end

endmodule
