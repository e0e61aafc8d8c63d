// Row scheduler equality from reset

module row_sched_equal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  row_release_toggle,
  input  logic [17:0] row_release_info,
  input  logic        event_request,
  input  logic [4:0]  event_data,
  input  logic [31:0] ibuf_read_data,
  input  logic [31:0] ll_read_data,
  input  logic        ll_row_done,
  input  logic [2:0]  ll_row_level,
  input  logic        ll_row_slot,
  input  logic [1:0]  ll_row_bank,
  input  logic        ll_row_last,
  input  logic [4:0]  stripe_wait,
  input  logic [39:0] stripe_wait_tile
);

  logic differ;

  // Compare the original and the changed copy, built by the proof script as row_sched_compare
  row_sched_compare compare (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .in_row_release_toggle(row_release_toggle),
    .in_row_release_info(row_release_info),
    .in_event_request(event_request),
    .in_event_data(event_data),
    .in_ibuf_read_data(ibuf_read_data),
    .in_ll_read_data(ll_read_data),
    .in_ll_row_done(ll_row_done),
    .in_ll_row_level(ll_row_level),
    .in_ll_row_slot(ll_row_slot),
    .in_ll_row_bank(ll_row_bank),
    .in_ll_row_last(ll_row_last),
    .in_stripe_wait(stripe_wait),
    .in_stripe_wait_tile(stripe_wait_tile),
    .trigger(differ)
  );

  // Note the first reset, from an unknown start
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check every cycle from the first reset on
  always_comb begin
    if (reset_seen || !rst_n) begin
      copies_equal: assert (!differ);
    end
  end

endmodule
