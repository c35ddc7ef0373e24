// Fixed delay chain of library delay cells.
module delay_line #(
  parameter int STAGES = 12
) (
  input  logic in,
  output logic out
);

  logic [STAGES:0] chain;

  assign chain[0] = in;

  (* keep, dont_touch = "true" *)
  sg13g2_dlygate4sd3_1 u_stage [STAGES-1:0] (
    .A (chain[STAGES-1:0]),
    .X (chain[STAGES:1])
  );

  assign out = chain[STAGES];

endmodule
