// Flag event crossing, core side

module flag_events (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       event_request,
  input  logic [4:0] event_data,
  output logic       event_acknowledge,

  output logic       input_overrun,
  output logic       bad_config,
  output logic       clear,
  output logic [2:0] clear_mask
);

  logic request_seen;
  logic arrived;

  sync_bits #(
    .WIDTH(1)
  ) u_sync (
    .clock(clk),
    .reset_n(rst_n),
    .data_in(event_request),
    .data_out(request_seen)
  );

  // The event word is stable from its request until the acknowledge returns
  assign arrived = (request_seen != event_acknowledge);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_acknowledge <= 1'b0;
      input_overrun <= 1'b0;
      bad_config <= 1'b0;
      clear <= 1'b0;
      clear_mask <= 3'd0;
    end else begin
      event_acknowledge <= request_seen;
      input_overrun <= arrived & event_data[0];
      bad_config <= arrived & event_data[1];
      clear <= arrived & (event_data[4:2] != 3'd0);
      clear_mask <= arrived ? event_data[4:2] : 3'd0;
    end
  end

endmodule
