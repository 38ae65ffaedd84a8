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

  // brent-kung carry tree, the up sweep
  // Each level joins a bit to the group ending one span below it, at every second span. The top bit of
  // each power-of-two group then holds its whole prefix.
  for (genvar level = 0; level <= LEVELS; level++) begin : gen_up
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;

    if (level == 0) begin : gen_bits
      assign group_generate = generate_bits;
      assign group_propagate = propagate;
    end else begin : gen_combine
      localparam int SPAN = 1 << (level - 1);

      for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
        if ((bit_index + 1) % (2 * SPAN) == 0) begin : gen_join
          assign group_generate[bit_index] = gen_up[level - 1].group_generate[bit_index]
              | (gen_up[level - 1].group_propagate[bit_index] & gen_up[level - 1].group_generate[bit_index - SPAN]);
          assign group_propagate[bit_index] = gen_up[level - 1].group_propagate[bit_index]
              & gen_up[level - 1].group_propagate[bit_index - SPAN];
        end else begin : gen_pass
          assign group_generate[bit_index] = gen_up[level - 1].group_generate[bit_index];
          assign group_propagate[bit_index] = gen_up[level - 1].group_propagate[bit_index];
        end
      end
    end
  end

  // the down sweep, from the largest span to one
  // A bit one span above a finished group joins that group's prefix, which the larger spans have
  // already finished.
  for (genvar step = 0; step < LEVELS; step++) begin : gen_down
    localparam int SPAN = 1 << (LEVELS - 1 - step);

    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
      if (step == 0) begin : gen_first
        assign group_generate[bit_index] = gen_up[LEVELS].group_generate[bit_index];
        assign group_propagate[bit_index] = gen_up[LEVELS].group_propagate[bit_index];
      end else if ((bit_index + 1) % (2 * SPAN) == SPAN && bit_index >= 2 * SPAN) begin : gen_join
        assign group_generate[bit_index] = gen_down[step - 1].group_generate[bit_index]
            | (gen_down[step - 1].group_propagate[bit_index] & gen_down[step - 1].group_generate[bit_index - SPAN]);
        assign group_propagate[bit_index] = gen_down[step - 1].group_propagate[bit_index]
            & gen_down[step - 1].group_propagate[bit_index - SPAN];
      end else begin : gen_pass
        assign group_generate[bit_index] = gen_down[step - 1].group_generate[bit_index];
        assign group_propagate[bit_index] = gen_down[step - 1].group_propagate[bit_index];
      end
    end
  end

  // sum
  assign sum = propagate ^ {gen_down[LEVELS - 1].group_generate[WIDTH-2:0], carry_in};

endmodule
