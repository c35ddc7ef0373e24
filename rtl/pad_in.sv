// Input pad.
module pad_in (
  input  wire  pad,
  output logic to_core
);

  // The kit model declares its pad pin inout. It is tied through a net of its own, because an input
  // port on that pin reads as a driven input to the simulator.
  wire pad_net;

  assign pad_net = pad;

  // The supply pins are left out because the pad ring abutment connects them.
  sg13g2_IOPadIn u_cell (
    .pad (pad_net),
    .p2c (to_core)
  );

endmodule
