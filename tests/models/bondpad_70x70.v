// Bond pad placed over each IO cell by the pad ring, with no logic.
module bondpad_70x70 (
  inout pad
);
endmodule
