// Input pad.
module pad_in (
  input  wire  pad,
  output logic to_core
);

  // The supply pins are left out because the pad ring abutment connects them.
  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (to_core)
  );

endmodule
