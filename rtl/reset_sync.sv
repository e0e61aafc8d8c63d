// Reset synchronizer

module reset_sync (
  input  clock,
  input  reset_in_n,
  input  test_mode,
  output reset_out_n
);

  logic released;

  // Assert at once, release on the second clock edge
  sync_bits #(
    .WIDTH(1)
  ) u_sync (
    .clock(clock),
    .reset_n(reset_in_n),
    .data_in(1'b1),
    .data_out(released)
  );

  // Pass the pad reset straight through in test mode so that the tester controls every flop's reset.
  assign reset_out_n = test_mode ? reset_in_n : released;

endmodule
