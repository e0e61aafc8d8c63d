// Test-mode clock multiplexer

module clock_mux (
  input  functional_clock,
  input  test_clock,
  input  test_mode,
  output clock
);

  // Use a kit cell so that constraints and the clock tree find this mux by name.
  sg13g2_mux2_2 u_mux (
    .A0(functional_clock),
    .A1(test_clock),
    .S(test_mode),
    .X(clock)
  );

endmodule
