// Clock buffer

module clock_buffer (
  input  clock_in,
  output clock_out
);

  // Use a kit cell so that the forwarded clock has a fixed, named driver.
  sg13g2_buf_4 u_buffer (
    .A(clock_in),
    .X(clock_out)
  );

endmodule
