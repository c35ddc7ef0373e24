// Toggle synchronizer that carries single-cycle events between clock domains.
module pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  // SOURCE TOGGLE
  logic source_toggle_reg;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      source_toggle_reg <= 1'b0;
    end else if (src_pulse) begin
      source_toggle_reg <= ~source_toggle_reg;
    end
  end

  // DESTINATION EDGE DETECT
  logic destination_toggle;
  logic destination_seen_reg;

  sync_bit #(.WIDTH(1), .STAGES(2)) u_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (source_toggle_reg),
    .q     (destination_toggle)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      destination_seen_reg <= 1'b0;
    end else begin
      destination_seen_reg <= destination_toggle;
    end
  end

  assign dst_pulse = destination_toggle ^ destination_seen_reg;

endmodule
