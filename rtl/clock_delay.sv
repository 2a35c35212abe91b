// Clock delay cell for a divider bypass leg
module clock_delay (
  input  logic clock_in,
  output logic clock_out
);

  // We match the divider flop's clock-to-output (sg13g2_sdfrbp_1, about
  // 0.40 to 0.43 ns at the slow corner on a light load). The sd2 delay gate
  // gives about 0.39 to 0.41 ns there, sd1 about 0.33 ns and sd3 about 0.71 ns.
  sg13g2_dlygate4sd2_1 u_cell (
    .A(clock_in),
    .X(clock_out)
  );

endmodule
