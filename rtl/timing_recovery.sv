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
  input  logic [40:0]        pair_position,
  output logic [40:0]        pass_phase,
  output logic [1:0]         seam_folds,
  output logic               low_rate,

  output logic [31:0]        timing_step_estimate
);

  localparam int CENTRE = (TAPS - 1) / 2;
  localparam bit ON_NEWEST = (CENTRE % 2) == 1;
  localparam int ON_CENTRE = ON_NEWEST ? CENTRE : CENTRE + 1;
  localparam int LAG = (ON_CENTRE - 1) / 2;
  localparam int DELAY = LAG + 7;
  localparam int DEPTH = 6;
  localparam int ENTRY = 30;
  localparam int ACQUISITION_PAIRS = 256;
  localparam logic [9:0] HALF_SYMBOL_FIRST = 10'd16;
  localparam logic [9:0] HALF_SYMBOL_LAST = 10'd79;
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
  // upper 7 bits and an unsigned lower 10 bits, so the two Gardner products take four steps.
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
  logic [9:0]         push_landing;
  logic               push_moving;
  logic               half_symbol;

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
      push_landing <= landing;
      push_moving <= half_symbol && error_pass == 2'd0
                     && (landing == HALF_SYMBOL_LAST + 10'd1 || landing == HALF_SYMBOL_LAST + 10'd2);
    end
  end

  // Pass 1 tells a strobe near the detector's null at half a symbol by the sizes of the on-time and
  // mid-symbol values, since the Gardner detector alone can hold the loop there for most of the pass.
  // Where the mid-symbol values are the larger over the symbols landing on pairs 16 to 79, the steps
  // of pairs 80 and 81 move the strobe by a quarter symbol each.
  // sizes of the symbol held in previous_*, each rail in ones' complement without its low six bits
  logic [8:0]         magnitude_i;
  logic [8:0]         magnitude_q;
  logic [8:0]         magnitude_mid_i;
  logic [8:0]         magnitude_mid_q;
  logic signed [10:0] size;
  logic signed [16:0] size_sum;

  assign magnitude_i = previous_i[14:6] ^ {9{previous_i[15]}};
  assign magnitude_q = previous_q[14:6] ^ {9{previous_q[15]}};
  assign magnitude_mid_i = previous_mid_i[14:6] ^ {9{previous_mid_i[15]}};
  assign magnitude_mid_q = previous_mid_q[14:6] ^ {9{previous_mid_q[15]}};
  assign size = $signed({1'b0, 10'(magnitude_i) + 10'(magnitude_q)}) - $signed({1'b0, 10'(magnitude_mid_i) + 10'(magnitude_mid_q)});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_sum <= '0;
      half_symbol <= 1'b0;
    end else if (clear) begin
      size_sum <= '0;
      half_symbol <= 1'b0;
    end else begin
      if (gardner_stage[1] && error_pass == 2'd0 && error_valid
          && landing >= HALF_SYMBOL_FIRST && landing <= HALF_SYMBOL_LAST) begin
        size_sum <= size_sum + 17'(size);
      end
      if (gardner_stage[2] && error_pass == 2'd0 && landing == HALF_SYMBOL_LAST) begin
        half_symbol <= size_sum[16];
      end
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
      fifo[fifo_write] <= {push_moving, push_valid, push_pass, error, push_landing};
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
  logic [1:0]         head_pass;
  logic [9:0]         head_landing;
  logic               head_acquiring;
  logic [4:0]         mean_proportional;
  logic [4:0]         mean_integral;
  logic [2:0]         settled;

  assign head_pass = head[27:26];
  assign head_error = head[25:10];
  assign head_landing = head[9:0];
  assign proportional_enable = config_timing_gain[16];
  assign integral_enable = config_timing_gain[17];

  // shifts by pass: pass 1 and the corrections of pass 2 that land before pair 256 acquire, the rest of
  // pass 2 and pass 3 settle on the mean of the two sets, and pass 4 tracks
  // Pass 1 runs on the proportional path alone, and pass 2 acquires with the mean integral shift. A start
  // near the Gardner detector's null at half a symbol can hold the loop there for most of pass 1, and an
  // integral path would take the escape into the frequency word, where it outlasts the later passes' gains.
  assign head_acquiring = head_pass == 2'd0 || (head_pass == 2'd1 && head_landing < 10'(ACQUISITION_PAIRS));
  assign mean_proportional = 5'(config_timing_gain[3:0]) + 5'(config_timing_gain[7:4]);
  assign mean_integral = 5'(config_timing_gain[11:8]) + 5'(config_timing_gain[15:12]);

  always_comb begin
    if (head_acquiring) begin
      head_shift_proportional = config_timing_gain[3:0];
      head_shift_integral = mean_integral[4:1];
    end else if (head_pass == 2'd3) begin
      head_shift_proportional = config_timing_gain[7:4];
      head_shift_integral = config_timing_gain[15:12];
    end else begin
      head_shift_proportional = mean_proportional[4:1];
      head_shift_integral = mean_integral[4:1];
    end
  end

  logic               landing_valid;
  logic [1:0]         landing_pass;
  logic signed [39:0] landing_proportional;
  logic signed [33:0] frequency_step;
  logic signed [33:0] frequency_low_room;
  logic signed [33:0] frequency_high_room;
  logic [31:0]        frequency_candidate;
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
    landing_valid <= head[28] && head_present;
    landing_pass <= head_pass;
    landing_proportional <= proportional_enable
                            ? 40'(head_error) <<< (5'(head_shift_proportional) + 5'd8) : '0;

    // room of the frequency word to each end of its range
    frequency_low_room <= $signed({2'b0, FREQUENCY_MIN}) - $signed({2'b0, frequency});
    frequency_high_room <= $signed({2'b0, FREQUENCY_MAX}) - $signed({2'b0, frequency});

    if (settled == 3'd1) begin
      frequency_step <= integral_enable && head_pass != 2'd0 ? 34'(head_error) <<< head_shift_integral : '0;
    end

    // an integral step that would leave the range is not taken
    if (settled == 3'd2) begin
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

  // The half-symbol move steps by three quarters of the word while it is 8.0 or above and by five
  // quarters below it, in place of the loop's step, so that the step stays within its limits.
  logic        landing_moving;
  logic [31:0] move_step;

  assign move_step = frequency + (frequency[31] ? ~{2'b0, frequency[31:2]} : {2'b0, frequency[31:2]});

  always_ff @(posedge clk) begin
    landing_moving <= head[29];
  end

  // step at each request
  always_ff @(posedge clk) begin
    if (step_request) begin
      if (apply && landing_moving) begin
        step_value <= move_step;
      end else begin
        step_value <= apply ? step_candidate : frequency_limited;
      end
    end
  end

  // frequency word
  logic [2:0] request_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
      request_gap <= '0;
      step_valid <= 1'b0;
      low_rate <= 1'b0;
      low_rate_settled <= 1'b0;
    end else if (clear) begin
      frequency <= clear_frequency;
      request_gap <= '0;
      step_valid <= 1'b0;
      low_rate <= 1'b0;
      low_rate_settled <= 1'b0;
    end else begin
      step_valid <= step_request;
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
    end
  end

  // The position and the frequency word are final one cycle after a request, the mirror a cycle later,
  // its folds the next and the start of the next pass the one after, and the seam comes at least five
  // cycles after the last request.
  always_ff @(posedge clk) begin
    if (rst_n && !clear && step_request && step_seam) begin
      assert (request_gap >= 3'd4);
    end
  end

  // The next pass reads the record from the other end, so it continues this pass's grid mirrored about
  // the record's ends, from the last pair's on-time strobe. The last pair starts within 13 samples of base
  // 4087, so the mirror lies within 21 samples of sample 0, and 33 bits taken modulo 2^33 hold it.
  localparam logic [40:0] RECORD_END = 41'd4095 << 28;

  logic [32:0] mirror;
  logic [32:0] mirror_next;
  logic [33:0] frequency_triple;

  prefix_adder #(
    .WIDTH (33)
  ) u_mirror (
    .a        (RECORD_END[32:0]),
    .b        (~pair_position[32:0]),
    .carry_in (1'b1),
    .sum      (mirror_next)
  );

  always_ff @(posedge clk) begin
    mirror <= mirror_next;
    frequency_triple <= {2'b0, frequency} + {1'b0, frequency, 1'b0};
  end

  // the mirror less one, two and three steps, each as the inverted word with a carry in
  logic [33:0] less_one_next;
  logic [33:0] less_two_next;
  logic [33:0] less_three_next;
  logic [33:0] less_one;
  logic [33:0] less_two;
  logic [33:0] less_three;

  prefix_adder #(
    .WIDTH (34)
  ) u_less_one (
    .a        ({1'b0, mirror}),
    .b        (~{2'b0, frequency}),
    .carry_in (1'b1),
    .sum      (less_one_next)
  );

  prefix_adder #(
    .WIDTH (34)
  ) u_less_two (
    .a        ({1'b0, mirror}),
    .b        (~{1'b0, frequency, 1'b0}),
    .carry_in (1'b1),
    .sum      (less_two_next)
  );

  prefix_adder #(
    .WIDTH (34)
  ) u_less_three (
    .a        ({1'b0, mirror}),
    .b        (~frequency_triple),
    .carry_in (1'b1),
    .sum      (less_three_next)
  );

  always_ff @(posedge clk) begin
    less_one <= less_one_next;
    less_two <= less_two_next;
    less_three <= less_three_next;
  end

  // Up to two folds bring the start within one step of sample 0. A start still outside after two folds
  // begins the pass at sample 0, so that every pass covers the record whatever state the loop is in.
  // The signs of the differences decide without a compare.
  logic [32:0] start;
  logic [1:0]  start_folds;

  always_ff @(posedge clk) begin
    if (less_one[33]) begin
      start <= mirror;
      start_folds <= 2'd0;
    end else if (less_two[33]) begin
      start <= less_one[32:0];
      start_folds <= 2'd1;
    end else if (less_three[33]) begin
      start <= less_two[32:0];
      start_folds <= 2'd2;
    end else begin
      start <= '0;
      start_folds <= 2'd2;
    end
  end

  // folds of the latest seam, which the carrier loop reads at the last symbol of the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seam_folds <= '0;
    end else if (clear) begin
      seam_folds <= '0;
    end else if (step_request && step_seam) begin
      seam_folds <= start_folds;
    end
  end

  assign pass_phase = {8'd0, start};
  assign timing_step_estimate = frequency;

endmodule
