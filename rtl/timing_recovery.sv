module timing_recovery #(
  parameter int TAPS = 17
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,

  input  logic [31:0]        config_timing_step,
  input  logic [31:0]        config_timing_gain,

  input  logic               symbol_valid,
  input  logic signed [15:0] symbol_i,
  input  logic signed [15:0] symbol_q,
  input  logic signed [15:0] symbol_mid_i,
  input  logic signed [15:0] symbol_mid_q,
  input  logic               symbol_whole,
  input  logic [1:0]         symbol_pass,
  input  logic [9:0]         symbol_index,

  input  logic               step_request,
  input  logic               step_ended,
  input  logic [1:0]         step_pass,
  input  logic               step_seam,
  input  logic               step_final,
  output logic               step_valid,
  output logic [31:0]        step_value,
  output logic [40:0]        pass_phase,
  output logic               low_rate,

  output logic [31:0]        timing_step_estimate
);

  localparam int CENTRE = (TAPS - 1) / 2;
  localparam bit ON_NEWEST = (CENTRE % 2) == 1;
  localparam int ON_CENTRE = ON_NEWEST ? CENTRE : CENTRE + 1;
  localparam int LAG = (ON_CENTRE - 1) / 2;
  localparam int DELAY = LAG + 7;
  localparam int DEPTH = 6;
  localparam int ENTRY = 45;
  // The frequency word has half a sample of room past the TIMING_STEP range, and a symbol's step one
  // sample, so that both terms of the loop keep working at the ends of that range. Steps below 6.0 need
  // the interpolator's reads slowed, which starts once the frequency word has been below 6.5, and such
  // steps are allowed from the request after that.
  localparam logic [31:0] FREQUENCY_MIN = 32'd11 << 27;
  localparam logic [31:0] FREQUENCY_MAX = 32'd25 << 27;
  localparam logic [31:0] STEP_MIN = 32'd6 << 28;
  localparam logic [31:0] LOW_STEP_MIN = 32'd5 << 28;
  localparam logic [31:0] STEP_MAX = 32'd13 << 28;
  localparam logic [31:0] FINAL_STEP_MAX = 32'd12 << 28;
  localparam logic [31:0] LOW_RATE = 32'd13 << 27;

  // gardner detector
  logic [9:1]         gardner_stage;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic signed [15:0] previous_mid_i;
  logic signed [15:0] previous_mid_q;
  logic               previous_whole;
  logic signed [15:0] centre_i;
  logic signed [15:0] centre_q_next;
  logic [9:0]         difference_i_low;

  assign centre_i = ON_NEWEST ? symbol_mid_i : previous_mid_i;
  assign centre_q_next = ON_NEWEST ? symbol_mid_q : previous_mid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gardner_stage <= '0;
      previous_i <= '0;
      previous_q <= '0;
      previous_mid_i <= '0;
      previous_mid_q <= '0;
      previous_whole <= 1'b0;
    end else if (clear) begin
      gardner_stage <= '0;
      previous_i <= '0;
      previous_q <= '0;
      previous_mid_i <= '0;
      previous_mid_q <= '0;
      previous_whole <= 1'b0;
    end else begin
      gardner_stage <= {gardner_stage[8:1], symbol_valid};
      if (symbol_valid) begin
        previous_i <= symbol_i;
        previous_q <= symbol_q;
        previous_mid_i <= symbol_mid_i;
        previous_mid_q <= symbol_mid_q;
        previous_whole <= symbol_whole;
      end
    end
  end

  // One 16 x 11 bit multiplier serves the detector. Each 17-bit difference is split into a signed
  // upper 7 bits and an unsigned lower 10 bits, so the two Gardner products take four steps and the
  // landing product a fifth.
  logic signed [15:0] operand_a;
  logic signed [10:0] operand_b;
  logic signed [26:0] product;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [15:0] centre_q;
  logic               error_valid;
  logic [1:0]         error_pass;
  logic [9:0]         landing;
  logic signed [22:0] sum_high;
  logic signed [33:0] sum_low;
  logic signed [19:0] error_scaled;
  logic signed [15:0] error_next;
  logic signed [15:0] error;
  logic               push_valid;
  logic [1:0]         push_pass;

  logic signed [26:0] product_next;
  logic [27:0]        sum_low_next;

  assign difference_i = 17'(previous_i) - 17'(symbol_i);
  assign error_scaled = 20'(sum_low >>> 14);

  signed_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (11)
  ) u_multiplier (
    .a       (operand_a),
    .b       (operand_b),
    .product (product_next)
  );

  prefix_adder #(
    .WIDTH (28)
  ) u_sum_low (
    .a        (28'(sum_low)),
    .b        (28'(product)),
    .carry_in (1'b0),
    .sum      (sum_low_next)
  );

  always_comb begin
    if (error_scaled > 20'sd32767) begin
      error_next = 16'sd32767;
    end else if (error_scaled < -20'sd32768) begin
      error_next = -16'sd32768;
    end else begin
      error_next = error_scaled[15:0];
    end
    if (!error_valid) begin
      error_next = '0;
    end
  end

  // pipeline data below carries no reset, the stage bits do
  always_ff @(posedge clk) begin
    product <= product_next;
    if (symbol_valid) begin
      operand_a <= centre_i;
      operand_b <= 11'($signed(difference_i[16:10]));
      difference_q <= 17'(previous_q) - 17'(symbol_q);
      centre_q <= centre_q_next;
      difference_i_low <= difference_i[9:0];
      error_valid <= symbol_whole && previous_whole;
      error_pass <= symbol_pass;
      landing <= symbol_index + 10'(DELAY);
    end
    if (gardner_stage[1]) begin
      operand_b <= $signed({1'b0, difference_i_low});
    end
    if (gardner_stage[2]) begin
      operand_a <= centre_q;
      operand_b <= 11'($signed(difference_q[16:10]));
      sum_high <= 23'(product);
    end
    if (gardner_stage[3]) begin
      operand_b <= $signed({1'b0, difference_q[9:0]});
      sum_low <= 34'(product);
    end
    if (gardner_stage[4]) begin
      sum_high <= sum_high + 23'(product);
    end
    if (gardner_stage[5]) begin
      sum_low <= 34'($signed(sum_low_next));
    end
    if (gardner_stage[6]) begin
      sum_low <= {24'(sum_high) + sum_low[33:10], sum_low[9:0]};
    end
    if (gardner_stage[7]) begin
      error <= error_next;
      push_valid <= error_valid;
      push_pass <= error_pass;
      operand_a <= error_next;
      operand_b <= $signed({1'b0, landing});
    end
  end

  // Corrections wait here until the nco reaches pair index + DELAY. When symbol k is pushed, pair
  // k + LAG + 1 has been requested, so at most DELAY - LAG - 1 = 6 entries are waiting.
  logic [ENTRY-1:0] fifo [DEPTH];
  logic [2:0]       fifo_write;
  logic [2:0]       fifo_read;
  logic [3:0]       fifo_count;
  logic             fifo_push;
  logic             fifo_pop;
  logic [4:0]       pair_count;
  logic [ENTRY-1:0] head;
  logic             head_present;

  // entries that can no longer land after the last pair of pass 4 are dropped
  assign fifo_push = gardner_stage[9] && fifo_count != 4'(DEPTH);
  assign fifo_pop = step_request && pair_count >= 5'(DELAY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      pair_count <= '0;
    end else if (clear) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      pair_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write == 3'(DEPTH - 1) ? 3'd0 : fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read == 3'(DEPTH - 1) ? 3'd0 : fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
      if (step_request && pair_count < 5'(DELAY)) begin
        pair_count <= pair_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_write] <= {push_valid, push_pass, error, product[25:0]};
    end
    head <= fifo[fifo_read];
    head_present <= fifo_count != 4'd0;
  end

  // The loop filter result for the head entry is prepared in the cycles after the head or the
  // frequency word changes, which happens only at a pop or at a push into an empty queue. The frequency
  // step is formed one cycle after the head, the new frequency word the next and the limited steps the
  // one after. Requests are at least five cycles apart, and the result is ready four cycles after the
  // change.
  logic [3:0]         head_shift_proportional;
  logic [3:0]         head_shift_integral;
  logic               proportional_enable;
  logic               integral_enable;
  logic signed [15:0] head_error;
  logic signed [25:0] head_product;
  logic [2:0]         settled;

  assign head_error = head[41:26];
  assign head_product = head[25:0];
  assign head_shift_proportional = head[43:42] == 2'd0 ? config_timing_gain[3:0] : config_timing_gain[7:4];
  assign head_shift_integral = head[43:42] == 2'd0 ? config_timing_gain[11:8] : config_timing_gain[15:12];
  assign proportional_enable = config_timing_gain[16];
  assign integral_enable = config_timing_gain[17];

  logic               landing_valid;
  logic [1:0]         landing_pass;
  logic signed [39:0] landing_proportional;
  logic signed [43:0] landing_phase;
  logic signed [33:0] frequency_step;
  logic signed [33:0] frequency_low_room;
  logic signed [33:0] frequency_high_room;
  logic [31:0]        frequency_candidate;
  logic               integral_taken;
  logic [32:0]        step_low;
  logic signed [8:0]  step_high;
  logic [31:0]        step_min;
  logic [31:0]        step_max;
  logic [31:0]        step_candidate;
  logic [31:0]        frequency_limited;
  logic [31:0]        frequency;
  logic [31:0]        clear_frequency;
  logic               low_rate_settled;

  assign step_high = 9'($signed(landing_proportional[39:32])) + 9'(step_low[32]);

  always_ff @(posedge clk) begin
    landing_valid <= head[44] && head_present;
    landing_pass <= head[43:42];
    landing_proportional <= proportional_enable
                            ? 40'(head_error) <<< (5'(head_shift_proportional) + 5'd8) : '0;
    landing_phase <= integral_enable ? 44'(head_product) <<< head_shift_integral : '0;

    // room of the frequency word to each end of its range
    frequency_low_room <= $signed({2'b0, FREQUENCY_MIN}) - $signed({2'b0, frequency});
    frequency_high_room <= $signed({2'b0, FREQUENCY_MAX}) - $signed({2'b0, frequency});

    if (settled == 3'd1) begin
      frequency_step <= integral_enable ? 34'(head_error) <<< head_shift_integral : '0;
    end

    // An integral step that would leave the range is not taken, and neither is its part of the phase,
    // so the phase stays exact.
    if (settled == 3'd2) begin
      integral_taken <= frequency_step >= frequency_low_room && frequency_step <= frequency_high_room;
      if (frequency_step >= frequency_low_room && frequency_step <= frequency_high_room) begin
        frequency_candidate <= frequency + frequency_step[31:0];
      end else begin
        frequency_candidate <= frequency;
      end
    end

    step_low <= {1'b0, frequency_candidate} + {1'b0, landing_proportional[31:0]};
  end

  // limits of the requested step; the pair that starts on the last base stays within 12.0, so that its
  // mid-symbol strobe lies inside the record
  logic               step_below;
  logic               step_above;
  logic signed [32:0] room_low;
  logic signed [32:0] room_high;
  logic signed [32:0] room_final;
  logic signed [32:0] rest_low;
  logic signed [32:0] rest_final;

  assign step_min = low_rate_settled ? LOW_STEP_MIN : STEP_MIN;
  assign step_max = step_final ? FINAL_STEP_MAX : STEP_MAX;
  assign step_below = step_high < 0 || (step_high == 0 && step_low[31:0] < step_min);
  assign step_above = step_high > 0 || step_low[31:0] > step_max;

  always_comb begin
    if (step_below) begin
      step_candidate = step_min;
    end else if (step_above) begin
      step_candidate = step_max;
    end else begin
      step_candidate = step_low[31:0];
    end
    frequency_limited = frequency;
    if (frequency < step_min) begin
      frequency_limited = step_min;
    end
    if (frequency > step_max) begin
      frequency_limited = step_max;
    end
  end

  // The phase takes the step as limited, so it needs the limit less the frequency word wherever a limit
  // acts. These differences are kept in registers, so that the request only selects.
  always_ff @(posedge clk) begin
    room_low <= $signed({1'b0, step_min}) - $signed({1'b0, frequency_candidate});
    room_high <= $signed({1'b0, STEP_MAX}) - $signed({1'b0, frequency_candidate});
    room_final <= $signed({1'b0, FINAL_STEP_MAX}) - $signed({1'b0, frequency_candidate});
    rest_low <= $signed({1'b0, step_min}) - $signed({1'b0, frequency});
    rest_final <= $signed({1'b0, FINAL_STEP_MAX}) - $signed({1'b0, frequency});
  end

  always_comb begin
    clear_frequency = config_timing_step;
    if (config_timing_step < FREQUENCY_MIN) begin
      clear_frequency = FREQUENCY_MIN;
    end
    if (config_timing_step > FREQUENCY_MAX) begin
      clear_frequency = FREQUENCY_MAX;
    end
  end

  // settling of the prepared result, checked at every landing
  logic       apply;

  assign apply = fifo_pop && landing_valid && landing_pass == step_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= '0;
    end else if (clear || fifo_pop || (fifo_push && fifo_count == 4'd0)) begin
      settled <= '0;
    end else if (settled != 3'd7) begin
      settled <= settled + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !clear && fifo_pop) begin
      assert (fifo_count != 4'd0);
    end
    if (rst_n && !clear && apply) begin
      assert (settled >= 3'd4);
    end
    if (rst_n && !clear && gardner_stage[9] && !fifo_push) begin
      assert (step_ended);
    end
  end

  // step at each request, with the phase's share of it
  logic signed [32:0] phase_step;
  logic signed [43:0] phase_landing;

  always_ff @(posedge clk) begin
    if (step_request) begin
      if (apply) begin
        step_value <= step_candidate;
        if (step_below) begin
          phase_step <= room_low;
        end else if (step_above) begin
          phase_step <= step_final ? room_final : room_high;
        end else begin
          phase_step <= landing_proportional[32:0];
        end
      end else begin
        step_value <= frequency_limited;
        if (frequency < step_min) begin
          phase_step <= rest_low;
        end else if (frequency > step_max) begin
          phase_step <= rest_final;
        end else begin
          phase_step <= '0;
        end
      end
      phase_landing <= apply && integral_taken ? landing_phase : '0;
    end
  end

  // frequency word and phase; the phase is added in two 22-bit halves in the two cycles after a request
  logic [21:0]        phase_low;
  logic signed [21:0] phase_high;
  logic signed [23:0] phase_low_sum;
  logic signed [1:0]  phase_carry;
  logic               phase_low_pending;
  logic               phase_high_pending;
  logic [2:0]         request_gap;
  logic signed [43:0] folded;
  logic               folded_outside;
  logic signed [43:0] normalized;

  assign phase_low_sum = $signed({2'b0, phase_low}) + $signed({2'b0, phase_step[21:0]})
                         - $signed({2'b0, phase_landing[21:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
      phase_low <= '0;
      phase_high <= '0;
      phase_carry <= '0;
      phase_low_pending <= 1'b0;
      phase_high_pending <= 1'b0;
      request_gap <= '0;
      step_valid <= 1'b0;
      low_rate <= 1'b0;
      low_rate_settled <= 1'b0;
    end else if (clear) begin
      frequency <= clear_frequency;
      phase_low <= '0;
      phase_high <= '0;
      phase_carry <= '0;
      phase_low_pending <= 1'b0;
      phase_high_pending <= 1'b0;
      request_gap <= '0;
      step_valid <= 1'b0;
      low_rate <= 1'b0;
      low_rate_settled <= 1'b0;
    end else begin
      step_valid <= step_request;
      phase_low_pending <= step_request && !step_seam;
      phase_high_pending <= phase_low_pending;
      if (step_request) begin
        request_gap <= '0;
        low_rate_settled <= low_rate;
        low_rate <= low_rate || (apply ? frequency_candidate : frequency) < LOW_RATE;
      end else if (request_gap != 3'd7) begin
        request_gap <= request_gap + 3'd1;
      end
      if (apply) begin
        frequency <= frequency_candidate;
      end
      if (phase_low_pending) begin
        phase_low <= phase_low_sum[21:0];
        phase_carry <= phase_low_sum[23:22];
      end
      if (phase_high_pending) begin
        phase_high <= phase_high + 22'($signed(phase_step[32:22])) - phase_landing[43:22] + 22'(phase_carry);
      end
      if (step_request && step_seam) begin
        phase_low <= normalized[21:0];
        phase_high <= normalized[43:22];
      end
    end
  end

  // The phase is complete two cycles after a request and its fold two cycles later, and the seam comes at
  // least five cycles after the last request.
  always_ff @(posedge clk) begin
    if (rst_n && !clear && step_request && step_seam) begin
      assert (request_gap >= 3'd4);
    end
  end

  // phase for sample 0 of the next pass, folded into one step of the frequency word
  logic [22:0]        plus_low;
  logic [22:0]        minus_low;
  logic [22:0]        twice_low;
  logic signed [21:0] plus_high;
  logic signed [21:0] minus_high;
  logic signed [21:0] twice_high;
  logic signed [43:0] phase_plus;
  logic signed [43:0] phase_minus;

  // low halves, each difference as the inverted word with a carry in
  logic [22:0] next_plus_low;
  logic [22:0] next_minus_low;
  logic [22:0] next_twice_low;

  prefix_adder #(
    .WIDTH (23)
  ) u_plus_low (
    .a        ({1'b0, phase_low}),
    .b        ({1'b0, frequency[21:0]}),
    .carry_in (1'b0),
    .sum      (next_plus_low)
  );

  prefix_adder #(
    .WIDTH (23)
  ) u_minus_low (
    .a        ({1'b0, phase_low}),
    .b        (~{1'b0, frequency[21:0]}),
    .carry_in (1'b1),
    .sum      (next_minus_low)
  );

  prefix_adder #(
    .WIDTH (23)
  ) u_twice_low (
    .a        ({1'b0, phase_low}),
    .b        (~{1'b0, frequency[20:0], 1'b0}),
    .carry_in (1'b1),
    .sum      (next_twice_low)
  );

  always_ff @(posedge clk) begin
    plus_low <= next_plus_low;
    minus_low <= next_minus_low;
    twice_low <= next_twice_low;
  end

  // high halves, the low half's carry or borrow as the carry in
  // Bit 22 of a difference is its borrow, so subtracting it adds its inverse to the inverted word.
  prefix_adder #(
    .WIDTH (22)
  ) u_plus_high (
    .a        (phase_high),
    .b        (22'(frequency[31:22])),
    .carry_in (plus_low[22]),
    .sum      (plus_high)
  );

  prefix_adder #(
    .WIDTH (22)
  ) u_minus_high (
    .a        (phase_high),
    .b        (~22'(frequency[31:22])),
    .carry_in (~minus_low[22]),
    .sum      (minus_high)
  );

  prefix_adder #(
    .WIDTH (22)
  ) u_twice_high (
    .a        (phase_high),
    .b        (~22'(frequency[31:21])),
    .carry_in (~twice_low[22]),
    .sum      (twice_high)
  );

  assign phase_plus = {plus_high, plus_low[21:0]};
  assign phase_minus = {minus_high, minus_low[21:0]};

  // A phase still outside the first step after one fold starts the pass at sample 0, so that every pass
  // covers the record whatever state the loop is in. The signs of the three sums decide without a compare.
  always_comb begin
    folded = {phase_high, phase_low};
    folded_outside = 1'b0;
    if (phase_high < 0) begin
      folded = phase_plus;
      folded_outside = plus_high < 0;
    end else if (minus_high >= 0) begin
      folded = phase_minus;
      folded_outside = twice_high >= 0;
    end
  end

  always_ff @(posedge clk) begin
    normalized <= folded_outside ? '0 : folded;
  end

  assign pass_phase = normalized[40:0];
  assign timing_step_estimate = frequency;

endmodule
