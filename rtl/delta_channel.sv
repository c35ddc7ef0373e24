// One color channel of a delta pixel, reference plus two's-complement delta.
module delta_channel #(
  parameter int WIDTH = 5
) (
  input  logic [WIDTH-1:0] reference,
  input  logic [WIDTH-1:0] delta,
  output logic [WIDTH-1:0] result
);

  // Wraps modulo 2^WIDTH
  assign result = reference + delta;

endmodule
