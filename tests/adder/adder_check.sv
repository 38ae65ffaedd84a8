module adder_check #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic             equal
);

  logic [WIDTH-1:0] sum;

  prefix_adder #(
    .WIDTH (WIDTH)
  ) u_adder (
    .a        (a),
    .b        (b),
    .carry_in (carry_in),
    .sum      (sum)
  );

  assign equal = sum == WIDTH'(a + b + WIDTH'(carry_in));

endmodule
