module signed_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  // product alone in its module
  // Synthesis maps each module apart. Inside a unit the mapper relaxed the
  // multiplier to the unit's longest path, which placement then exceeded.
  assign product = a * b;

endmodule
