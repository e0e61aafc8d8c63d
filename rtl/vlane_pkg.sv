// Vertical lane types and constants

package vlane_pkg;

  // 9/7 lifting constants (Q14)
  localparam int ALPHA = -25987;
  localparam int BETA = -868;
  localparam int GAMMA = 14466;
  localparam int DELTA = 7266;
  localparam int SCALE_HIGH = 20155;
  localparam int SCALE_LOW = 13318;

  // Operands of one lifting stage: the partial, and how often each neighbour's product is added to it
  typedef struct packed {
    logic       partial_from_early;
    logic [1:0] early_terms;
    logic [1:0] late_terms;
  } step_control_t;

  // Difference of the 5/3 unit
  typedef enum logic [1:0] {
    DIFFERENCE_ODD = 2'd0,
    DIFFERENCE_EVEN = 2'd1,
    DIFFERENCE_STORED = 2'd2
  } difference_t;

  // Operands of the 5/3 unit
  typedef struct packed {
    difference_t difference;
    logic        sum_from_state;
    logic        add_stored_difference;
    logic        double_difference;
  } reversible_control_t;

  // Source of the state fields written by a pass
  typedef enum logic [1:0] {
    FIELD_EARLIER = 2'd0,
    FIELD_OWN = 2'd1,
    FIELD_REVERSIBLE = 2'd2
  } field_source_t;

  // Write-back of one pass
  typedef struct packed {
    logic [3:0]    fields;
    field_source_t source;
  } write_control_t;

  // Source of the emitted coefficients
  typedef enum logic [1:0] {
    COEF_LIFTED = 2'd0,
    COEF_REVERSIBLE = 2'd1,
    COEF_SAMPLE = 2'd2
  } coef_source_t;

  // Coefficients of one pass
  typedef struct packed {
    logic         low;
    logic         high;
    logic         last_low;
    logic         last_high;
    coef_source_t source;
    logic [7:0]   row;
    logic [1:0]   bank;
  } emission_t;

  // Clip to the 16-bit sample range
  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value[19:15] == {5{value[19]}}) begin
      saturate = value[15:0];
    end else if (value[19]) begin
      saturate = 16'sh8000;
    end else begin
      saturate = 16'sh7fff;
    end
  endfunction

  // State word of a column; equal to the level base plus the column for every column of the level
  function automatic logic [7:0] state_address(input logic [2:0] level, input logic [6:0] column);
    case (level)
      3'd1: state_address = {1'b0, column};
      3'd2: state_address = {2'b10, column[5:0]};
      3'd3: state_address = {3'b110, column[4:0]};
      3'd4: state_address = {4'b1110, column[3:0]};
      default: state_address = {5'b11110, column[2:0]};
    endcase
  endfunction

endpackage
