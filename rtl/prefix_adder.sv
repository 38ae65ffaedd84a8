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

  // bit generate and propagate, with the carry in folded into bit 0
  // The adder is a module of its own so that synthesis maps it apart from the unit around it, which
  // otherwise made a unit's sums no faster than its longest path.
  assign propagate = a ^ b;
  assign generate_bits = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | (propagate[0] & carry_in)};

  // kogge-stone carry tree, one generate block a level
  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;

    if (level == 0) begin : gen_bits
      assign group_generate = generate_bits;
      assign group_propagate = propagate;
    end else begin : gen_combine
      localparam int SPAN = 1 << (level - 1);

      assign group_generate[SPAN-1:0] = gen_level[level - 1].group_generate[SPAN-1:0];
      assign group_propagate[SPAN-1:0] = gen_level[level - 1].group_propagate[SPAN-1:0];
      assign group_generate[WIDTH-1:SPAN] = gen_level[level - 1].group_generate[WIDTH-1:SPAN]
          | (gen_level[level - 1].group_propagate[WIDTH-1:SPAN] & gen_level[level - 1].group_generate[WIDTH-1-SPAN:0]);
      assign group_propagate[WIDTH-1:SPAN] = gen_level[level - 1].group_propagate[WIDTH-1:SPAN]
          & gen_level[level - 1].group_propagate[WIDTH-1-SPAN:0];
    end
  end

  // sum
  assign sum = propagate ^ {gen_level[LEVELS].group_generate[WIDTH-2:0], carry_in};

endmodule
