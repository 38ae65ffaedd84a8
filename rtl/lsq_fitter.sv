module lsq_fitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [31:0] config_mode,
  input  logic [31:0] config_slicer_scale,
  input  logic        fit_start,
  output logic        fit_done,
  output logic        active,
  output logic        fit_read,
  output logic [8:0]  fit_address,
  input  logic [31:0] fit_data,
  input  logic        fit_data_valid,
  input  logic [9:0]  stored_count,
  output logic [31:0] result_evm,
  output logic [31:0] result_offset_i,
  output logic [31:0] result_offset_q,
  output logic [31:0] result_gain_imbalance,
  output logic [31:0] result_quadrature_error
);

  localparam int OPERAND = 17;
  localparam int PRODUCT = 34;
  localparam int NARROW_PRODUCT = 22;
  localparam int WIDE = 44;
  localparam int ACCUMULATOR = 36;
  localparam int SUM = 30;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] SOLVE = 2'd2;

  localparam logic [2:0] KIND_DIVISOR = 3'd0;
  localparam logic [2:0] KIND_DIVIDE = 3'd1;
  localparam logic [2:0] KIND_MULTIPLY = 3'd2;
  localparam logic [2:0] KIND_STORE = 3'd3;
  localparam logic [2:0] KIND_ROOT = 3'd4;
  localparam logic [2:0] KIND_READ = 3'd5;
  localparam logic [2:0] KIND_DONE = 3'd6;

  localparam logic [6:0] STEP_RESIDUALS = 7'd86;

  localparam logic [4:0] A_ZERO = 5'd0;
  localparam logic [4:0] A_C_II = 5'd1;
  localparam logic [4:0] A_C_QQ = 5'd2;
  localparam logic [4:0] A_C_IQ = 5'd3;
  localparam logic [4:0] A_K_II = 5'd4;
  localparam logic [4:0] A_K_IQ = 5'd5;
  localparam logic [4:0] A_K_QI = 5'd6;
  localparam logic [4:0] A_K_QQ = 5'd7;
  localparam logic [4:0] A_GAIN_II = 5'd8;
  localparam logic [4:0] A_GAIN_IQ = 5'd9;
  localparam logic [4:0] A_GAIN_QI = 5'd10;
  localparam logic [4:0] A_GAIN_QQ = 5'd11;
  localparam logic [4:0] A_MEAN_LEVEL_I = 5'd12;
  localparam logic [4:0] A_MEAN_LEVEL_Q = 5'd13;
  localparam logic [4:0] A_MEAN_Y_I = 5'd14;
  localparam logic [4:0] A_MEAN_Y_Q = 5'd15;
  localparam logic [4:0] A_OFFSET_I = 5'd16;
  localparam logic [4:0] A_OFFSET_Q = 5'd17;
  localparam logic [4:0] A_LENGTH_Q = 5'd18;
  localparam logic [4:0] A_ROOT_SATURATED = 5'd19;

  localparam logic [4:0] B_ZERO = 5'd0;
  localparam logic [4:0] B_ONE = 5'd1;
  localparam logic [4:0] B_HALF = 5'd2;
  localparam logic [4:0] B_C_IQ = 5'd3;
  localparam logic [4:0] B_C_QQ = 5'd4;
  localparam logic [4:0] B_GAIN_II = 5'd5;
  localparam logic [4:0] B_GAIN_IQ = 5'd6;
  localparam logic [4:0] B_GAIN_QI = 5'd7;
  localparam logic [4:0] B_GAIN_QQ = 5'd8;
  localparam logic [4:0] B_K_II = 5'd9;
  localparam logic [4:0] B_K_IQ = 5'd10;
  localparam logic [4:0] B_K_QI = 5'd11;
  localparam logic [4:0] B_K_QQ = 5'd12;
  localparam logic [4:0] B_LENGTH_Q = 5'd13;
  localparam logic [4:0] B_MEAN_LEVEL_I = 5'd14;
  localparam logic [4:0] B_MEAN_LEVEL_Q = 5'd15;
  localparam logic [4:0] B_ROOT_SATURATED = 5'd16;

  localparam logic [1:0] DIVISOR_COUNT = 2'd0;
  localparam logic [1:0] DIVISOR_ACCUMULATOR = 2'd1;
  localparam logic [1:0] DIVISOR_LENGTH = 2'd2;
  localparam logic [1:0] DIVISOR_ROOT = 2'd3;

  localparam logic [1:0] RADICAND_ACCUMULATOR = 2'd0;
  localparam logic [1:0] RADICAND_FIT = 2'd1;
  localparam logic [1:0] RADICAND_ERROR = 2'd2;
  localparam logic [1:0] RADICAND_COUNT = 2'd3;

  localparam logic [2:0] BASE_ZERO = 3'd0;
  localparam logic [2:0] BASE_ACCUMULATOR = 3'd1;
  localparam logic [2:0] BASE_HALF_16 = 3'd2;
  localparam logic [2:0] BASE_HALF_15 = 3'd3;
  localparam logic [2:0] BASE_ROOT = 3'd4;
  localparam logic [2:0] BASE_SUM = 3'd5;

  localparam logic [2:0] SHIFT_13 = 3'd0;
  localparam logic [2:0] SHIFT_2 = 3'd1;
  localparam logic [2:0] SHIFT_9 = 3'd2;
  localparam logic [2:0] SHIFT_DOWN = 3'd3;
  localparam logic [2:0] SHIFT_15 = 3'd4;
  localparam logic [2:0] SHIFT_17 = 3'd5;
  localparam logic [2:0] STORE_16 = 3'd0;
  localparam logic [2:0] STORE_15 = 3'd1;
  localparam logic [2:0] STORE_ROOT = 3'd2;

  localparam logic [4:0] TARGET_MEAN_LEVEL_I = 5'd0;
  localparam logic [4:0] TARGET_MEAN_LEVEL_Q = 5'd1;
  localparam logic [4:0] TARGET_MEAN_Y_I = 5'd2;
  localparam logic [4:0] TARGET_MEAN_Y_Q = 5'd3;
  localparam logic [4:0] TARGET_C_II = 5'd4;
  localparam logic [4:0] TARGET_C_QQ = 5'd5;
  localparam logic [4:0] TARGET_C_IQ = 5'd6;
  localparam logic [4:0] TARGET_K_II = 5'd7;
  localparam logic [4:0] TARGET_K_IQ = 5'd8;
  localparam logic [4:0] TARGET_K_QI = 5'd9;
  localparam logic [4:0] TARGET_K_QQ = 5'd10;
  localparam logic [4:0] TARGET_GAIN_II = 5'd11;
  localparam logic [4:0] TARGET_GAIN_IQ = 5'd12;
  localparam logic [4:0] TARGET_GAIN_QI = 5'd13;
  localparam logic [4:0] TARGET_GAIN_QQ = 5'd14;
  localparam logic [4:0] TARGET_OFFSET_I = 5'd15;
  localparam logic [4:0] TARGET_OFFSET_Q = 5'd16;
  localparam logic [4:0] TARGET_LENGTH_Q = 5'd17;
  localparam logic [4:0] TARGET_GAIN_IMBALANCE = 5'd18;
  localparam logic [4:0] TARGET_QUADRATURE_ERROR = 5'd19;
  localparam logic [4:0] TARGET_EVM = 5'd20;
  localparam logic [4:0] TARGET_OFFSET_I_RESULT = 5'd21;
  localparam logic [4:0] TARGET_OFFSET_Q_RESULT = 5'd22;

  localparam logic [4:0] DIVIDE_STEPS = 5'd18;
  localparam logic [4:0] ROOT_STEPS = 5'd22;

  // control state
  logic [1:0] state;
  logic       residual_pass;
  logic [6:0] step;
  logic [9:0] count;
  logic [9:0] read_count;
  logic [9:0] captured_count;
  logic [2:0] read_timer;
  logic [2:0] slot_last;
  logic       slot_active;
  logic [2:0] slot_cycle;
  logic       product_active;
  logic [2:0] product_cycle;
  logic       accumulate_active;
  logic [2:0] accumulate_cycle;
  logic       late_active;
  logic [2:0] late_cycle;
  logic       slot_first;
  logic       product_first;
  logic       accumulate_first;
  logic       late_first;
  logic       slot_tail;
  logic       product_tail;
  logic       accumulate_tail;
  logic       late_tail;
  logic       square_fit;
  logic       square_error;
  logic       square_first;
  logic [1:0] order;

  // captured symbol and its reference levels
  logic signed [15:0] symbol_i;
  logic signed [15:0] symbol_q;
  logic signed [4:0]  level_i;
  logic signed [4:0]  level_q;
  logic signed [4:0]  slice_level_i;
  logic signed [4:0]  slice_level_q;

  // read-back sums
  logic signed [14:0] sum_level_i;
  logic signed [14:0] sum_level_q;
  logic signed [17:0] sum_level_ii;
  logic signed [17:0] sum_level_qq;
  logic signed [17:0] sum_level_iq;
  logic signed [25:0] sum_y_i;
  logic signed [25:0] sum_y_q;
  logic signed [29:0] sum_cross_ii;
  logic signed [29:0] sum_cross_iq;
  logic signed [29:0] sum_cross_qi;
  logic signed [29:0] sum_cross_qq;
  logic [WIDE-1:0]    error_sum;
  logic [WIDE-1:0]    fit_sum;

  // solve values
  logic signed [OPERAND-1:0] mean_level_i;
  logic signed [OPERAND-1:0] mean_level_q;
  logic signed [OPERAND-1:0] mean_y_i;
  logic signed [OPERAND-1:0] mean_y_q;
  logic signed [OPERAND-1:0] c_ii;
  logic signed [OPERAND-1:0] c_qq;
  logic signed [OPERAND-1:0] c_iq;
  logic signed [OPERAND-1:0] k_ii;
  logic signed [OPERAND-1:0] k_iq;
  logic signed [OPERAND-1:0] k_qi;
  logic signed [OPERAND-1:0] k_qq;
  logic signed [OPERAND-1:0] gain_ii;
  logic signed [OPERAND-1:0] gain_iq;
  logic signed [OPERAND-1:0] gain_qi;
  logic signed [OPERAND-1:0] gain_qq;
  logic signed [OPERAND-1:0] offset_i;
  logic signed [OPERAND-1:0] offset_q;
  logic signed [OPERAND-1:0] length_q;

  // residual of the captured symbol
  logic signed [23:0]        fit_total;
  logic signed [OPERAND-1:0] fit_value;
  logic signed [18:0]        error_value;
  logic signed [OPERAND-1:0] error_now;
  logic signed [OPERAND-1:0] fit_saved;
  logic signed [OPERAND-1:0] error_saved;

  // results
  logic signed [OPERAND-1:0] evm;
  logic signed [OPERAND-1:0] offset_i_result;
  logic signed [OPERAND-1:0] offset_q_result;
  logic signed [OPERAND-1:0] gain_imbalance;
  logic signed [OPERAND-1:0] quadrature_error;

  // lanes
  logic signed [OPERAND-1:0]        select_a0;
  logic signed [OPERAND-1:0]        select_b0;
  logic signed [OPERAND-1:0]        select_a1;
  logic signed [4:0]                select_b1;
  logic signed [OPERAND-1:0]        operand_a0;
  logic signed [OPERAND-1:0]        operand_b0;
  logic signed [OPERAND-1:0]        operand_a1;
  logic signed [4:0]                operand_b1;
  logic signed [26:0]               partial_low;
  logic signed [24:0]               partial_high;
  logic signed [PRODUCT-1:0]        product0;
  logic signed [NARROW_PRODUCT-1:0] product1;
  logic signed [ACCUMULATOR-1:0]    accumulator;
  logic signed [ACCUMULATOR-1:0]    lane0_base;
  logic signed [ACCUMULATOR-1:0]    lane0_sum;
  logic signed [ACCUMULATOR-1:0]    lane0_sum_base;
  logic [22:0]                      square_low;
  logic [21:0]                      square_high;
  logic                             square_pending;
  logic                             square_pending_fit;
  logic                             square_pending_first;
  logic                             square_carry;
  logic [11:0]                      square_product_high;
  logic                             lane0_subtract;
  logic signed [SUM-1:0]            lane1_base;
  logic signed [SUM-1:0]            lane1_sum;

  // divider and square root share the shift register
  logic [33:0]               work_high;
  logic [16:0]               work_low;
  logic [33:0]               divisor;
  logic [4:0]                unit_count;
  logic                      divide_busy;
  logic                      root_busy;
  logic                      divide_overflow;
  logic                      divide_negative;
  logic [34:0]               divide_shifted;
  logic [35:0]               divide_difference;
  logic [17:0]               quotient_rounded;
  logic signed [OPERAND-1:0] quotient;
  logic [21:0]               root;
  logic [23:0]               remainder;
  logic [25:0]               root_shifted;
  logic [26:0]               root_difference;
  logic signed [OPERAND-1:0] root_saturated;

  // microcode fields, decoded from the step and held in registers while it runs
  logic [2:0]                    phase;
  logic [2:0]                    decoded_kind;
  logic [4:0]                    decoded_a_select;
  logic [4:0]                    decoded_b_select;
  logic [2:0]                    decoded_base;
  logic [2:0]                    decoded_select;
  logic                          decoded_lane1;
  logic                          decoded_subtract;
  logic [2:0]                    decoded_shift;
  logic [4:0]                    decoded_target;
  logic [1:0]                    decoded_divisor_select;
  logic [1:0]                    decoded_radicand_select;
  logic [2:0]                    kind;
  logic [4:0]                    step_a_select;
  logic [4:0]                    step_b_select;
  logic [1:0]                    step_divisor_select;
  logic [1:0]                    step_radicand_select;
  logic signed [OPERAND-1:0]     step_a;
  logic signed [OPERAND-1:0]     step_b;
  logic [2:0]                    step_base;
  logic [2:0]                    step_select;
  logic                          step_lane1;
  logic                          step_subtract;
  logic [2:0]                    sum_select0;
  logic [2:0]                    sum_select1;
  logic [2:0]                    step_shift;
  logic [4:0]                    step_target;
  logic [WIDE-1:0]               step_radicand;
  logic [33:0]                   step_divisor;
  logic [50:0]                   numerator_magnitude;
  logic [50:0]                   numerator_shifted;
  logic signed [OPERAND-1:0]     accumulator_stored;
  logic                          divide_done;
  logic                          root_done;
  logic                          step_complete;
  logic                          unit_start;
  logic                          write_enable;
  logic signed [OPERAND-1:0]     write_value;

  // slicer for the reference
  symbol_slicer u_slicer (
    .order      (order),
    .scale      (config_slicer_scale[3:0]),
    .value_i    (fit_data[15:0]),
    .value_q    (fit_data[31:16]),
    .decision_i (),
    .decision_q (),
    .level_i    (slice_level_i),
    .level_q    (slice_level_q)
  );

  // saturation to the operand width by the sign bits, without a compare
  function automatic logic signed [OPERAND-1:0] saturate(input logic signed [ACCUMULATOR-1:0] value);
    logic high_zero;
    logic high_one;
    high_zero = ~|value[ACCUMULATOR-1:OPERAND-1];
    high_one = &value[ACCUMULATOR-1:OPERAND-1];
    if (high_zero || high_one) begin
      return value[OPERAND-1:0];
    end
    if (value[ACCUMULATOR-1]) begin
      return {1'b1, {(OPERAND - 1){1'b0}}};
    end
    return {1'b0, {(OPERAND - 1){1'b1}}};
  endfunction

  assign result_evm = {{15{evm[OPERAND-1]}}, evm};
  assign result_offset_i = {{15{offset_i_result[OPERAND-1]}}, offset_i_result};
  assign result_offset_q = {{15{offset_q_result[OPERAND-1]}}, offset_q_result};
  assign result_gain_imbalance = {{15{gain_imbalance[OPERAND-1]}}, gain_imbalance};
  assign result_quadrature_error = {{15{quadrature_error[OPERAND-1]}}, quadrature_error};

  // reads, one every slot: six cycles for the sums, eight for the residuals
  assign slot_last = residual_pass ? 3'd7 : 3'd5;
  assign fit_read = state == READ && read_timer == 3'd0 && read_count != count;
  assign fit_address = read_count[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
      read_timer <= '0;
    end else if (clear || state != READ) begin
      read_count <= '0;
      read_timer <= '0;
    end else begin
      if (fit_read) begin
        read_count <= read_count + 10'd1;
      end
      if (read_timer == slot_last) begin
        read_timer <= '0;
      end else begin
        read_timer <= read_timer + 3'd1;
      end
    end
  end

  // the symbol buffer answers each read exactly two cycles later
  always_ff @(posedge clk) begin
    if (rst_n && state == READ && read_timer == 3'd2) begin
      assert (fit_data_valid == (read_count != captured_count));
    end
    if (rst_n && fit_data_valid) begin
      assert (state == READ && read_timer == 3'd2);
    end
  end

  // capture, two cycles after each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_i <= '0;
      symbol_q <= '0;
      level_i <= '0;
      level_q <= '0;
    end else if (fit_data_valid) begin
      symbol_i <= fit_data[15:0];
      symbol_q <= fit_data[31:16];
      level_i <= slice_level_i <<< (2'd3 - order);
      level_q <= slice_level_q <<< (2'd3 - order);
    end
  end

  // symbol slots: operands, then products a cycle later and the accumulation after
  // them, one cycle later again in lane 0 for its two-stage multiplier; the
  // first symbol's accumulation starts each sum from 0
  // A residual slot issues its last lane 0 operand in a tail cycle after the
  // slot, which overlaps cycle 0 of the next slot, where lane 0 is idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_count <= '0;
      slot_active <= 1'b0;
      slot_cycle <= '0;
      product_active <= 1'b0;
      product_cycle <= '0;
      accumulate_active <= 1'b0;
      accumulate_cycle <= '0;
      late_active <= 1'b0;
      late_cycle <= '0;
      slot_first <= 1'b0;
      product_first <= 1'b0;
      accumulate_first <= 1'b0;
      late_first <= 1'b0;
      slot_tail <= 1'b0;
      product_tail <= 1'b0;
      accumulate_tail <= 1'b0;
      late_tail <= 1'b0;
      square_fit <= 1'b0;
      square_error <= 1'b0;
      square_first <= 1'b0;
    end else if (clear || state != READ) begin
      captured_count <= '0;
      slot_active <= 1'b0;
      slot_cycle <= '0;
      product_active <= 1'b0;
      product_cycle <= '0;
      accumulate_active <= 1'b0;
      accumulate_cycle <= '0;
      late_active <= 1'b0;
      late_cycle <= '0;
      slot_first <= 1'b0;
      product_first <= 1'b0;
      accumulate_first <= 1'b0;
      late_first <= 1'b0;
      slot_tail <= 1'b0;
      product_tail <= 1'b0;
      accumulate_tail <= 1'b0;
      late_tail <= 1'b0;
      square_fit <= 1'b0;
      square_error <= 1'b0;
      square_first <= 1'b0;
    end else begin
      slot_tail <= residual_pass && slot_active && slot_cycle == 3'd7;
      product_tail <= slot_tail;
      accumulate_tail <= product_tail;
      late_tail <= accumulate_tail;
      square_fit <= accumulate_active && (accumulate_cycle == 3'd5 || accumulate_cycle == 3'd7);
      square_error <= (accumulate_active && accumulate_cycle == 3'd6) || accumulate_tail;
      square_first <= accumulate_first && (accumulate_cycle == 3'd5 || accumulate_cycle == 3'd6);
      product_first <= slot_first;
      accumulate_first <= product_first;
      late_first <= accumulate_first;
      late_active <= accumulate_active;
      late_cycle <= accumulate_cycle;
      product_active <= slot_active;
      product_cycle <= slot_cycle;
      accumulate_active <= product_active;
      accumulate_cycle <= product_cycle;
      if (fit_data_valid) begin
        captured_count <= captured_count + 10'd1;
        slot_active <= 1'b1;
        slot_cycle <= '0;
        slot_first <= captured_count == 10'd0;
      end else if (slot_cycle == slot_last) begin
        slot_active <= 1'b0;
      end else if (slot_active) begin
        slot_cycle <= slot_cycle + 3'd1;
      end
    end
  end

  // fitted value and error of one rail, each registered before the lane 0 select
  // Saturation, subtraction and the operand select in one cycle miss the period
  // after placement.
  assign fit_value = saturate(ACCUMULATOR'(fit_total >>> 3));

  always_comb begin
    if (slot_cycle == 3'd5) begin
      error_value = 19'(2 * symbol_i) - 19'(fit_saved) - 19'(offset_i);
    end else begin
      error_value = 19'(2 * symbol_q) - 19'(fit_saved) - 19'(offset_q);
    end
    error_now = saturate(ACCUMULATOR'(error_value));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_saved <= '0;
      error_saved <= '0;
    end else if (state == READ && slot_active) begin
      if (slot_cycle == 3'd4 || slot_cycle == 3'd6) begin
        fit_saved <= fit_value;
      end
      if (slot_cycle == 3'd5 || slot_cycle == 3'd7) begin
        error_saved <= error_now;
      end
    end
  end

  // lane operands, registered ahead of the multipliers
  always_comb begin
    select_a0 = step_a;
    select_b0 = step_b;
    select_a1 = '0;
    select_b1 = '0;
    if (state == READ && !residual_pass) begin
      case (slot_cycle)
        3'd0: begin
          select_a0 = symbol_i;
          select_b0 = level_i;
          select_a1 = symbol_q;
          select_b1 = level_i;
        end
        3'd1: begin
          select_a0 = symbol_i;
          select_b0 = level_q;
          select_a1 = symbol_q;
          select_b1 = level_q;
        end
        3'd2: begin
          select_a0 = symbol_i;
          select_b0 = 17'sd1;
          select_a1 = symbol_q;
          select_b1 = 5'sd1;
        end
        3'd3: begin
          select_a0 = level_i;
          select_b0 = level_i;
          select_a1 = level_q;
          select_b1 = level_q;
        end
        3'd4: begin
          select_a0 = level_i;
          select_b0 = 17'sd1;
          select_a1 = level_q;
          select_b1 = 5'sd1;
        end
        default: begin
          select_a0 = level_i;
          select_b0 = level_q;
        end
      endcase
    end else if (state == READ) begin
      case (slot_cycle)
        3'd0: begin
          select_a1 = gain_ii;
          select_b1 = level_i;
        end
        3'd1: begin
          select_a1 = gain_iq;
          select_b1 = level_q;
        end
        3'd2: begin
          select_a1 = gain_qi;
          select_b1 = level_i;
        end
        3'd3: begin
          select_a1 = gain_qq;
          select_b1 = level_q;
        end
        3'd5: begin
          select_a0 = fit_saved;
          select_b0 = fit_saved;
        end
        3'd6: begin
          select_a0 = error_saved;
          select_b0 = error_saved;
        end
        3'd7: begin
          select_a0 = fit_saved;
          select_b0 = fit_saved;
        end
        default: begin
        end
      endcase
      if (slot_tail) begin
        select_a0 = error_saved;
        select_b0 = error_saved;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a0 <= '0;
      operand_b0 <= '0;
      operand_a1 <= '0;
      operand_b1 <= '0;
    end else begin
      operand_a0 <= select_a0;
      operand_b0 <= select_b0;
      operand_a1 <= select_a1;
      operand_b1 <= select_b1;
    end
  end

  // multipliers: a full one in two stages for the solve and the squares, and a
  // narrow one by the levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= '0;
      partial_high <= '0;
      product0 <= '0;
      product1 <= '0;
    end else begin
      partial_low <= operand_a0 * $signed({1'b0, operand_b0[8:0]});
      partial_high <= operand_a0 * $signed(operand_b0[16:9]);
      product0 <= (PRODUCT'(partial_high) <<< 9) + PRODUCT'(partial_low);
      product1 <= operand_a1 * operand_b1;
    end
  end

  // sum selected for accumulation, or for a load in the solve
  always_comb begin
    if (state == SOLVE) begin
      sum_select0 = step_select;
      sum_select1 = step_select;
    end else begin
      sum_select0 = late_cycle;
      sum_select1 = accumulate_cycle;
    end
    case (sum_select0)
      3'd0: lane0_sum_base = ACCUMULATOR'(sum_cross_ii);
      3'd1: lane0_sum_base = ACCUMULATOR'(sum_cross_iq);
      3'd2: lane0_sum_base = ACCUMULATOR'(sum_y_i);
      3'd3: lane0_sum_base = ACCUMULATOR'(sum_level_ii);
      3'd4: lane0_sum_base = ACCUMULATOR'(sum_level_i);
      default: lane0_sum_base = ACCUMULATOR'(sum_level_iq);
    endcase
    if (late_first) begin
      lane0_sum_base = '0;
    end
  end

  // lane 0 adder
  always_comb begin
    lane0_base = lane0_sum_base;
    lane0_subtract = 1'b0;
    if (state == SOLVE) begin
      lane0_subtract = step_subtract;
      case (step_base)
        BASE_ZERO: lane0_base = '0;
        BASE_ACCUMULATOR: lane0_base = accumulator;
        BASE_HALF_16: lane0_base = 36'sd32768;
        BASE_HALF_15: lane0_base = 36'sd16384;
        BASE_ROOT: lane0_base = ACCUMULATOR'(root);
        default: lane0_base = lane0_sum_base;
      endcase
    end
  end

  // subtraction adds the inverted product and a carry
  logic [ACCUMULATOR-1:0] lane0_addend;

  assign lane0_addend = lane0_subtract ? ~ACCUMULATOR'(product0) : ACCUMULATOR'(product0);

  prefix_adder #(
    .WIDTH (ACCUMULATOR)
  ) u_lane0_adder (
    .a        (lane0_base),
    .b        (lane0_addend),
    .carry_in (lane0_subtract),
    .sum      (lane0_sum)
  );

  // sums of squares of the residual pass: the low half, then the high half a
  // cycle later, because a 44-bit ripple sum does not fit one period and each
  // sum is updated at most every other cycle
  // Fitted values come in slot cycles 5 and 7, errors in cycle 6 and the tail,
  // and the slot pipeline decodes which one a cycle ahead.
  logic [21:0] square_low_base;
  logic [21:0] square_high_base;

  always_comb begin
    if (square_first) begin
      square_low_base = '0;
    end else if (square_fit) begin
      square_low_base = fit_sum[21:0];
    end else begin
      square_low_base = error_sum[21:0];
    end
    if (square_pending_first) begin
      square_high_base = '0;
    end else if (square_pending_fit) begin
      square_high_base = fit_sum[WIDE-1:22];
    end else begin
      square_high_base = error_sum[WIDE-1:22];
    end
    square_low = {1'b0, square_low_base} + {1'b0, product0[21:0]};
    square_high = square_high_base + 22'(square_product_high) + 22'(square_carry);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_pending <= 1'b0;
      square_pending_fit <= 1'b0;
      square_pending_first <= 1'b0;
      square_carry <= 1'b0;
      square_product_high <= '0;
    end else begin
      square_pending <= state == READ && residual_pass && (square_fit || square_error);
      square_pending_fit <= square_fit;
      square_pending_first <= square_first;
      square_carry <= square_low[22];
      square_product_high <= product0[33:22];
    end
  end

  // lane 1 adder
  always_comb begin
    if (!residual_pass) begin
      case (sum_select1)
        3'd0: lane1_base = sum_cross_qi;
        3'd1: lane1_base = sum_cross_qq;
        3'd2: lane1_base = SUM'(sum_y_q);
        3'd3: lane1_base = SUM'(sum_level_qq);
        default: lane1_base = SUM'(sum_level_q);
      endcase
      if (accumulate_first) begin
        lane1_base = '0;
      end
    end else if (accumulate_cycle[0]) begin
      lane1_base = SUM'(fit_total);
    end else begin
      lane1_base = 30'sd4;
    end
  end

  prefix_adder #(
    .WIDTH (SUM)
  ) u_lane1_adder (
    .a        (lane1_base),
    .b        (SUM'(product1)),
    .carry_in (1'b0),
    .sum      (lane1_sum)
  );

  // read-back accumulation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_level_i <= '0;
      sum_level_q <= '0;
      sum_level_ii <= '0;
      sum_level_qq <= '0;
      sum_level_iq <= '0;
      sum_y_i <= '0;
      sum_y_q <= '0;
      sum_cross_ii <= '0;
      sum_cross_iq <= '0;
      sum_cross_qi <= '0;
      sum_cross_qq <= '0;
      error_sum <= '0;
      fit_sum <= '0;
      fit_total <= '0;
    end else if (state == READ && !residual_pass) begin
      if (accumulate_active) begin
        case (accumulate_cycle)
          3'd0: sum_cross_qi <= lane1_sum;
          3'd1: sum_cross_qq <= lane1_sum;
          3'd2: sum_y_q <= lane1_sum[25:0];
          3'd3: sum_level_qq <= lane1_sum[17:0];
          3'd4: sum_level_q <= lane1_sum[14:0];
          default: begin
          end
        endcase
      end
      if (late_active) begin
        case (late_cycle)
          3'd0: sum_cross_ii <= lane0_sum[29:0];
          3'd1: sum_cross_iq <= lane0_sum[29:0];
          3'd2: sum_y_i <= lane0_sum[25:0];
          3'd3: sum_level_ii <= lane0_sum[17:0];
          3'd4: sum_level_i <= lane0_sum[14:0];
          default: sum_level_iq <= lane0_sum[17:0];
        endcase
      end
    end else if (state == READ) begin
      if (accumulate_active && accumulate_cycle <= 3'd3) begin
        fit_total <= lane1_sum[23:0];
      end
      if (square_fit) begin
        fit_sum[21:0] <= square_low[21:0];
      end else if (square_error) begin
        error_sum[21:0] <= square_low[21:0];
      end
      if (square_pending && square_pending_fit) begin
        fit_sum[WIDE-1:22] <= square_high;
      end else if (square_pending) begin
        error_sum[WIDE-1:22] <= square_high;
      end
    end
  end

  // microcode
  always_comb begin
    decoded_kind = KIND_DONE;
    decoded_a_select = A_ZERO;
    decoded_b_select = B_ZERO;
    decoded_base = BASE_ZERO;
    decoded_select = 3'd0;
    decoded_lane1 = 1'b0;
    decoded_subtract = 1'b0;
    decoded_shift = 3'd0;
    decoded_target = 5'd0;
    decoded_radicand_select = RADICAND_ACCUMULATOR;
    decoded_divisor_select = DIVISOR_COUNT;
    case (step)

      // means over the symbols
      7'd0: begin
        decoded_kind = KIND_DIVISOR;
        decoded_divisor_select = DIVISOR_COUNT;
      end
      7'd1: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_base = BASE_SUM;
        decoded_select = 3'd4;
      end
      7'd2: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_13;
        decoded_target = TARGET_MEAN_LEVEL_I;
      end
      7'd3: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_base = BASE_SUM;
        decoded_select = 3'd4;
        decoded_lane1 = 1'b1;
      end
      7'd4: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_13;
        decoded_target = TARGET_MEAN_LEVEL_Q;
      end
      7'd5: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_base = BASE_SUM;
        decoded_select = 3'd2;
      end
      7'd6: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_2;
        decoded_target = TARGET_MEAN_Y_I;
      end
      7'd7: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_base = BASE_SUM;
        decoded_select = 3'd2;
        decoded_lane1 = 1'b1;
      end
      7'd8: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_2;
        decoded_target = TARGET_MEAN_Y_Q;
      end
      7'd9: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_base = BASE_SUM;
        decoded_select = 3'd3;
      end
      7'd10: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_9;
        decoded_target = TARGET_C_II;
      end
      7'd11: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_base = BASE_SUM;
        decoded_select = 3'd3;
        decoded_lane1 = 1'b1;
      end
      7'd12: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_9;
        decoded_target = TARGET_C_QQ;
      end
      7'd13: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_base = BASE_SUM;
        decoded_select = 3'd5;
      end
      7'd14: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_9;
        decoded_target = TARGET_C_IQ;
      end
      7'd15: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_base = BASE_SUM;
        decoded_select = 3'd0;
      end
      7'd16: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_DOWN;
        decoded_target = TARGET_K_II;
      end
      7'd17: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_base = BASE_SUM;
        decoded_select = 3'd1;
      end
      7'd18: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_DOWN;
        decoded_target = TARGET_K_IQ;
      end
      7'd19: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_base = BASE_SUM;
        decoded_select = 3'd0;
        decoded_lane1 = 1'b1;
      end
      7'd20: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_DOWN;
        decoded_target = TARGET_K_QI;
      end
      7'd21: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_base = BASE_SUM;
        decoded_select = 3'd1;
        decoded_lane1 = 1'b1;
      end
      7'd22: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_DOWN;
        decoded_target = TARGET_K_QQ;
      end

      // covariances of the levels
      7'd23: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_C_II;
        decoded_b_select = B_HALF;
        decoded_base = BASE_HALF_16;
      end
      7'd24: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_C_II;
        decoded_b_select = B_HALF;
        decoded_base = BASE_ACCUMULATOR;
      end
      7'd25: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_MEAN_LEVEL_I;
        decoded_b_select = B_MEAN_LEVEL_I;
        decoded_base = BASE_ACCUMULATOR;
        decoded_subtract = 1'b1;
      end
      7'd26: begin
        decoded_kind = KIND_STORE;
        decoded_shift = STORE_16;
        decoded_target = TARGET_C_II;
      end
      7'd27: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_C_QQ;
        decoded_b_select = B_HALF;
        decoded_base = BASE_HALF_16;
      end
      7'd28: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_C_QQ;
        decoded_b_select = B_HALF;
        decoded_base = BASE_ACCUMULATOR;
      end
      7'd29: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_MEAN_LEVEL_Q;
        decoded_b_select = B_MEAN_LEVEL_Q;
        decoded_base = BASE_ACCUMULATOR;
        decoded_subtract = 1'b1;
      end
      7'd30: begin
        decoded_kind = KIND_STORE;
        decoded_shift = STORE_16;
        decoded_target = TARGET_C_QQ;
      end
      7'd31: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_C_IQ;
        decoded_b_select = B_HALF;
        decoded_base = BASE_HALF_16;
      end
      7'd32: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_C_IQ;
        decoded_b_select = B_HALF;
        decoded_base = BASE_ACCUMULATOR;
      end
      7'd33: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_MEAN_LEVEL_I;
        decoded_b_select = B_MEAN_LEVEL_Q;
        decoded_base = BASE_ACCUMULATOR;
        decoded_subtract = 1'b1;
      end
      7'd34: begin
        decoded_kind = KIND_STORE;
        decoded_shift = STORE_16;
        decoded_target = TARGET_C_IQ;
      end

      // covariances of the symbols with the levels
      7'd35: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_K_II;
        decoded_b_select = B_HALF;
        decoded_base = BASE_HALF_15;
      end
      7'd36: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_MEAN_Y_I;
        decoded_b_select = B_MEAN_LEVEL_I;
        decoded_base = BASE_ACCUMULATOR;
        decoded_subtract = 1'b1;
      end
      7'd37: begin
        decoded_kind = KIND_STORE;
        decoded_shift = STORE_15;
        decoded_target = TARGET_K_II;
      end
      7'd38: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_K_IQ;
        decoded_b_select = B_HALF;
        decoded_base = BASE_HALF_15;
      end
      7'd39: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_MEAN_Y_I;
        decoded_b_select = B_MEAN_LEVEL_Q;
        decoded_base = BASE_ACCUMULATOR;
        decoded_subtract = 1'b1;
      end
      7'd40: begin
        decoded_kind = KIND_STORE;
        decoded_shift = STORE_15;
        decoded_target = TARGET_K_IQ;
      end
      7'd41: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_K_QI;
        decoded_b_select = B_HALF;
        decoded_base = BASE_HALF_15;
      end
      7'd42: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_MEAN_Y_Q;
        decoded_b_select = B_MEAN_LEVEL_I;
        decoded_base = BASE_ACCUMULATOR;
        decoded_subtract = 1'b1;
      end
      7'd43: begin
        decoded_kind = KIND_STORE;
        decoded_shift = STORE_15;
        decoded_target = TARGET_K_QI;
      end
      7'd44: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_K_QQ;
        decoded_b_select = B_HALF;
        decoded_base = BASE_HALF_15;
      end
      7'd45: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_MEAN_Y_Q;
        decoded_b_select = B_MEAN_LEVEL_Q;
        decoded_base = BASE_ACCUMULATOR;
        decoded_subtract = 1'b1;
      end
      7'd46: begin
        decoded_kind = KIND_STORE;
        decoded_shift = STORE_15;
        decoded_target = TARGET_K_QQ;
      end

      // determinant
      7'd47: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_C_II;
        decoded_b_select = B_C_QQ;
      end
      7'd48: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_C_IQ;
        decoded_b_select = B_C_IQ;
        decoded_base = BASE_ACCUMULATOR;
        decoded_subtract = 1'b1;
      end
      7'd49: begin
        decoded_kind = KIND_DIVISOR;
        decoded_divisor_select = DIVISOR_ACCUMULATOR;
      end

      // gains by Cramer's rule
      7'd50: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_C_QQ;
        decoded_b_select = B_K_II;
      end
      7'd51: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_C_IQ;
        decoded_b_select = B_K_IQ;
        decoded_base = BASE_ACCUMULATOR;
        decoded_subtract = 1'b1;
      end
      7'd52: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_15;
        decoded_target = TARGET_GAIN_II;
      end
      7'd53: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_C_II;
        decoded_b_select = B_K_IQ;
      end
      7'd54: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_C_IQ;
        decoded_b_select = B_K_II;
        decoded_base = BASE_ACCUMULATOR;
        decoded_subtract = 1'b1;
      end
      7'd55: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_15;
        decoded_target = TARGET_GAIN_IQ;
      end
      7'd56: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_C_QQ;
        decoded_b_select = B_K_QI;
      end
      7'd57: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_C_IQ;
        decoded_b_select = B_K_QQ;
        decoded_base = BASE_ACCUMULATOR;
        decoded_subtract = 1'b1;
      end
      7'd58: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_15;
        decoded_target = TARGET_GAIN_QI;
      end
      7'd59: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_C_II;
        decoded_b_select = B_K_QQ;
      end
      7'd60: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_C_IQ;
        decoded_b_select = B_K_QI;
        decoded_base = BASE_ACCUMULATOR;
        decoded_subtract = 1'b1;
      end
      7'd61: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_15;
        decoded_target = TARGET_GAIN_QQ;
      end

      // offsets
      7'd62: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_MEAN_Y_I;
        decoded_b_select = B_HALF;
        decoded_base = BASE_HALF_15;
      end
      7'd63: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_GAIN_II;
        decoded_b_select = B_MEAN_LEVEL_I;
        decoded_base = BASE_ACCUMULATOR;
        decoded_subtract = 1'b1;
      end
      7'd64: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_GAIN_IQ;
        decoded_b_select = B_MEAN_LEVEL_Q;
        decoded_base = BASE_ACCUMULATOR;
        decoded_subtract = 1'b1;
      end
      7'd65: begin
        decoded_kind = KIND_STORE;
        decoded_shift = STORE_15;
        decoded_target = TARGET_OFFSET_I;
      end
      7'd66: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_MEAN_Y_Q;
        decoded_b_select = B_HALF;
        decoded_base = BASE_HALF_15;
      end
      7'd67: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_GAIN_QI;
        decoded_b_select = B_MEAN_LEVEL_I;
        decoded_base = BASE_ACCUMULATOR;
        decoded_subtract = 1'b1;
      end
      7'd68: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_GAIN_QQ;
        decoded_b_select = B_MEAN_LEVEL_Q;
        decoded_base = BASE_ACCUMULATOR;
        decoded_subtract = 1'b1;
      end
      7'd69: begin
        decoded_kind = KIND_STORE;
        decoded_shift = STORE_15;
        decoded_target = TARGET_OFFSET_Q;
      end

      // column lengths, imbalance and quadrature
      7'd70: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_GAIN_IQ;
        decoded_b_select = B_GAIN_IQ;
      end
      7'd71: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_GAIN_QQ;
        decoded_b_select = B_GAIN_QQ;
        decoded_base = BASE_ACCUMULATOR;
      end
      7'd72: begin
        decoded_kind = KIND_ROOT;
        decoded_radicand_select = RADICAND_ACCUMULATOR;
      end
      7'd73: begin
        decoded_kind = KIND_STORE;
        decoded_shift = STORE_ROOT;
        decoded_target = TARGET_LENGTH_Q;
      end
      7'd74: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_GAIN_II;
        decoded_b_select = B_GAIN_II;
      end
      7'd75: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_GAIN_QI;
        decoded_b_select = B_GAIN_QI;
        decoded_base = BASE_ACCUMULATOR;
      end
      7'd76: begin
        decoded_kind = KIND_ROOT;
        decoded_radicand_select = RADICAND_ACCUMULATOR;
      end
      7'd77: begin
        decoded_kind = KIND_DIVISOR;
        decoded_divisor_select = DIVISOR_LENGTH;
      end
      7'd78: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_ROOT_SATURATED;
        decoded_b_select = B_ONE;
      end
      7'd79: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_LENGTH_Q;
        decoded_b_select = B_ONE;
        decoded_base = BASE_ACCUMULATOR;
        decoded_subtract = 1'b1;
      end
      7'd80: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_17;
        decoded_target = TARGET_GAIN_IMBALANCE;
      end
      7'd81: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_ROOT_SATURATED;
        decoded_b_select = B_LENGTH_Q;
      end
      7'd82: begin
        decoded_kind = KIND_DIVISOR;
        decoded_divisor_select = DIVISOR_ACCUMULATOR;
      end
      7'd83: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_GAIN_II;
        decoded_b_select = B_GAIN_IQ;
      end
      7'd84: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_GAIN_QI;
        decoded_b_select = B_GAIN_QQ;
        decoded_base = BASE_ACCUMULATOR;
      end
      7'd85: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_17;
        decoded_target = TARGET_QUADRATURE_ERROR;
      end

      // residual read-back
      7'd86: begin
        decoded_kind = KIND_READ;
      end

      // evm and offsets against the reference rms
      7'd87: begin
        decoded_kind = KIND_ROOT;
        decoded_radicand_select = RADICAND_FIT;
      end
      7'd88: begin
        decoded_kind = KIND_DIVISOR;
        decoded_divisor_select = DIVISOR_ROOT;
      end
      7'd89: begin
        decoded_kind = KIND_ROOT;
        decoded_radicand_select = RADICAND_ERROR;
      end
      7'd90: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_base = BASE_ROOT;
      end
      7'd91: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_17;
        decoded_target = TARGET_EVM;
      end
      7'd92: begin
        decoded_kind = KIND_ROOT;
        decoded_radicand_select = RADICAND_COUNT;
      end
      7'd93: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_OFFSET_I;
        decoded_b_select = B_ROOT_SATURATED;
      end
      7'd94: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_9;
        decoded_target = TARGET_OFFSET_I_RESULT;
      end
      7'd95: begin
        decoded_kind = KIND_MULTIPLY;
        decoded_a_select = A_OFFSET_Q;
        decoded_b_select = B_ROOT_SATURATED;
      end
      7'd96: begin
        decoded_kind = KIND_DIVIDE;
        decoded_shift = SHIFT_9;
        decoded_target = TARGET_OFFSET_Q_RESULT;
      end
      default: begin
        decoded_kind = KIND_DONE;
      end
    endcase
  end

  // fields held for the step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= KIND_DONE;
      step_a_select <= A_ZERO;
      step_b_select <= B_ZERO;
      step_base <= BASE_ZERO;
      step_select <= '0;
      step_lane1 <= 1'b0;
      step_subtract <= 1'b0;
      step_shift <= '0;
      step_target <= '0;
      step_divisor_select <= DIVISOR_COUNT;
      step_radicand_select <= RADICAND_ACCUMULATOR;
    end else if (state == SOLVE && phase == 3'd0) begin
      kind <= decoded_kind;
      step_a_select <= decoded_a_select;
      step_b_select <= decoded_b_select;
      step_base <= decoded_base;
      step_select <= decoded_select;
      step_lane1 <= decoded_lane1;
      step_subtract <= decoded_subtract;
      step_shift <= decoded_shift;
      step_target <= decoded_target;
      step_divisor_select <= decoded_divisor_select;
      step_radicand_select <= decoded_radicand_select;
    end
  end

  // solve operands
  always_comb begin
    case (step_a_select)
      A_C_II: step_a = c_ii;
      A_C_QQ: step_a = c_qq;
      A_C_IQ: step_a = c_iq;
      A_K_II: step_a = k_ii;
      A_K_IQ: step_a = k_iq;
      A_K_QI: step_a = k_qi;
      A_K_QQ: step_a = k_qq;
      A_GAIN_II: step_a = gain_ii;
      A_GAIN_IQ: step_a = gain_iq;
      A_GAIN_QI: step_a = gain_qi;
      A_GAIN_QQ: step_a = gain_qq;
      A_MEAN_LEVEL_I: step_a = mean_level_i;
      A_MEAN_LEVEL_Q: step_a = mean_level_q;
      A_MEAN_Y_I: step_a = mean_y_i;
      A_MEAN_Y_Q: step_a = mean_y_q;
      A_OFFSET_I: step_a = offset_i;
      A_OFFSET_Q: step_a = offset_q;
      A_LENGTH_Q: step_a = length_q;
      A_ROOT_SATURATED: step_a = root_saturated;
      default: step_a = '0;
    endcase
    case (step_b_select)
      B_ONE: step_b = 17'sd1;
      B_HALF: step_b = 17'sd32768;
      B_C_IQ: step_b = c_iq;
      B_C_QQ: step_b = c_qq;
      B_GAIN_II: step_b = gain_ii;
      B_GAIN_IQ: step_b = gain_iq;
      B_GAIN_QI: step_b = gain_qi;
      B_GAIN_QQ: step_b = gain_qq;
      B_K_II: step_b = k_ii;
      B_K_IQ: step_b = k_iq;
      B_K_QI: step_b = k_qi;
      B_K_QQ: step_b = k_qq;
      B_LENGTH_Q: step_b = length_q;
      B_MEAN_LEVEL_I: step_b = mean_level_i;
      B_MEAN_LEVEL_Q: step_b = mean_level_q;
      B_ROOT_SATURATED: step_b = root_saturated;
      default: step_b = '0;
    endcase
  end

  // divisor and radicand
  always_comb begin
    case (step_divisor_select)
      DIVISOR_COUNT: step_divisor = 34'(count);
      DIVISOR_ACCUMULATOR: step_divisor = accumulator[ACCUMULATOR-1] ? '0 : 34'(accumulator);
      DIVISOR_LENGTH: step_divisor = 34'(length_q);
      default: step_divisor = 34'(root);
    endcase
    case (step_radicand_select)
      RADICAND_ACCUMULATOR: step_radicand = accumulator[ACCUMULATOR-1] ? '0 : WIDE'(accumulator);
      RADICAND_FIT: step_radicand = fit_sum;
      RADICAND_ERROR: step_radicand = error_sum;
      default: step_radicand = WIDE'({count, 16'h0000});
    endcase
  end

  // value written by a store step
  always_comb begin
    case (step_shift)
      STORE_16: accumulator_stored = saturate(accumulator >>> 16);
      STORE_15: accumulator_stored = saturate(accumulator >>> 15);
      default: accumulator_stored = root_saturated;
    endcase
  end

  // divider numerator, as a magnitude scaled for 17 quotient bits
  always_comb begin
    if (accumulator[ACCUMULATOR-1]) begin
      numerator_magnitude = 51'(-accumulator);
    end else begin
      numerator_magnitude = 51'(accumulator);
    end
    case (step_shift)
      SHIFT_13: numerator_shifted = numerator_magnitude << 13;
      SHIFT_2: numerator_shifted = numerator_magnitude << 2;
      SHIFT_9: numerator_shifted = numerator_magnitude << 9;
      SHIFT_DOWN: numerator_shifted = numerator_magnitude >> 1;
      SHIFT_15: numerator_shifted = numerator_magnitude << 15;
      default: numerator_shifted = numerator_magnitude << 17;
    endcase
  end

  // divider: an overflow check, then 17 restoring steps and a rounding half step
  assign divide_shifted = {work_high, work_low[16]};
  assign divide_difference = {1'b0, divide_shifted} - {2'b00, divisor};
  assign quotient_rounded = {1'b0, work_low} + 18'd1;
  assign divide_done = divide_busy && unit_count == DIVIDE_STEPS;

  always_comb begin
    if (divide_overflow || quotient_rounded[17]) begin
      quotient = 17'sd65535;
    end else begin
      quotient = OPERAND'(quotient_rounded[17:1]);
    end
    if (divide_negative) begin
      quotient = -quotient;
    end
  end

  // square root: 22 restoring steps on the radicand in the top of the shift register
  assign root_shifted = {remainder, work_high[33:32]};
  assign root_difference = {1'b0, root_shifted} - {3'b000, root, 2'b01};
  assign root_done = root_busy && unit_count == ROOT_STEPS;
  assign root_saturated = |root[21:16] ? 17'sd65535 : OPERAND'(root);
  assign unit_start = state == SOLVE && phase == 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_high <= '0;
      work_low <= '0;
      divisor <= '0;
      unit_count <= '0;
      divide_busy <= 1'b0;
      root_busy <= 1'b0;
      divide_overflow <= 1'b0;
      divide_negative <= 1'b0;
      root <= '0;
      remainder <= '0;
    end else if (clear) begin
      divide_busy <= 1'b0;
      root_busy <= 1'b0;
      unit_count <= '0;
    end else begin
      if (unit_start && kind == KIND_DIVISOR) begin
        divisor <= step_divisor;
      end
      if (unit_start && kind == KIND_DIVIDE) begin
        work_high <= numerator_shifted[50:17];
        work_low <= numerator_shifted[16:0];
        divide_negative <= accumulator[ACCUMULATOR-1];
        unit_count <= '0;
        divide_busy <= 1'b1;
      end else if (unit_start && kind == KIND_ROOT) begin
        work_high <= step_radicand[WIDE-1:WIDE-34];
        work_low <= {step_radicand[WIDE-35:0], 7'd0};
        root <= '0;
        remainder <= '0;
        unit_count <= '0;
        root_busy <= 1'b1;
      end else if (divide_busy) begin
        if (unit_count == 5'd0) begin
          divide_overflow <= work_high >= divisor;
        end else if (unit_count != DIVIDE_STEPS) begin
          if (divide_difference[35]) begin
            work_high <= divide_shifted[33:0];
            work_low <= {work_low[15:0], 1'b0};
          end else begin
            work_high <= divide_difference[33:0];
            work_low <= {work_low[15:0], 1'b1};
          end
        end
        if (unit_count == DIVIDE_STEPS) begin
          divide_busy <= 1'b0;
        end else begin
          unit_count <= unit_count + 5'd1;
        end
      end else if (root_busy) begin
        if (unit_count == ROOT_STEPS) begin
          root_busy <= 1'b0;
        end else begin
          work_high <= {work_high[31:0], work_low[16:15]};
          work_low <= {work_low[14:0], 2'b00};
          unit_count <= unit_count + 5'd1;
          if (root_difference[26]) begin
            remainder <= root_shifted[23:0];
            root <= {root[20:0], 1'b0};
          end else begin
            remainder <= root_difference[23:0];
            root <= {root[20:0], 1'b1};
          end
        end
      end
    end
  end

  assign active = state != IDLE;

  // step sequencing
  always_comb begin
    case (kind)
      KIND_DIVIDE: step_complete = divide_done;
      KIND_ROOT: step_complete = root_done;
      KIND_STORE: step_complete = phase == 3'd1;
      KIND_DIVISOR: step_complete = phase == 3'd1;
      KIND_MULTIPLY: step_complete = phase == 3'd4;
      KIND_READ: step_complete = 1'b0;
      default: step_complete = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      residual_pass <= 1'b0;
      step <= '0;
      phase <= '0;
      count <= '0;
      order <= '0;
      fit_done <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      residual_pass <= 1'b0;
      step <= '0;
      phase <= '0;
      fit_done <= 1'b0;
    end else begin
      fit_done <= 1'b0;
      case (state)
        IDLE: begin
          if (fit_start) begin
            count <= stored_count;
            order <= config_mode[1:0];
            residual_pass <= 1'b0;
            step <= '0;
            phase <= '0;
            if (stored_count == 10'd0) begin
              fit_done <= 1'b1;
            end else begin
              state <= READ;
            end
          end
        end
        READ: begin
          if (captured_count == count && !slot_active && !product_active && !accumulate_active && !late_active && !late_tail && !square_pending) begin
            state <= SOLVE;
            phase <= '0;
            if (residual_pass) begin
              step <= STEP_RESIDUALS + 7'd1;
            end
          end
        end
        default: begin
          if (phase == 3'd0) begin
            phase <= 3'd1;
          end else if (kind == KIND_DONE) begin
            state <= IDLE;
            fit_done <= 1'b1;
          end else if (kind == KIND_READ) begin
            state <= READ;
            residual_pass <= 1'b1;
          end else if (step_complete) begin
            step <= step + 7'd1;
            phase <= '0;
          end else if (phase != 3'd4) begin
            phase <= phase + 3'd1;
          end
        end
      endcase
    end
  end

  // accumulator of the solve
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (state == SOLVE && kind == KIND_MULTIPLY && phase == 3'd4 && step_lane1) begin
      accumulator <= ACCUMULATOR'(lane1_sum);
    end else if (state == SOLVE && kind == KIND_MULTIPLY && phase == 3'd4) begin
      accumulator <= lane0_sum;
    end
  end

  // solve registers and results
  always_comb begin
    write_enable = 1'b0;
    write_value = accumulator_stored;
    if (state == SOLVE && phase != 3'd0 && kind == KIND_DIVIDE && divide_done) begin
      write_enable = 1'b1;
      write_value = quotient;
    end
    if (state == SOLVE && phase == 3'd1 && kind == KIND_STORE) begin
      write_enable = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_level_i <= '0;
      mean_level_q <= '0;
      mean_y_i <= '0;
      mean_y_q <= '0;
      c_ii <= '0;
      c_qq <= '0;
      c_iq <= '0;
      k_ii <= '0;
      k_iq <= '0;
      k_qi <= '0;
      k_qq <= '0;
      gain_ii <= '0;
      gain_iq <= '0;
      gain_qi <= '0;
      gain_qq <= '0;
      offset_i <= '0;
      offset_q <= '0;
      length_q <= '0;
      gain_imbalance <= '0;
      quadrature_error <= '0;
      evm <= '0;
      offset_i_result <= '0;
      offset_q_result <= '0;
    end else if (clear || (state == IDLE && fit_start)) begin
      gain_imbalance <= '0;
      quadrature_error <= '0;
      evm <= '0;
      offset_i_result <= '0;
      offset_q_result <= '0;
    end else if (write_enable) begin
      case (step_target)
        TARGET_MEAN_LEVEL_I: mean_level_i <= write_value;
        TARGET_MEAN_LEVEL_Q: mean_level_q <= write_value;
        TARGET_MEAN_Y_I: mean_y_i <= write_value;
        TARGET_MEAN_Y_Q: mean_y_q <= write_value;
        TARGET_C_II: c_ii <= write_value;
        TARGET_C_QQ: c_qq <= write_value;
        TARGET_C_IQ: c_iq <= write_value;
        TARGET_K_II: k_ii <= write_value;
        TARGET_K_IQ: k_iq <= write_value;
        TARGET_K_QI: k_qi <= write_value;
        TARGET_K_QQ: k_qq <= write_value;
        TARGET_GAIN_II: gain_ii <= write_value;
        TARGET_GAIN_IQ: gain_iq <= write_value;
        TARGET_GAIN_QI: gain_qi <= write_value;
        TARGET_GAIN_QQ: gain_qq <= write_value;
        TARGET_OFFSET_I: offset_i <= write_value;
        TARGET_OFFSET_Q: offset_q <= write_value;
        TARGET_LENGTH_Q: length_q <= write_value;
        TARGET_GAIN_IMBALANCE: gain_imbalance <= write_value;
        TARGET_QUADRATURE_ERROR: quadrature_error <= write_value;
        TARGET_EVM: evm <= write_value;
        TARGET_OFFSET_I_RESULT: offset_i_result <= write_value;
        default: offset_q_result <= write_value;
      endcase
    end
  end

endmodule
