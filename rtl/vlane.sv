// Vertical lifting lane

module vlane
  import vlane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        sample_valid,
  input  logic [15:0] sample_data,
  input  logic [6:0]  sample_column,
  input  logic [29:0] sample_tag,
  output logic        coef_valid,
  output logic        coef_high_valid,
  output logic [15:0] coef_low,
  output logic [15:0] coef_high,
  output logic [2:0]  coef_level,
  output logic [6:0]  coef_column,
  output logic [7:0]  coef_row,
  output logic [1:0]  coef_bank,
  output logic        coef_last_low,
  output logic        coef_last_high
);

  // Input registers
  logic        input_valid;
  logic [15:0] input_data;
  logic [6:0]  input_column;
  logic [29:0] input_tag;

  // Decoded pass
  logic                read_state;
  step_control_t       control_a;
  step_control_t       control_b;
  step_control_t       control_g;
  step_control_t       control_d;
  reversible_control_t control_reversible;
  write_control_t      write_control;
  emission_t           emission;

  // Pipeline, indexed by the stage that holds the value
  logic [12:1][2:0]               level_pipe;
  logic [12:1][6:0]               column_pipe;
  logic [12:1][15:0]              sample_pipe;
  logic [3:1]                     read_pipe;
  step_control_t [3:1]            control_a_pipe;
  step_control_t [5:1]            control_b_pipe;
  step_control_t [7:1]            control_g_pipe;
  step_control_t [9:1]            control_d_pipe;
  reversible_control_t [10:1]     control_reversible_pipe;
  write_control_t [11:1]          write_pipe;
  emission_t [12:1]               emission_pipe;
  logic [10:3][15:0]              field0_pipe;
  logic [10:3][15:0]              field1_pipe;
  logic [10:6][15:0]              field2_pipe;
  logic [10:6][15:0]              field3_pipe;
  logic [11:6][15:0]              result_a_pipe;
  logic [11:8][15:0]              result_b_pipe;
  logic [11:10][15:0]             result_g_pipe;

  // State memory ports
  logic [7:0]  low_read_address;
  logic [31:0] low_read_data;
  logic        high_read_enable;
  logic [7:0]  high_read_address;
  logic [31:0] high_read_data;
  logic        low_write_enable;
  logic        high_write_enable;
  logic [1:0]  low_write_fields;
  logic [1:0]  high_write_fields;
  logic [7:0]  write_address;
  logic [31:0] low_write_data;
  logic [31:0] high_write_data;

  // Lifting results
  logic signed [15:0] result_a;
  logic signed [15:0] result_b;
  logic signed [15:0] result_g;
  logic signed [15:0] result_d;
  logic [31:0]        reversible_state_low;
  logic [31:0]        reversible_state_high;
  logic signed [15:0] reversible_low;
  logic signed [15:0] reversible_high;
  logic signed [16:0] scaled_low;
  logic signed [16:0] scaled_high;
  logic signed [16:0] scaled_low_q;
  logic signed [16:0] scaled_high_q;
  logic signed [15:0] low_value;
  logic signed [15:0] high_value;

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Register the sample interface at the edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= sample_data;
    input_column <= sample_column;
    input_tag <= sample_tag;
  end

  // Decode the pass
  vlane_decode u_decode (
    .valid(input_valid),
    .tag(input_tag),
    .read_state(read_state),
    .control_a(control_a),
    .control_b(control_b),
    .control_g(control_g),
    .control_d(control_d),
    .control_reversible(control_reversible),
    .write_control(write_control),
    .emission(emission)
  );

  // Carry the pass controls down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      write_pipe <= '0;
      emission_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[2:1], read_state};
      write_pipe <= {write_pipe[10:1], write_control};
      emission_pipe <= {emission_pipe[11:1], emission};
    end
  end

  always_ff @(posedge clk) begin
    level_pipe <= {level_pipe[11:1], input_tag[29:27]};
    column_pipe <= {column_pipe[11:1], input_column};
    sample_pipe <= {sample_pipe[11:1], input_data};
    control_a_pipe <= {control_a_pipe[2:1], control_a};
    control_b_pipe <= {control_b_pipe[4:1], control_b};
    control_g_pipe <= {control_g_pipe[6:1], control_g};
    control_d_pipe <= {control_d_pipe[8:1], control_d};
    control_reversible_pipe <= {control_reversible_pipe[9:1], control_reversible};
  end

  // Read the low fields in stage 1 and the high fields in stage 4, each in time for its first use
  always_ff @(posedge clk) begin
    low_read_address <= state_address(input_tag[29:27], input_column);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_read_enable <= 1'b0;
    end else begin
      high_read_enable <= read_pipe[3];
    end
  end

  always_ff @(posedge clk) begin
    high_read_address <= state_address(level_pipe[3], column_pipe[3]);
  end

  mem_2p_256x32 #(
    .SAME_CLOCK(1)
  ) u_state_lo (
    .write_clock(clk),
    .reset_n(rst_n),
    .write_enable(low_write_enable),
    .write_address(write_address),
    .write_data(low_write_data),
    .write_mask({{16{low_write_fields[1]}}, {16{low_write_fields[0]}}}),
    .read_clock(clk),
    .read_enable(read_pipe[1]),
    .read_address(low_read_address),
    .read_data(low_read_data)
  );

  mem_2p_256x32 #(
    .SAME_CLOCK(1)
  ) u_state_hi (
    .write_clock(clk),
    .reset_n(rst_n),
    .write_enable(high_write_enable),
    .write_address(write_address),
    .write_data(high_write_data),
    .write_mask({{16{high_write_fields[1]}}, {16{high_write_fields[0]}}}),
    .read_clock(clk),
    .read_enable(high_read_enable),
    .read_address(high_read_address),
    .read_data(high_read_data)
  );

  // Register the read data straight after the macros and carry the fields to their last use
  always_ff @(posedge clk) begin
    field0_pipe <= {field0_pipe[9:3], low_read_data[15:0]};
    field1_pipe <= {field1_pipe[9:3], low_read_data[31:16]};
    field2_pipe <= {field2_pipe[9:6], high_read_data[15:0]};
    field3_pipe <= {field3_pipe[9:6], high_read_data[31:16]};
  end

  // Lift in four stages; each multiplies its early neighbour a cycle ahead, then takes two cycles
  vlane_step #(
    .CONSTANT(ALPHA)
  ) u_step_a (
    .clk(clk),
    .early_value(sample_pipe[2]),
    .control(control_a_pipe[3]),
    .in_value(field0_pipe[3]),
    .late_value(field0_pipe[3]),
    .result(result_a)
  );

  vlane_step #(
    .CONSTANT(BETA)
  ) u_step_b (
    .clk(clk),
    .early_value(field1_pipe[4]),
    .control(control_b_pipe[5]),
    .in_value(field0_pipe[5]),
    .late_value(result_a),
    .result(result_b)
  );

  vlane_step #(
    .CONSTANT(GAMMA)
  ) u_step_g (
    .clk(clk),
    .early_value(field2_pipe[6]),
    .control(control_g_pipe[7]),
    .in_value(field1_pipe[7]),
    .late_value(result_b),
    .result(result_g)
  );

  vlane_step #(
    .CONSTANT(DELTA)
  ) u_step_d (
    .clk(clk),
    .early_value(field3_pipe[8]),
    .control(control_d_pipe[9]),
    .in_value(field2_pipe[9]),
    .late_value(result_g),
    .result(result_d)
  );

  // Carry the stage results to the write-back
  always_ff @(posedge clk) begin
    result_a_pipe <= {result_a_pipe[10:6], result_a};
    result_b_pipe <= {result_b_pipe[10:8], result_b};
    result_g_pipe <= {result_g_pipe[10], result_g};
  end

  // Run the 5/3 filter at the end, where its results meet the write-back
  vlane_reversible u_reversible (
    .clk(clk),
    .control(control_reversible_pipe[10]),
    .sample(sample_pipe[10]),
    .field0(field0_pipe[10]),
    .field1(field1_pipe[10]),
    .field2(field2_pipe[10]),
    .field3(field3_pipe[10]),
    .state_low(reversible_state_low),
    .state_high(reversible_state_high),
    .low(reversible_low),
    .high(reversible_high)
  );

  // Write back in stage 12
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_write_enable <= 1'b0;
      high_write_enable <= 1'b0;
    end else begin
      low_write_enable <= |write_pipe[11].fields[1:0];
      high_write_enable <= |write_pipe[11].fields[3:2];
    end
  end

  always_ff @(posedge clk) begin
    low_write_fields <= write_pipe[11].fields[1:0];
    high_write_fields <= write_pipe[11].fields[3:2];
    write_address <= state_address(level_pipe[11], column_pipe[11]);
    case (write_pipe[11].source)
      FIELD_OWN: begin
        low_write_data <= {result_b_pipe[11], result_a_pipe[11]};
        high_write_data <= {result_d, result_g_pipe[11]};
      end
      FIELD_REVERSIBLE: begin
        low_write_data <= reversible_state_low;
        high_write_data <= reversible_state_high;
      end
      default: begin
        low_write_data <= {result_a_pipe[11], sample_pipe[11]};
        high_write_data <= {result_g_pipe[11], result_b_pipe[11]};
      end
    endcase
  end

  // Scale the 9/7 coefficients
  vlane_product #(
    .CONSTANT(SCALE_LOW)
  ) u_scale_low (
    .value(result_d),
    .product(scaled_low)
  );

  vlane_product #(
    .CONSTANT(SCALE_HIGH)
  ) u_scale_high (
    .value(result_g_pipe[11]),
    .product(scaled_high)
  );

  always_ff @(posedge clk) begin
    scaled_low_q <= scaled_low;
    scaled_high_q <= scaled_high;
  end

  // Select the coefficients
  always_comb begin
    case (emission_pipe[12].source)
      COEF_REVERSIBLE: low_value = reversible_low;
      COEF_SAMPLE: low_value = sample_pipe[12];
      default: low_value = saturate(20'(scaled_low_q));
    endcase
    if (emission_pipe[12].source == COEF_REVERSIBLE) begin
      high_value = reversible_high;
    end else begin
      high_value = saturate(20'(scaled_high_q));
    end
  end

  // Register the coefficient interface at the edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_high_valid <= 1'b0;
      coef_low <= '0;
      coef_high <= '0;
      coef_level <= '0;
      coef_column <= '0;
      coef_row <= '0;
      coef_bank <= '0;
      coef_last_low <= 1'b0;
      coef_last_high <= 1'b0;
    end else begin
      coef_valid <= emission_pipe[12].low;
      coef_high_valid <= emission_pipe[12].high;
      if (emission_pipe[12].low) begin
        coef_low <= low_value;
        coef_high <= high_value;
        coef_level <= level_pipe[12];
        coef_column <= column_pipe[12];
        coef_row <= emission_pipe[12].row;
        coef_bank <= emission_pipe[12].bank;
        coef_last_low <= emission_pipe[12].last_low;
        coef_last_high <= emission_pipe[12].last_high;
      end
    end
  end

  // Arm the checks once reset has been seen, because flops start at random values in simulation
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  // Check the pass tag against the lane's limits
  always @(posedge clk) begin
    if (checks_armed && rst_n && input_valid) begin
      assert (input_tag[29:27] >= 3'd1 && input_tag[29:27] <= 3'd5)
        else $error("vlane: level %0d", input_tag[29:27]);
      assert (8'(input_column) < (8'd128 >> (input_tag[29:27] - 3'd1)))
        else $error("vlane: column %0d beyond level %0d", input_column, input_tag[29:27]);
      assert (input_tag[13:12] != 2'd3)
        else $error("vlane: closing pass code 3");
    end
  end

  // Check that no column is read while its previous write-back is pending. The low fields are read in stage 1 and
  // written back from stage 12, so passes of one level must start at least 12 cycles apart; the scheduler keeps 16.
  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      for (int stage = 2; stage <= 11; stage++) begin
        assert (!(read_pipe[1] && |write_pipe[stage].fields[1:0]
                  && state_address(level_pipe[stage], column_pipe[stage]) == low_read_address))
          else $error("vlane: low state of address %0d read with a write-back pending", low_read_address);
      end
      for (int stage = 5; stage <= 11; stage++) begin
        assert (!(high_read_enable && |write_pipe[stage].fields[3:2]
                  && state_address(level_pipe[stage], column_pipe[stage]) == high_read_address))
          else $error("vlane: high state of address %0d read with a write-back pending", high_read_address);
      end
      assert (!(read_pipe[1] && low_write_enable && write_address == low_read_address))
        else $error("vlane: low state of address %0d read and written in one cycle", low_read_address);
      assert (!(high_read_enable && high_write_enable && write_address == high_read_address))
        else $error("vlane: high state of address %0d read and written in one cycle", high_read_address);
    end
  end

endmodule
