// Sticky error flags and interrupt

module error_flags (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       input_overrun_event,
  input  logic       output_overrun_event,
  input  logic       bad_config_event,
  input  logic       clear_event,
  input  logic [2:0] clear_mask,

  output logic [2:0] flags,
  output logic       irq
);

  logic [2:0] cleared;
  logic [2:0] flags_next;

  // Let a set win over a clear in the same cycle, so that no error is hidden
  assign cleared = flags & ~(clear_event ? clear_mask : 3'd0);
  assign flags_next = cleared | {bad_config_event, output_overrun_event, input_overrun_event};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 3'd0;
      irq <= 1'b0;
    end else begin
      flags <= flags_next;
      irq <= |flags_next;
    end
  end

endmodule
