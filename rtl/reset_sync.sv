// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  input  logic rst_n_test,
  output logic rst_n_out
);

  logic sync_stage1_reg;
  logic sync_stage2_reg;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage1_reg <= 1'b0;
      sync_stage2_reg <= 1'b0;
    end else begin
      sync_stage1_reg <= 1'b1;
      sync_stage2_reg <= sync_stage1_reg;
    end
  end

  // In test mode the reset comes straight from the pin, so scan shift never resets a chain.
  // The mux is a library cell so that synthesis cannot rebuild it from gates, which
  // could pulse the reset when the select and an input turn together.
  (* keep, dont_touch = "true" *)
  sg13g2_mux2_2 u_test_mux (
    .A0 (sync_stage2_reg),
    .A1 (rst_n_test),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
