// Output pad with 30 mA drive.
module pad_out (
  output wire  pad,
  input  logic from_core
);

  // The supply pins are left out because the pad ring abutment connects them.
  sg13g2_IOPadOut30mA u_cell (
    .pad (pad),
    .c2p (from_core)
  );

endmodule
