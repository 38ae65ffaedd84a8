module lms_equalizer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic [31:0]        config_mode,
  input  logic [31:0]        config_slicer_scale,
  input  logic [31:0]        config_eq_step,
  input  logic               rotated_valid,
  input  logic signed [15:0] rotated_i,
  input  logic signed [15:0] rotated_q,
  input  logic               rotated_first,
  input  logic               rotated_last,
  input  logic               rotated_whole,
  input  logic [1:0]         rotated_pass,
  output logic               equalized_valid,
  output logic signed [15:0] equalized_i,
  output logic signed [15:0] equalized_q,
  output logic               equalized_store,
  output logic               equalized_last,
  output logic [1:0]         equalized_pass
);

  localparam int TAP_BITS = 22;
  localparam int TAP_FRACTION = 20;
  localparam int FIR_TAP_BITS = 12;
  localparam int FIR_INPUT_BITS = 14;
  localparam int FIR_FRACTION = 8;
  localparam int SUM_BITS = 30;
  localparam int UPDATE_BITS = 10;
  localparam int UPDATE_INPUT_SHIFT = 6;
  localparam int UPDATE_SHIFT = 6;
  localparam int CENTRE_TAP = 3;

  function automatic logic signed [15:0] saturate(input logic signed [SUM_BITS-FIR_FRACTION-1:0] value);
    if (value > (SUM_BITS-FIR_FRACTION)'(32767)) begin
      return 16'sh7fff;
    end
    if (value < -(SUM_BITS-FIR_FRACTION)'(32768)) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [UPDATE_BITS-1:0] saturate_update(input logic signed [16:0] value);
    if (value > 17'sd511) begin
      return 10'sd511;
    end
    if (value < -17'sd512) begin
      return -10'sd512;
    end
    return value[UPDATE_BITS-1:0];
  endfunction

  // slot schedule: step k is k + 1 cycles after rotated_valid; two symbols overlap in steps 8 to 11
  logic [11:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (clear) begin
      step <= '0;
    end else begin
      step <= {step[10:0], rotated_valid};
    end
  end

  // filter input, the rotated symbol floored to FIR_INPUT_BITS and limited to a symmetric range
  function automatic logic signed [FIR_INPUT_BITS-1:0] filter_input(input logic signed [15:0] value);
    logic signed [FIR_INPUT_BITS-1:0] floored;
    floored = FIR_INPUT_BITS'(value >>> (16 - FIR_INPUT_BITS));
    if (floored == {1'b1, (FIR_INPUT_BITS-1)'(0)}) begin
      return floored + 1'b1;
    end
    return floored;
  endfunction

  logic signed [FIR_INPUT_BITS-1:0] input_i;
  logic signed [FIR_INPUT_BITS-1:0] input_q;

  assign input_i = filter_input(rotated_i);
  assign input_q = filter_input(rotated_q);

  // delay line, newest first; shifts at the end of step 1
  logic signed [FIR_INPUT_BITS-1:0] line_i [8];
  logic signed [FIR_INPUT_BITS-1:0] line_q [8];
  logic [7:0]                       whole_history;
  logic                             shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 1'b0;
    end else begin
      shift <= step[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        line_i[k] <= '0;
        line_q[k] <= '0;
      end
      whole_history <= '0;
    end else if (clear) begin
      for (int k = 0; k < 8; k++) begin
        line_i[k] <= '0;
        line_q[k] <= '0;
      end
      whole_history <= '0;
    end else if (shift) begin
      line_i[0] <= input_i;
      line_q[0] <= input_q;
      for (int k = 1; k < 8; k++) begin
        line_i[k] <= line_i[k-1];
        line_q[k] <= line_q[k-1];
      end
      if (rotated_first) begin
        whole_history <= {7'b0, rotated_whole};
      end else begin
        whole_history <= {whole_history[6:0], rotated_whole};
      end
    end
  end

  // tap ring, one pair per position, turning one position every cycle
  // The filter multipliers read position 0 directly, so no tap select lies in their stage, and
  // an update is added in as its pair moves into position 0, one cycle before the next read.
  logic signed [TAP_BITS-1:0] ring_i [4][2];
  logic signed [TAP_BITS-1:0] ring_q [4][2];
  logic [1:0]                 ring_pair;
  logic [1:0]                 update_pair;

  // direction of the filter
  // Pass 4 runs the other way from pass 3, so at their seam the filter turns round. Its taps stay where
  // they are and tap t reads line position 7 - t instead, which is the same filter with the taps in
  // reverse order. The filter's reads of the next symbol follow step 3 of the last symbol of pass 3, and
  // its update reads keep the direction that the symbol was filtered in. The clock stops in passes 1 and
  // 2, so no turn is taken there.
  logic turned;
  logic update_turned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turned <= 1'b0;
      update_turned <= 1'b0;
    end else if (clear) begin
      turned <= 1'b0;
      update_turned <= 1'b0;
    end else begin
      if (step[0]) begin
        update_turned <= turned;
      end
      if (step[3] && rotated_last && rotated_pass == 2'd2) begin
        turned <= 1'b1;
      end
    end
  end

  function automatic logic [2:0] line_position(input logic [1:0] pair, input int k, input logic reverse);
    return {pair ^ {2{reverse}}, 1'(k) ^ reverse};
  endfunction

  // filter operands, the pair that reaches position 0 next, used in steps 0 to 3
  // Each multiplier has its own operand register, so that no Booth select line drives two
  // multipliers, and the second copy holds the negated input. The operands are fetched from the
  // delay line a cycle ahead, so that the negation is the only logic before them. Until the
  // shift at the end of step 1 the newest symbol is still at the line's input.
  logic                             next_before_shift;
  logic [1:0]                       fetch_pair;
  logic signed [FIR_INPUT_BITS-1:0] fetch_i [2];
  logic signed [FIR_INPUT_BITS-1:0] fetch_q [2];
  logic signed [FIR_INPUT_BITS-1:0] fir_x_i [2];
  logic signed [FIR_INPUT_BITS-1:0] fir_x_q [2];
  logic signed [FIR_INPUT_BITS-1:0] negated_x_i [2];
  logic signed [FIR_INPUT_BITS-1:0] negated_x_q [2];

  assign next_before_shift = rotated_valid || step[0] || step[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        fetch_i[k] <= '0;
        fetch_q[k] <= '0;
        fir_x_i[k] <= '0;
        fir_x_q[k] <= '0;
        negated_x_i[k] <= '0;
        negated_x_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (!next_before_shift) begin
          fetch_i[k] <= line_i[line_position(fetch_pair, k, turned)];
          fetch_q[k] <= line_q[line_position(fetch_pair, k, turned)];
        end else if (line_position(fetch_pair, k, turned) == 3'd0) begin
          fetch_i[k] <= input_i;
          fetch_q[k] <= input_q;
        end else begin
          fetch_i[k] <= line_i[line_position(fetch_pair, k, turned) - 3'd1];
          fetch_q[k] <= line_q[line_position(fetch_pair, k, turned) - 3'd1];
        end
        fir_x_i[k] <= fetch_i[k];
        fir_x_q[k] <= fetch_q[k];
        negated_x_i[k] <= -fetch_i[k];
        negated_x_q[k] <= -fetch_q[k];
      end
    end
  end

  // filter products, used in steps 1 to 4
  logic signed [FIR_TAP_BITS-1:0]                fir_w_i [2];
  logic signed [FIR_TAP_BITS-1:0]                fir_w_q [2];
  logic signed [FIR_INPUT_BITS+FIR_TAP_BITS-1:0] fir_product_ii [2];
  logic signed [FIR_INPUT_BITS+FIR_TAP_BITS-1:0] fir_product_negated_qq [2];
  logic signed [FIR_INPUT_BITS+FIR_TAP_BITS-1:0] fir_product_negated_iq [2];
  logic signed [FIR_INPUT_BITS+FIR_TAP_BITS-1:0] fir_product_qi [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      fir_w_i[k] = ring_i[0][k][TAP_BITS-1 -: FIR_TAP_BITS];
      fir_w_q[k] = ring_q[0][k][TAP_BITS-1 -: FIR_TAP_BITS];
    end
  end

  logic signed [FIR_INPUT_BITS+FIR_TAP_BITS-1:0] fir_next_ii [2];
  logic signed [FIR_INPUT_BITS+FIR_TAP_BITS-1:0] fir_next_negated_qq [2];
  logic signed [FIR_INPUT_BITS+FIR_TAP_BITS-1:0] fir_next_negated_iq [2];
  logic signed [FIR_INPUT_BITS+FIR_TAP_BITS-1:0] fir_next_qi [2];

  for (genvar k = 0; k < 2; k++) begin : gen_fir_multiplier
    signed_multiplier #(
      .A_WIDTH (FIR_TAP_BITS),
      .B_WIDTH (FIR_INPUT_BITS)
    ) u_ii (
      .a       (fir_w_i[k]),
      .b       (fir_x_i[k]),
      .product (fir_next_ii[k])
    );

    signed_multiplier #(
      .A_WIDTH (FIR_TAP_BITS),
      .B_WIDTH (FIR_INPUT_BITS)
    ) u_negated_qq (
      .a       (fir_w_q[k]),
      .b       (negated_x_q[k]),
      .product (fir_next_negated_qq[k])
    );

    signed_multiplier #(
      .A_WIDTH (FIR_TAP_BITS),
      .B_WIDTH (FIR_INPUT_BITS)
    ) u_negated_iq (
      .a       (fir_w_q[k]),
      .b       (negated_x_i[k]),
      .product (fir_next_negated_iq[k])
    );

    signed_multiplier #(
      .A_WIDTH (FIR_TAP_BITS),
      .B_WIDTH (FIR_INPUT_BITS)
    ) u_qi (
      .a       (fir_w_i[k]),
      .b       (fir_x_q[k]),
      .product (fir_next_qi[k])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        fir_product_ii[k] <= '0;
        fir_product_negated_qq[k] <= '0;
        fir_product_negated_iq[k] <= '0;
        fir_product_qi[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        fir_product_ii[k] <= fir_next_ii[k];
        fir_product_negated_qq[k] <= fir_next_negated_qq[k];
        fir_product_negated_iq[k] <= fir_next_negated_iq[k];
        fir_product_qi[k] <= fir_next_qi[k];
      end
    end
  end

  // carry-save accumulation, started in step 1 and used in steps 2 to 4
  // The products of a step are added without a carry chain, and the one carry-propagate add is
  // left to step 5. The negated products of the Q rail enter inverted, and their eight ones are
  // in the start value.
  function automatic logic [2*SUM_BITS-1:0] compress(input logic [SUM_BITS-1:0] a, input logic [SUM_BITS-1:0] b,
                                                     input logic [SUM_BITS-1:0] c);
    logic [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [2*SUM_BITS-1:0] compress_six(input logic [SUM_BITS-1:0] a, input logic [SUM_BITS-1:0] b,
                                                         input logic [SUM_BITS-1:0] c, input logic [SUM_BITS-1:0] d,
                                                         input logic [SUM_BITS-1:0] e, input logic [SUM_BITS-1:0] f);
    logic [2*SUM_BITS-1:0] first;
    logic [2*SUM_BITS-1:0] second;
    logic [2*SUM_BITS-1:0] third;
    first = compress(a, b, c);
    second = compress(d, e, f);
    third = compress(first[SUM_BITS-1:0], first[2*SUM_BITS-1:SUM_BITS], second[SUM_BITS-1:0]);
    return compress(third[SUM_BITS-1:0], third[2*SUM_BITS-1:SUM_BITS], second[2*SUM_BITS-1:SUM_BITS]);
  endfunction

  logic [SUM_BITS-1:0]   accumulator_sum_i;
  logic [SUM_BITS-1:0]   accumulator_carry_i;
  logic [SUM_BITS-1:0]   accumulator_sum_q;
  logic [SUM_BITS-1:0]   accumulator_carry_q;
  logic [2*SUM_BITS-1:0] compressed_i;
  logic [2*SUM_BITS-1:0] compressed_q;
  logic                  start;

  // The start is a flop of its own, apart from the line's shift enable, since each loads over a
  // hundred flops. Loading it on clear as well keeps synthesis from merging the two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= step[0] || clear;
    end
  end

  assign compressed_i = compress_six(accumulator_sum_i, accumulator_carry_i,
                                     SUM_BITS'(fir_product_ii[0]), SUM_BITS'(fir_product_negated_qq[0]),
                                     SUM_BITS'(fir_product_ii[1]), SUM_BITS'(fir_product_negated_qq[1]));
  assign compressed_q = compress_six(accumulator_sum_q, accumulator_carry_q,
                                     ~SUM_BITS'(fir_product_negated_iq[0]), SUM_BITS'(fir_product_qi[0]),
                                     ~SUM_BITS'(fir_product_negated_iq[1]), SUM_BITS'(fir_product_qi[1]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_sum_i <= '0;
      accumulator_carry_i <= '0;
      accumulator_sum_q <= '0;
      accumulator_carry_q <= '0;
    end else if (start) begin
      accumulator_sum_i <= SUM_BITS'(1 << (FIR_FRACTION - 1));
      accumulator_carry_i <= '0;
      accumulator_sum_q <= SUM_BITS'((1 << (FIR_FRACTION - 1)) + 8);
      accumulator_carry_q <= '0;
    end else begin
      {accumulator_carry_i, accumulator_sum_i} <= compressed_i;
      {accumulator_carry_q, accumulator_sum_q} <= compressed_q;
    end
  end

  // final sum and rounding in step 5
  logic signed [SUM_BITS-1:0]              total_i;
  logic signed [SUM_BITS-1:0]              total_q;
  logic signed [SUM_BITS-FIR_FRACTION-1:0] output_i;
  logic signed [SUM_BITS-FIR_FRACTION-1:0] output_q;
  logic                                    output_store;
  logic                                    output_window;

  prefix_adder #(
    .WIDTH (SUM_BITS)
  ) u_total_i (
    .a        (compressed_i[SUM_BITS-1:0]),
    .b        (compressed_i[2*SUM_BITS-1:SUM_BITS]),
    .carry_in (1'b0),
    .sum      (total_i)
  );

  prefix_adder #(
    .WIDTH (SUM_BITS)
  ) u_total_q (
    .a        (compressed_q[SUM_BITS-1:0]),
    .b        (compressed_q[2*SUM_BITS-1:SUM_BITS]),
    .carry_in (1'b0),
    .sum      (total_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_i <= '0;
      output_q <= '0;
      output_store <= 1'b0;
      output_window <= 1'b0;
    end else if (step[5]) begin
      output_i <= total_i[SUM_BITS-1:FIR_FRACTION];
      output_q <= total_q[SUM_BITS-1:FIR_FRACTION];
      output_store <= (rotated_pass == 2'd3) && (&whole_history);
      output_window <= &whole_history;
    end
  end

  // saturated output in step 6, beside the error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      equalized_valid <= 1'b0;
      equalized_i <= '0;
      equalized_q <= '0;
      equalized_store <= 1'b0;
      equalized_last <= 1'b0;
      equalized_pass <= '0;
    end else begin
      equalized_valid <= step[6] && !clear;
      if (step[6]) begin
        equalized_i <= saturate(output_i);
        equalized_q <= saturate(output_q);
        equalized_store <= output_store;
        equalized_last <= rotated_last;
        equalized_pass <= rotated_pass;
      end
    end
  end

  // slicer constants; the configuration is stable while a measurement runs
  // Bits that always equal another constant's bit have no flop of their own. The mask's top bit is the
  // centre's, bit 0 of both outer points is the centre's bit 0 (the outer level is odd), and the clamp
  // mask's bits from 15 up equal the cell mask's bit 0, as its shift is a 4-bit sum.
  logic [14:0]                      cell_mask;
  logic [15:0]                      cell_centre;
  logic [16:1]                      outer_point;
  logic [16:1]                      negative_outer_point;
  logic [14:0]                      clamp_mask;
  logic [16:0]                      outer_level;
  logic [16:0]                      shifted_outer_level;
  logic [16:0]                      negated_outer_level;
  logic [SUM_BITS-FIR_FRACTION-1:0] clamp_word;

  assign outer_level = 17'((5'd2 << config_mode[1:0]) - 5'd1);
  assign shifted_outer_level = outer_level << config_slicer_scale[3:0];
  assign negated_outer_level = -shifted_outer_level;
  assign clamp_word = ~((SUM_BITS-FIR_FRACTION)'(1) << (config_slicer_scale[3:0] + 4'(config_mode[1:0]) + 4'd1))
                      + (SUM_BITS-FIR_FRACTION)'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_mask <= '0;
      cell_centre <= '0;
      outer_point <= '0;
      negative_outer_point <= '0;
      clamp_mask <= '0;
    end else begin
      cell_mask <= 15'((17'd2 << config_slicer_scale[3:0]) - 17'd1);
      cell_centre <= 16'(17'd1 << config_slicer_scale[3:0]);
      outer_point <= shifted_outer_level[16:1];
      negative_outer_point <= negated_outer_level[16:1];
      clamp_mask <= clamp_word[14:0];
    end
  end

  // whole slicer constants
  logic [15:0]                      slicer_mask;
  logic [16:0]                      slicer_centre;
  logic [16:0]                      slicer_outer;
  logic [16:0]                      slicer_negative_outer;
  logic [SUM_BITS-FIR_FRACTION-1:0] slicer_clamp;

  assign slicer_mask = {cell_centre[15], cell_mask};
  assign slicer_centre = {1'b0, cell_centre};
  assign slicer_outer = {outer_point, cell_centre[0]};
  assign slicer_negative_outer = {negative_outer_point, cell_centre[0]};
  assign slicer_clamp = {{(SUM_BITS-FIR_FRACTION-15){cell_mask[0]}}, clamp_mask};

  // error in step 6, the decision of the saturated output less that output
  // The decision cell is found from the unsaturated sum: inside the outer levels the error is
  // 2^SCALE less the sum modulo 2^(SCALE+1), and beyond them the outer point less the saturated
  // sum. The differences are formed side by side and selected afterwards, which keeps the
  // slicer's barrel shift and compare-select out of the loop.
  function automatic logic signed [16:0] slicer_error(input logic signed [SUM_BITS-FIR_FRACTION-1:0] value,
                                                       input logic [15:0] mask, input logic [16:0] centre,
                                                       input logic [16:0] outer, input logic [16:0] negative_outer,
                                                       input logic [SUM_BITS-FIR_FRACTION-1:0] clamp);
    logic        negative;
    logic        beyond;
    logic        over;
    logic [16:0] sample;
    logic [16:0] interior;
    logic [16:0] above;
    logic [16:0] below;
    logic [16:0] above_limit;
    logic [16:0] below_limit;
    negative = value[SUM_BITS-FIR_FRACTION-1];
    beyond = negative ? |(~value & clamp) : |(value & clamp);
    over = negative ? !(&value[SUM_BITS-FIR_FRACTION-2:15]) : |value[SUM_BITS-FIR_FRACTION-2:15];
    sample = {value[15], value[15:0]};
    interior = centre - {1'b0, value[15:0] & mask};
    above = outer - sample;
    below = negative_outer - sample;
    above_limit = outer - 17'h07fff;
    below_limit = negative_outer + 17'h08000;
    if (!beyond) begin
      return interior;
    end
    if (negative) begin
      return over ? below_limit : below;
    end
    return over ? above_limit : above;
  endfunction

  logic signed [16:0]            error_i;
  logic signed [16:0]            error_q;
  logic signed [UPDATE_BITS-1:0] update_error_i;
  logic signed [UPDATE_BITS-1:0] update_error_q;
  logic                          adapt;

  assign error_i = slicer_error(output_i, slicer_mask, slicer_centre, slicer_outer, slicer_negative_outer, slicer_clamp) >>> config_eq_step[2:0];
  assign error_q = slicer_error(output_q, slicer_mask, slicer_centre, slicer_outer, slicer_negative_outer, slicer_clamp) >>> config_eq_step[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_error_i <= '0;
      update_error_q <= '0;
      adapt <= 1'b0;
    end else if (clear) begin
      adapt <= 1'b0;
    end else if (step[6]) begin
      update_error_i <= saturate_update(error_i);
      update_error_q <= saturate_update(error_q);
      adapt <= rotated_pass[1] && output_window;
    end
  end

  // update operands, the pairs in the order the filter read them, used in steps 6 to 9
  // As in the filter, each multiplier has its own sample register, the second copy negated, and
  // the sample is limited to -511 so that its negation fits.
  function automatic logic signed [UPDATE_BITS-1:0] update_input(input logic signed [FIR_INPUT_BITS-1:0] value);
    logic signed [UPDATE_BITS-1:0] floored;
    floored = UPDATE_BITS'(value >>> (UPDATE_INPUT_SHIFT - 16 + FIR_INPUT_BITS));
    if (floored == {1'b1, (UPDATE_BITS-1)'(0)}) begin
      return floored + 1'b1;
    end
    return floored;
  endfunction

  logic signed [UPDATE_BITS-1:0] update_x_i [2];
  logic signed [UPDATE_BITS-1:0] update_x_q [2];
  logic signed [UPDATE_BITS-1:0] negated_update_x_i [2];
  logic signed [UPDATE_BITS-1:0] negated_update_x_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        update_x_i[k] <= '0;
        update_x_q[k] <= '0;
        negated_update_x_i[k] <= '0;
        negated_update_x_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        update_x_i[k] <= update_input(line_i[line_position(update_pair, k, update_turned)]);
        update_x_q[k] <= update_input(line_q[line_position(update_pair, k, update_turned)]);
        negated_update_x_i[k] <= -update_input(line_i[line_position(update_pair, k, update_turned)]);
        negated_update_x_q[k] <= -update_input(line_q[line_position(update_pair, k, update_turned)]);
      end
    end
  end

  // update products, e times conj(x), used in steps 7 to 10
  logic signed [19:0] update_product_ii [2];
  logic signed [19:0] update_product_qq [2];
  logic signed [19:0] update_product_negated_qi [2];
  logic signed [19:0] update_product_negated_iq [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        update_product_ii[k] <= '0;
        update_product_qq[k] <= '0;
        update_product_negated_qi[k] <= '0;
        update_product_negated_iq[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        update_product_ii[k] <= update_error_i * update_x_i[k];
        update_product_qq[k] <= update_error_q * update_x_q[k];
        update_product_negated_qi[k] <= update_error_q * negated_update_x_i[k];
        update_product_negated_iq[k] <= update_error_i * negated_update_x_q[k];
      end
    end
  end

  // add into the taps in steps 8 to 11 as each pair moves into position 0
  localparam int WIDE_TAP_BITS = TAP_BITS + UPDATE_SHIFT;

  logic                            write;
  logic signed [WIDE_TAP_BITS-1:0] wide_tap_i [2];
  logic signed [WIDE_TAP_BITS-1:0] wide_tap_q [2];

  assign write = adapt && (|step[11:8]);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      wide_tap_i[k] = {ring_i[1][k], UPDATE_SHIFT'(32)} + WIDE_TAP_BITS'(update_product_ii[k]) + WIDE_TAP_BITS'(update_product_qq[k]);
      wide_tap_q[k] = {ring_q[1][k], UPDATE_SHIFT'(32)} + WIDE_TAP_BITS'(update_product_negated_iq[k]) - WIDE_TAP_BITS'(update_product_negated_qi[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 2; k++) begin
          ring_i[p][k] <= (2 * p + k == CENTRE_TAP) ? TAP_BITS'(1 << TAP_FRACTION) : '0;
          ring_q[p][k] <= '0;
        end
      end
      ring_pair <= '0;
      fetch_pair <= 2'd2;
      update_pair <= 2'd3;
    end else if (clear) begin
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 2; k++) begin
          ring_i[p][k] <= (2 * p + k == CENTRE_TAP) ? TAP_BITS'(1 << TAP_FRACTION) : '0;
          ring_q[p][k] <= '0;
        end
      end
      ring_pair <= '0;
      fetch_pair <= 2'd2;
      update_pair <= 2'd3;
    end else begin
      for (int k = 0; k < 2; k++) begin
        ring_i[0][k] <= write ? wide_tap_i[k][WIDE_TAP_BITS-1:UPDATE_SHIFT] : ring_i[1][k];
        ring_q[0][k] <= write ? wide_tap_q[k][WIDE_TAP_BITS-1:UPDATE_SHIFT] : ring_q[1][k];
        ring_i[1][k] <= ring_i[2][k];
        ring_q[1][k] <= ring_q[2][k];
        ring_i[2][k] <= ring_i[3][k];
        ring_q[2][k] <= ring_q[3][k];
        ring_i[3][k] <= ring_i[0][k];
        ring_q[3][k] <= ring_q[0][k];
      end
      ring_pair <= ring_pair + 2'd1;
      fetch_pair <= fetch_pair + 2'd1;
      update_pair <= update_pair + 2'd1;
    end
  end

  // loop latency: every tap pair is written before the next symbol's filter reads it
  logic [3:0] pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (clear) begin
      pending <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (step[6] && rotated_pass[1] && output_window) begin
          pending[p] <= 1'b1;
        end else if (write && (ring_pair + 2'd1 == 2'(p))) begin
          pending[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && (|step[4:1])) begin
      assert (!pending[ring_pair]);
    end
    if (rst_n && write) begin
      assert (pending[ring_pair + 2'd1]);
      assert (rotated_pass[1]);
    end
  end

endmodule
