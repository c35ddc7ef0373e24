// Function of the bidirectional pad, read in place of the library cell by the equivalence check.
module sg13g2_IOPadInOut30mA (
  inout  wire pad,
  input  wire c2p,
  input  wire c2p_en,
  output wire p2c
);

  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;

endmodule
