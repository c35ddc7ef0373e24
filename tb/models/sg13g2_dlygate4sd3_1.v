// Delay cell model for RTL simulation of the forwarded display clock.
`timescale 1ns/1ps

module sg13g2_dlygate4sd3_1 (
  output X,
  input  A
);

  // One twelfth of the 4.6 ns chain, so the panel samples after the data settle.
  assign #0.383 X = A;

endmodule
