module matched_filter #(
  parameter int TAPS = 17
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,

  input  logic [13*16-1:0]   config_coefficients,

  input  logic               pair_valid,
  input  logic signed [13:0] pair_on_i,
  input  logic signed [13:0] pair_on_q,
  input  logic               pair_on_whole,
  input  logic signed [13:0] pair_mid_i,
  input  logic signed [13:0] pair_mid_q,
  input  logic               pair_mid_whole,
  input  logic               pair_real,
  input  logic               pair_last,
  input  logic [1:0]         pair_pass,
  input  logic [9:0]         pair_index,

  output logic               symbol_valid,
  output logic signed [15:0] symbol_i,
  output logic signed [15:0] symbol_q,
  output logic               symbol_first,
  output logic               symbol_last,
  output logic               symbol_whole,
  output logic [1:0]         symbol_pass,
  output logic [9:0]         symbol_index,
  output logic signed [15:0] symbol_mid_i,
  output logic signed [15:0] symbol_mid_q
);

  localparam int CENTRE = (TAPS - 1) / 2;
  localparam int COUNT = CENTRE + 1;
  localparam int MULTIPLIERS = (TAPS + 4) / 4;
  localparam bit ON_NEWEST = (CENTRE % 2) == 1;
  localparam int ON_CENTRE = ON_NEWEST ? CENTRE : CENTRE + 1;
  localparam int LAG = (ON_CENTRE - 1) / 2;
  localparam int ON_OFFSET = ON_NEWEST ? 0 : 1;
  localparam int MID_OFFSET = ON_NEWEST ? 1 : 0;
  localparam int LINE = TAPS + 1;
  localparam int RUN_BITS = 5;

  // delay line, entry 0 newest
  logic signed [13:0] line_i [LINE];
  logic signed [13:0] line_q [LINE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < LINE; n++) begin
        line_i[n] <= '0;
        line_q[n] <= '0;
      end
    end else if (clear) begin
      for (int n = 0; n < LINE; n++) begin
        line_i[n] <= '0;
        line_q[n] <= '0;
      end
    end else if (pair_valid) begin
      line_i[0] <= pair_mid_i;
      line_q[0] <= pair_mid_q;
      line_i[1] <= pair_on_i;
      line_q[1] <= pair_on_q;
      for (int n = 2; n < LINE; n++) begin
        line_i[n] <= line_i[n-2];
        line_q[n] <= line_q[n-2];
      end
    end
  end

  // window runs and symbol flags
  logic [RUN_BITS-1:0] run;
  logic [RUN_BITS-1:0] run_on;
  logic [RUN_BITS-1:0] run_mid;
  logic [1:0]          run_pass;
  logic                window_older_whole;
  logic                window_newest_whole;

  always_comb begin
    run_on = '0;
    if (pair_on_whole) begin
      run_on = (pair_pass == run_pass && run != '0) ? run + 1'b1 : RUN_BITS'(1);
    end
    if (run_on > RUN_BITS'(TAPS)) begin
      run_on = RUN_BITS'(TAPS);
    end
    run_mid = '0;
    if (pair_mid_whole) begin
      run_mid = (run_on == RUN_BITS'(TAPS)) ? run_on : run_on + 1'b1;
    end
  end

  logic [13:0] history [LAG+1];
  logic [13:0] lagged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= '0;
      run_pass <= '0;
      window_older_whole <= 1'b0;
      window_newest_whole <= 1'b0;
      for (int n = 0; n <= LAG; n++) begin
        history[n] <= '0;
      end
    end else if (clear) begin
      run <= '0;
      run_pass <= '0;
      window_older_whole <= 1'b0;
      window_newest_whole <= 1'b0;
      for (int n = 0; n <= LAG; n++) begin
        history[n] <= '0;
      end
    end else if (pair_valid) begin
      run <= run_mid;
      run_pass <= pair_pass;
      window_older_whole <= run_on >= RUN_BITS'(TAPS);
      window_newest_whole <= run_mid >= RUN_BITS'(TAPS);
      history[0] <= {pair_real, pair_last, pair_pass, pair_index};
      for (int n = 1; n <= LAG; n++) begin
        history[n] <= history[n-1];
      end
    end
  end

  assign lagged = history[LAG];

  // slot schedule: step c pre-adds output c/2 (on i, on q, mid i, mid q) for coefficient 2u + c%2
  logic [2:0] step;
  logic       slot_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      slot_active <= 1'b0;
    end else if (clear) begin
      step <= '0;
      slot_active <= 1'b0;
    end else begin
      step <= pair_valid ? 3'd0 : step + 3'd1;
      if (pair_valid) begin
        slot_active <= 1'b1;
      end else if (step == 3'd7) begin
        slot_active <= 1'b0;
      end
    end
  end

  // stage tags: {active, step}
  logic [3:0] tag [7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 7; n++) begin
        tag[n] <= '0;
      end
    end else if (clear) begin
      for (int n = 0; n < 7; n++) begin
        tag[n] <= '0;
      end
    end else begin
      tag[0] <= {slot_active, step};
      for (int n = 1; n < 7; n++) begin
        tag[n] <= tag[n-1];
      end
    end
  end

  logic signed [31:0] partial [MULTIPLIERS];

  for (genvar u = 0; u < MULTIPLIERS; u++) begin : lanes
    localparam int K0 = 2 * u;
    localparam int K1 = 2 * u + 1;

    logic [2:0]         lane_step;
    logic [1:0]         lane_parity;
    logic signed [13:0] near;
    logic signed [13:0] far;
    logic               far_used;
    logic signed [15:0] coefficient;
    logic signed [14:0] pre_sum;
    logic signed [7:0]  coefficient_high;
    logic [7:0]         coefficient_low;
    logic signed [22:0] product_high;
    logic signed [23:0] product_low;
    logic [31:0]        accumulated;
    logic [31:0]        shifted_high;
    logic [31:0]        extended_low;
    logic [31:0]        partial_sum;
    logic [31:0]        partial_carry;
    logic [31:0]        next_partial;

    // Each multiplier counts the slot steps itself, so that no one register drives the operand
    // selection of all of them.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_step <= '0;
      end else if (clear || pair_valid) begin
        lane_step <= '0;
      end else begin
        lane_step <= lane_step + 3'd1;
      end
    end

    // operands are selected before the one pre-adder of this multiplier
    always_comb begin
      int offset;
      int k;
      offset = lane_step[2] ? MID_OFFSET : ON_OFFSET;
      k = lane_step[0] ? K1 : K0;
      near = lane_step[1] ? line_q[offset + (k % COUNT)] : line_i[offset + (k % COUNT)];
      far = lane_step[1] ? line_q[offset + TAPS - 1 - (k % COUNT)] : line_i[offset + TAPS - 1 - (k % COUNT)];
      far_used = k < CENTRE;
      if (k >= COUNT) begin
        near = '0;
      end
    end

    always_comb begin
      coefficient = '0;
      if (!lane_step[0] && K0 < COUNT) begin
        coefficient = config_coefficients[16*(K0 % COUNT) +: 16];
      end
      if (lane_step[0] && K1 < COUNT) begin
        coefficient = config_coefficients[16*(K1 % COUNT) +: 16];
      end
    end

    // accumulator, three terms to two
    // The 15 x 16 bit product is formed as two partial products on the coefficient's signed upper and
    // unsigned lower byte, and the accumulator adds both. The first product of a pair starts from zero.
    assign accumulated = lane_parity[1] ? partial[u] : '0;
    assign shifted_high = 32'(product_high) <<< 8;
    assign extended_low = 32'(product_low);
    assign partial_sum = accumulated ^ shifted_high ^ extended_low;
    assign partial_carry = ((accumulated & shifted_high) | (accumulated & extended_low) | (shifted_high & extended_low)) << 1;

    prefix_adder #(
      .WIDTH (32)
    ) u_accumulator (
      .a        (partial_sum),
      .b        (partial_carry),
      .carry_in (1'b0),
      .sum      (next_partial)
    );

    always_ff @(posedge clk) begin
      lane_parity <= {lane_parity[0], lane_step[0]};
      pre_sum <= 15'(near) + (far_used ? 15'(far) : 15'sd0);
      coefficient_high <= coefficient[15:8];
      coefficient_low <= coefficient[7:0];
      product_high <= pre_sum * coefficient_high;
      product_low <= pre_sum * $signed({1'b0, coefficient_low});
      partial[u] <= $signed(next_partial);
    end
  end

  // Adder tree over the multipliers, one level per stage. The rounding constant 2^12 enters the last
  // addition, and only the sum's bits from 2^13 up are kept, since the symbol takes no lower bit. Four
  // multipliers or fewer need one level of pair sums, and the saturation then takes a stage of its own.
  localparam int PAIRS = (MULTIPLIERS + 1) / 2;

  function automatic logic signed [15:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sd32767;
    end
    if (value < -22'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  logic signed [31:0] leaf [2 * PAIRS];
  logic signed [32:0] level1 [PAIRS];
  logic signed [15:0] result;

  always_comb begin
    for (int n = 0; n < 2 * PAIRS; n++) begin
      leaf[n] = '0;
      if (n < MULTIPLIERS) begin
        leaf[n] = partial[n % MULTIPLIERS];
      end
    end
  end

  logic [32:0] level1_next [PAIRS];

  for (genvar n = 0; n < PAIRS; n++) begin : gen_level1
    prefix_adder #(
      .WIDTH (33)
    ) u_adder (
      .a        (33'(leaf[2*n])),
      .b        (33'(leaf[2*n + 1])),
      .carry_in (1'b0),
      .sum      (level1_next[n])
    );
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < PAIRS; n++) begin
      level1[n] <= $signed(level1_next[n]);
    end
  end

  if (PAIRS <= 2) begin : short_tree
    logic signed [21:0] scaled;

    always_ff @(posedge clk) begin
      scaled <= 22'((35'(level1[0]) + (PAIRS > 1 ? 35'(level1[PAIRS - 1]) : 35'sd0) + 35'sd4096) >>> 13);
      result <= saturate(scaled);
    end
  end else begin : long_tree
    logic signed [33:0] level2 [2];
    logic [33:0]        level2_next [2];

    prefix_adder #(
      .WIDTH (34)
    ) u_level2_first (
      .a        (34'(level1[0])),
      .b        (34'(level1[1])),
      .carry_in (1'b0),
      .sum      (level2_next[0])
    );

    prefix_adder #(
      .WIDTH (34)
    ) u_level2_second (
      .a        (34'(level1[2])),
      .b        (PAIRS > 3 ? 34'(level1[PAIRS - 1]) : 34'sd0),
      .carry_in (1'b0),
      .sum      (level2_next[1])
    );

    always_ff @(posedge clk) begin
      level2[0] <= $signed(level2_next[0]);
      level2[1] <= $signed(level2_next[1]);
      result <= saturate(22'((35'(level2[0]) + 35'(level2[1]) + 35'sd4096) >>> 13));
    end
  end

  // tag[5] marks the cycle in which result holds the output of pre-add step tag[5][2:0]
  logic signed [15:0] on_i;
  logic signed [15:0] on_q;
  logic signed [15:0] mid_i;
  logic [13:0]        slot_flags;
  logic               slot_whole;
  logic               publish;

  assign publish = tag[5][3] && tag[5][2:0] == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      symbol_first <= 1'b0;
      symbol_last <= 1'b0;
      symbol_whole <= 1'b0;
      symbol_pass <= '0;
    end else if (clear) begin
      symbol_valid <= 1'b0;
      symbol_first <= 1'b0;
      symbol_last <= 1'b0;
      symbol_whole <= 1'b0;
      symbol_pass <= '0;
    end else begin
      symbol_valid <= publish && slot_flags[13];
      if (publish) begin
        symbol_whole <= slot_whole;
        symbol_last <= slot_flags[12];
        symbol_pass <= slot_flags[11:10];
        symbol_first <= slot_flags[9:0] == 10'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_active && step == 3'd7) begin
      slot_flags <= lagged;
      slot_whole <= ON_NEWEST ? window_newest_whole : window_older_whole;
    end
    if (tag[5][3] && tag[5][2:0] == 3'd1) begin
      on_i <= result;
    end
    if (tag[5][3] && tag[5][2:0] == 3'd3) begin
      on_q <= result;
    end
    if (tag[5][3] && tag[5][2:0] == 3'd5) begin
      mid_i <= result;
    end
    if (publish) begin
      symbol_i <= on_i;
      symbol_q <= on_q;
      symbol_mid_i <= mid_i;
      symbol_mid_q <= result;
      symbol_index <= slot_flags[9:0];
    end
  end

endmodule
