// Horizontal lifting unit

module hlift (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  input  logic [15:0] pair_even,
  input  logic [15:0] pair_odd,
  input  logic [6:0]  pair_index,
  input  logic        pair_final,
  input  logic [29:0] pair_tag,
  output logic        sample_valid,
  output logic [15:0] sample_low,
  output logic [15:0] sample_high,
  output logic [6:0]  sample_column,
  output logic [29:0] sample_tag
);

  // 9/7 lifting constants in Q14
  localparam int ALPHA = -25987;
  localparam int BETA = -868;
  localparam int GAMMA = 14466;
  localparam int DELTA = 7266;
  localparam int K = 20155;
  localparam int INVERSE_K = 13318;

  localparam int FILTER_BIT = 16;
  localparam int TAG_SLOTS = 4;

  logic [29:0]        tag_store [TAG_SLOTS];
  logic [1:0]         write_slot;
  logic [1:0]         read_slot;

  logic               entry_valid;
  logic               entry_final;
  logic [6:0]         entry_index;
  logic               entry_filter;
  logic signed [15:0] entry_even;
  logic signed [15:0] entry_odd;

  logic               alpha_valid;
  logic               alpha_final;
  logic [6:0]         alpha_index;
  logic               alpha_filter;
  logic signed [15:0] alpha_even;
  logic signed [15:0] alpha_odd;

  logic               beta_valid;
  logic               beta_final;
  logic [6:0]         beta_index;
  logic               beta_filter;
  logic signed [15:0] beta_even;
  logic signed [15:0] beta_odd;

  logic               gamma_valid;
  logic               gamma_final;
  logic [6:0]         gamma_index;
  logic               gamma_filter;
  logic signed [15:0] gamma_even;
  logic signed [15:0] gamma_odd;

  logic               delta_valid;
  logic               delta_final;
  logic [6:0]         delta_index;
  logic               delta_filter;
  logic signed [15:0] delta_even;
  logic signed [15:0] delta_odd;

  logic               pass_end;
  logic signed [15:0] scaled_low;
  logic signed [15:0] scaled_high;

  // Store the tag of each pass
  // The tag stays out of the pipeline, which carries only the filter bit.
  // Passes are at least eight pairs long and the pipeline holds at most
  // fifteen pairs, so no more than three passes are in flight and four
  // slots never overrun.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      for (int k = 0; k < TAG_SLOTS; k++) begin
        tag_store[k] <= '0;
      end
    end else if (pair_valid) begin
      tag_store[write_slot] <= pair_tag;
      if (pair_final) begin
        write_slot <= write_slot + 2'd1;
      end
    end
  end

  // Advance to the next tag after the last pair of a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
    end else if (pass_end) begin
      read_slot <= read_slot + 2'd1;
    end
  end

  // Register the pair interface
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_final <= 1'b0;
      entry_index <= '0;
      entry_filter <= 1'b0;
      entry_even <= '0;
      entry_odd <= '0;
    end else begin
      entry_valid <= pair_valid;
      entry_final <= pair_final;
      entry_index <= pair_index;
      entry_filter <= pair_tag[FILTER_BIT];
      entry_even <= pair_even;
      entry_odd <= pair_odd;
    end
  end

  // First predict, also the 5/3 predict
  hlift_predict #(
    .COEFFICIENT(ALPHA),
    .APPLY_REVERSIBLE(1'b1)
  ) u_alpha (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(entry_valid),
    .in_final(entry_final),
    .in_index(entry_index),
    .in_filter(entry_filter),
    .in_even(entry_even),
    .in_odd(entry_odd),
    .out_valid(alpha_valid),
    .out_final(alpha_final),
    .out_index(alpha_index),
    .out_filter(alpha_filter),
    .out_even(alpha_even),
    .out_odd(alpha_odd)
  );

  // First update, also the 5/3 update
  hlift_update #(
    .COEFFICIENT(BETA),
    .APPLY_REVERSIBLE(1'b1)
  ) u_beta (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(alpha_valid),
    .in_final(alpha_final),
    .in_index(alpha_index),
    .in_filter(alpha_filter),
    .in_even(alpha_even),
    .in_odd(alpha_odd),
    .out_valid(beta_valid),
    .out_final(beta_final),
    .out_index(beta_index),
    .out_filter(beta_filter),
    .out_even(beta_even),
    .out_odd(beta_odd)
  );

  // Second predict
  hlift_predict #(
    .COEFFICIENT(GAMMA),
    .APPLY_REVERSIBLE(1'b0)
  ) u_gamma (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(beta_valid),
    .in_final(beta_final),
    .in_index(beta_index),
    .in_filter(beta_filter),
    .in_even(beta_even),
    .in_odd(beta_odd),
    .out_valid(gamma_valid),
    .out_final(gamma_final),
    .out_index(gamma_index),
    .out_filter(gamma_filter),
    .out_even(gamma_even),
    .out_odd(gamma_odd)
  );

  // Second update
  hlift_update #(
    .COEFFICIENT(DELTA),
    .APPLY_REVERSIBLE(1'b0)
  ) u_delta (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(gamma_valid),
    .in_final(gamma_final),
    .in_index(gamma_index),
    .in_filter(gamma_filter),
    .in_even(gamma_even),
    .in_odd(gamma_odd),
    .out_valid(delta_valid),
    .out_final(delta_final),
    .out_index(delta_index),
    .out_filter(delta_filter),
    .out_even(delta_even),
    .out_odd(delta_odd)
  );

  // Scale by 1/K and K
  hlift_scale #(
    .LOW_COEFFICIENT(INVERSE_K),
    .HIGH_COEFFICIENT(K)
  ) u_scale (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(delta_valid),
    .in_final(delta_final),
    .in_index(delta_index),
    .in_filter(delta_filter),
    .in_even(delta_even),
    .in_odd(delta_odd),
    .pass_tag(tag_store[read_slot]),
    .pass_end(pass_end),
    .out_valid(sample_valid),
    .out_index(sample_column),
    .out_tag(sample_tag),
    .out_low(scaled_low),
    .out_high(scaled_high)
  );

  assign sample_low = scaled_low;
  assign sample_high = scaled_high;

endmodule
