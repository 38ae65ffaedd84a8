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

  // outer level and the boundary past which a value takes it
  logic [4:0] outer_level;
  logic [4:0] boundary;
  logic signed [20:0] limit;

  assign outer_level = (5'd2 << order) - 5'd1;
  assign boundary = 5'(scale) + 5'(order) + 5'd1;
  assign limit = 21'sd1 <<< boundary;

  // level index 2 * floor(value / 2^(scale + 1)) + 1, clamped to the outer level
  logic signed [15:0] quotient_i;
  logic signed [15:0] quotient_q;

  assign quotient_i = value_i >>> (scale + 4'd1);
  assign quotient_q = value_q >>> (scale + 4'd1);

  always_comb begin
    level_i = {quotient_i[3:0], 1'b1};
    if (21'(value_i) >= limit) begin
      level_i = outer_level;
    end
    if (21'(value_i) < -limit) begin
      level_i = -outer_level;
    end
  end

  always_comb begin
    level_q = {quotient_q[3:0], 1'b1};
    if (21'(value_q) >= limit) begin
      level_q = outer_level;
    end
    if (21'(value_q) < -limit) begin
      level_q = -outer_level;
    end
  end

  // ideal point
  assign decision_i = 16'(level_i) <<< scale;
  assign decision_q = 16'(level_q) <<< scale;

endmodule
