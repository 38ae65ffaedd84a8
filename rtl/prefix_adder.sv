// A module of its own, so that synthesis maps its carry tree apart from the
// logic around it and keeps the tree's logarithmic depth. Inside a larger
// module the mapper traded the tree for a carry chain wherever the module's
// own longest path left room, which the wires then exceeded.
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bits;
  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;
  logic [WIDTH:0] carry;

  // bit generate and propagate, with the carry in folded into bit 0
  always_comb begin
    propagate = a ^ b;
    generate_bits = a & b;
    generate_bits[0] = (a[0] & b[0]) | (propagate[0] & carry_in);
  end

  // kogge-stone carry tree
  always_comb begin
    group_generate[0] = generate_bits;
    group_propagate[0] = propagate;
    for (int level = 0; level < LEVELS; level++) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (bit_index >= (1 << level)) begin
          group_generate[level + 1][bit_index] = group_generate[level][bit_index]
              | (group_propagate[level][bit_index] & group_generate[level][bit_index - (1 << level)]);
          group_propagate[level + 1][bit_index] = group_propagate[level][bit_index]
              & group_propagate[level][bit_index - (1 << level)];
        end else begin
          group_generate[level + 1][bit_index] = group_generate[level][bit_index];
          group_propagate[level + 1][bit_index] = group_propagate[level][bit_index];
        end
      end
    end
  end

  // sum
  assign carry = {group_generate[LEVELS], carry_in};
  assign sum = propagate ^ carry[WIDTH-1:0];

endmodule
