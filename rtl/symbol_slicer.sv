module symbol_slicer (
  input  logic [1:0]         order,
  input  logic [3:0]         scale,
  input  logic signed [15:0] value_i,
  input  logic signed [15:0] value_q,
  output logic signed [15:0] decision_i,
  output logic signed [15:0] decision_q,
  output logic signed [4:0]  level_i,
  output logic signed [4:0]  level_q
);

  // outer level index
  logic [4:0] outer_level;

  assign outer_level = (5'd2 << order) - 5'd1;

  // cell number floor(value / 2^(scale + 1)); a value lies beyond the outer boundary 2^(order + 1 + scale)
  // exactly when its cell number lies outside -2^order to 2^order - 1, so no second shift is needed
  logic signed [15:0] quotient_i;
  logic signed [15:0] quotient_q;
  logic [14:0]        beyond_mask;

  assign quotient_i = value_i >>> (scale + 4'd1);
  assign quotient_q = value_q >>> (scale + 4'd1);
  assign beyond_mask = 15'h7fff << order;

  // level index 2 * cell + 1, clamped to the outer level
  always_comb begin
    level_i = {quotient_i[3:0], 1'b1};
    if (quotient_i[15] ? |(~quotient_i[14:0] & beyond_mask) : |(quotient_i[14:0] & beyond_mask)) begin
      level_i = quotient_i[15] ? -outer_level : outer_level;
    end
  end

  always_comb begin
    level_q = {quotient_q[3:0], 1'b1};
    if (quotient_q[15] ? |(~quotient_q[14:0] & beyond_mask) : |(quotient_q[14:0] & beyond_mask)) begin
      level_q = quotient_q[15] ? -outer_level : outer_level;
    end
  end

  // ideal point
  assign decision_i = 16'(level_i) <<< scale;
  assign decision_q = 16'(level_q) <<< scale;

endmodule
