// Pass decoder of the vertical lane

module vlane_decode
  import vlane_pkg::*;
(
  input  logic                valid,
  input  logic [29:0]         tag,
  output logic                read_state,
  output step_control_t       control_a,
  output step_control_t       control_b,
  output step_control_t       control_g,
  output step_control_t       control_d,
  output reversible_control_t control_reversible,
  output write_control_t      write_control,
  output emission_t           emission
);

  logic       row_valid;
  logic [7:0] row;
  logic       last;
  logic       filter;
  logic [1:0] bank;
  logic [1:0] close;
  logic [7:0] close_row;
  logic       close_filter;
  logic [1:0] close_bank;

  logic       row_first;
  logic       row_odd;
  logic       row_even;
  logic       first_pair;
  logic       second_pair;
  logic       lifted_row;
  logic       reversible_row;
  logic       closing_odd;
  logic       closing_first_pair;
  logic       lifted_close1;
  logic       lifted_close2;
  logic       reversible_close1;

  // Unpack the tag
  assign row_valid = tag[26];
  assign row = tag[25:18];
  assign last = tag[17];
  assign filter = tag[16];
  assign bank = tag[15:14];
  assign close = tag[13:12];
  assign close_row = tag[11:4];
  assign close_filter = tag[3];
  assign close_bank = tag[2:1];

  // Classify the row pass; a pair index m is r/2 for odd rows and r/2 - 1 for even rows
  assign row_first = valid && row_valid && row == 8'd0;
  assign row_odd = valid && row_valid && row[0];
  assign row_even = valid && row_valid && !row[0] && row != 8'd0;
  assign first_pair = row[0] ? row == 8'd1 : row == 8'd2;
  assign second_pair = row[0] ? row == 8'd3 : row == 8'd4;
  assign lifted_row = (row_odd || row_even) && !filter;
  assign reversible_row = (row_odd || row_even) && filter;

  // Classify the closing pass; the tile being closed has close_row + 1 rows
  assign closing_odd = !close_row[0];
  assign closing_first_pair = closing_odd ? close_row == 8'd2 : close_row == 8'd1;
  assign lifted_close1 = valid && close == 2'd1 && !close_filter;
  assign lifted_close2 = valid && close == 2'd2 && !close_filter;
  assign reversible_close1 = valid && close == 2'd1 && close_filter;

  // Read the state for every pass but a lone first row
  assign read_state = row_odd || row_even || lifted_close1 || lifted_close2 || reversible_close1;

  // Select the operands of each stage; the early neighbour is the sample for stage A and the stored field for the others
  always_comb begin
    control_a.partial_from_early = row_odd;
    control_a.early_terms = row_odd ? 2'd0 : 2'd1;
    control_a.late_terms = row_odd ? (last ? 2'd2 : 2'd1) : 2'd0;
  end

  always_comb begin
    if (lifted_close1 && closing_odd) begin
      control_b.partial_from_early = 1'b0;
      control_b.early_terms = 2'd2;
      control_b.late_terms = 2'd0;
    end else if (row_odd && first_pair) begin
      control_b.partial_from_early = 1'b0;
      control_b.early_terms = 2'd0;
      control_b.late_terms = last ? 2'd2 : 2'd0;
    end else if (row_odd) begin
      control_b.partial_from_early = 1'b0;
      control_b.early_terms = 2'd1;
      control_b.late_terms = last ? 2'd1 : 2'd0;
    end else begin
      control_b.partial_from_early = 1'b1;
      control_b.early_terms = 2'd0;
      control_b.late_terms = first_pair ? 2'd2 : 2'd1;
    end
  end

  always_comb begin
    if (lifted_close1) begin
      control_g.partial_from_early = 1'b0;
      control_g.early_terms = closing_odd ? 2'd1 : 2'd2;
      control_g.late_terms = closing_odd ? 2'd1 : 2'd0;
    end else if (row_odd) begin
      control_g.partial_from_early = 1'b0;
      control_g.early_terms = 2'd1;
      control_g.late_terms = last ? 2'd1 : 2'd0;
    end else begin
      control_g.partial_from_early = 1'b1;
      control_g.early_terms = 2'd0;
      control_g.late_terms = 2'd1;
    end
  end

  always_comb begin
    if (lifted_close2) begin
      control_d.partial_from_early = 1'b0;
      control_d.early_terms = 2'd2;
      control_d.late_terms = 2'd0;
    end else if (lifted_close1) begin
      control_d.partial_from_early = 1'b0;
      control_d.early_terms = closing_first_pair ? 2'd0 : 2'd1;
      control_d.late_terms = closing_first_pair ? 2'd2 : 2'd1;
    end else if (row_odd && second_pair) begin
      control_d.partial_from_early = 1'b0;
      control_d.early_terms = 2'd0;
      control_d.late_terms = last ? 2'd2 : 2'd0;
    end else if (row_odd) begin
      control_d.partial_from_early = 1'b0;
      control_d.early_terms = 2'd1;
      control_d.late_terms = last ? 2'd1 : 2'd0;
    end else begin
      control_d.partial_from_early = 1'b1;
      control_d.early_terms = 2'd0;
      control_d.late_terms = second_pair ? 2'd2 : 2'd1;
    end
  end

  // Select the operands of the 5/3 unit
  always_comb begin
    control_reversible.difference = DIFFERENCE_ODD;
    control_reversible.sum_from_state = row_even;
    control_reversible.add_stored_difference = !first_pair;
    control_reversible.double_difference = first_pair;
    if (row_even) begin
      control_reversible.difference = DIFFERENCE_EVEN;
    end
    if (reversible_close1) begin
      control_reversible.difference = DIFFERENCE_STORED;
      control_reversible.sum_from_state = 1'b0;
      control_reversible.add_stored_difference = 1'b1;
      control_reversible.double_difference = 1'b0;
    end
  end

  // Write the fields of the row pass and of the closing pass
  always_comb begin
    write_control.fields = 4'b0000;
    write_control.source = FIELD_EARLIER;
    if (row_first) begin
      write_control.fields = 4'b0001;
    end else if (reversible_row) begin
      write_control.source = FIELD_REVERSIBLE;
      if (row_even) begin
        write_control.fields = 4'b0011;
      end else if (!last) begin
        write_control.fields = 4'b1111;
      end
    end else if (lifted_row) begin
      if (row_even) begin
        write_control.fields = first_pair ? 4'b0111 : 4'b1111;
      end else if (last) begin
        write_control.fields = first_pair ? 4'b0110 : 4'b1110;
      end else begin
        write_control.source = FIELD_OWN;
        write_control.fields = first_pair ? 4'b0011 : 4'b1111;
      end
    end
    if (lifted_close1 && closing_odd) begin
      write_control.fields = write_control.fields | 4'b1100;
    end
  end

  // Emit the closing pass's coefficients, or else the row pass's
  always_comb begin
    emission.low = 1'b0;
    emission.high = 1'b0;
    emission.last_low = 1'b0;
    emission.last_high = 1'b0;
    emission.source = COEF_LIFTED;
    emission.row = {1'b0, row[7:1]};
    emission.bank = bank;
    if (lifted_close1 || lifted_close2 || reversible_close1) begin
      emission.low = 1'b1;
      emission.last_low = 1'b1;
      emission.row = {1'b0, close_row[7:1]};
      emission.bank = close_bank;
      if (lifted_close1) begin
        emission.high = 1'b1;
        emission.last_high = 1'b1;
        emission.last_low = !closing_odd;
        if (closing_odd) begin
          emission.row = {1'b0, close_row[7:1]} - 8'd1;
        end
      end
      if (reversible_close1) begin
        emission.source = COEF_REVERSIBLE;
      end
    end else if (row_first && last) begin
      emission.low = 1'b1;
      emission.last_low = 1'b1;
      emission.source = COEF_SAMPLE;
    end else if (reversible_row && (row_even || last)) begin
      emission.low = 1'b1;
      emission.high = 1'b1;
      emission.source = COEF_REVERSIBLE;
      if (row_odd) begin
        emission.last_low = 1'b1;
        emission.last_high = 1'b1;
      end else begin
        emission.last_high = last;
        emission.row = {1'b0, row[7:1]} - 8'd1;
      end
    end else if (lifted_row && (row_even || last) && !first_pair) begin
      emission.low = 1'b1;
      emission.high = 1'b1;
      emission.row = {1'b0, row[7:1]} - (row_even ? 8'd2 : 8'd1);
    end
  end

endmodule
