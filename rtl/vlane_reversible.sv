// 5/3 unit of the vertical lane

module vlane_reversible
  import vlane_pkg::*;
(
  input  logic                clk,
  input  reversible_control_t control,
  input  logic signed [15:0]  sample,
  input  logic signed [15:0]  field0,
  input  logic signed [15:0]  field1,
  input  logic signed [15:0]  field2,
  input  logic signed [15:0]  field3,
  output logic [31:0]         state_low,
  output logic [31:0]         state_high,
  output logic signed [15:0]  low,
  output logic signed [15:0]  high
);

  logic signed [19:0] stored_p;
  logic signed [19:0] stored_q;
  logic signed [19:0] odd_sum;
  logic signed [19:0] new_p;
  logic signed [19:0] even_difference;
  logic signed [19:0] odd_difference;
  logic signed [15:0] difference;
  logic signed [19:0] new_p_q;
  logic signed [19:0] sum_base_q;
  logic signed [15:0] difference_q;
  logic signed [15:0] sample_q;
  logic               odd_row_q;
  logic               double_q;
  logic signed [19:0] difference_term;
  logic signed [19:0] total;

  // Take the partial sums from the state; they never exceed 19 bits, so the upper halves hold only the sign
  assign stored_p = {field1[3:0], field0};
  assign stored_q = {field3[3:0], field2};

  // Form the partial sums of an odd row
  assign odd_sum = 20'(field0) * 4 + 20'sd2 + (control.add_stored_difference ? 20'(field1) : 20'sd0);
  assign new_p = 20'(sample) * 2 - 20'(field0) + 20'sd1;

  // Form the high coefficient, saturating each candidate before the choice
  assign even_difference = (stored_p - 20'(sample)) >>> 1;
  assign odd_difference = 20'(sample) - 20'(field0);

  always_comb begin
    case (control.difference)
      DIFFERENCE_EVEN: difference = saturate(even_difference);
      DIFFERENCE_STORED: difference = field1;
      default: difference = saturate(odd_difference);
    endcase
  end

  always_ff @(posedge clk) begin
    new_p_q <= new_p;
    sum_base_q <= control.sum_from_state ? stored_q : odd_sum;
    difference_q <= difference;
    sample_q <= sample;
    odd_row_q <= control.difference == DIFFERENCE_ODD;
    double_q <= control.double_difference;
  end

  // Write the partial sums at an odd row, where the sum base is the new Q, and the sample and the high coefficient at an even row
  assign state_low = odd_row_q ? 32'(new_p_q) : {difference_q, sample_q};
  assign state_high = 32'(sum_base_q);

  // Form the low coefficient; a mirrored first difference counts twice
  assign difference_term = double_q ? 20'(difference_q) <<< 1 : 20'(difference_q);
  assign total = (sum_base_q + difference_term) >>> 2;

  always_ff @(posedge clk) begin
    low <= saturate(total);
    high <= difference_q;
  end

endmodule
