// Two-flop synchronizer

module sync_bits #(
  parameter WIDTH = 1
) (
  input              clock,
  input              reset_n,
  input  [WIDTH-1:0] data_in,
  output [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] sync_first;
  logic [WIDTH-1:0] sync_second;

  // Capture the foreign bits, then let them settle one cycle
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sync_first <= '0;
      sync_second <= '0;
    end else begin
      sync_first <= data_in;
      sync_second <= sync_first;
    end
  end

  assign data_out = sync_second;

endmodule
