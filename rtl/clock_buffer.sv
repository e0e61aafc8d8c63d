// Forwarded clock driver

module clock_buffer (
  input  clock_in,
  output clock_out
);

  logic delayed_clock;

  // Delay the clock in place of the registers' clock-to-output, so that it lands in the middle of the bus's window.
  sg13g2_buf_1 u_delay (
    .A(clock_in),
    .X(delayed_clock)
  );

  // Drive the pad through the cell type of the data's scan multiplexers.
  // Both data inputs take the clock and the select is held low, so the cell is a buffer in every mode.
  sg13g2_mux2_1 u_buffer (
    .A0(delayed_clock),
    .A1(delayed_clock),
    .S(1'b0),
    .X(clock_out)
  );

endmodule
