// Fixed delay chain of library delay cells, long ones first.
module delay_line #(
  parameter int LONG_STAGES = 12,     // sg13g2_dlygate4sd3_1
  parameter int MEDIUM_STAGES = 0,    // sg13g2_dlygate4sd2_1
  parameter int SHORT_STAGES = 0      // sg13g2_dlygate4sd1_1
) (
  input  logic in,
  output logic out
);

  localparam int STAGES = LONG_STAGES + MEDIUM_STAGES + SHORT_STAGES;

  logic [STAGES:0] chain;

  assign chain[0] = in;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    if (i < LONG_STAGES) begin : g_long
      (* keep, dont_touch = "true" *)
      sg13g2_dlygate4sd3_1 u_cell (
        .A (chain[i]),
        .X (chain[i+1])
      );
    end else if (i < LONG_STAGES + MEDIUM_STAGES) begin : g_medium
      (* keep, dont_touch = "true" *)
      sg13g2_dlygate4sd2_1 u_cell (
        .A (chain[i]),
        .X (chain[i+1])
      );
    end else begin : g_short
      (* keep, dont_touch = "true" *)
      sg13g2_dlygate4sd1_1 u_cell (
        .A (chain[i]),
        .X (chain[i+1])
      );
    end
  end

  assign out = chain[STAGES];

endmodule
