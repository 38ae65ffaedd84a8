module carrier_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic [31:0]        config_mode,
  input  logic [31:0]        config_slicer_scale,
  input  logic [31:0]        config_carrier_freq,
  input  logic [31:0]        config_carrier_gain,
  input  logic               symbol_valid,
  input  logic signed [15:0] symbol_i,
  input  logic signed [15:0] symbol_q,
  input  logic               symbol_first,
  input  logic               symbol_last,
  input  logic               symbol_whole,
  input  logic [1:0]         symbol_pass,
  input  logic [1:0]         seam_folds,
  output logic               rotated_valid,
  output logic signed [15:0] rotated_i,
  output logic signed [15:0] rotated_q,
  output logic               rotated_first,
  output logic               rotated_last,
  output logic               rotated_whole,
  output logic [1:0]         rotated_pass,
  output logic [31:0]        carrier_frequency_estimate
);

  localparam int TABLE_BITS = 10;
  localparam int INDEX_BITS = TABLE_BITS - 3;
  localparam int TABLE_FRACTION = 10;
  localparam int ROTATOR_SHIFT = TABLE_FRACTION - 1;
  localparam int COUNT_BITS = 11;
  localparam int PHASE_ONLY_SYMBOLS = 128;
  localparam int DETECTOR_SHIFT = 4;

  // tables as flat vectors with entry 0 at the top, since Icarus reads no array parameters
  localparam int TABLE_ENTRIES = 1 << INDEX_BITS;

  // first octant, round(1023 cos) and round(1023 sin) at the centre of each phase step
  localparam logic [10 * TABLE_ENTRIES - 1:0] COSINE = {
    10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1022, 10'd1022, 10'd1022,
    10'd1022, 10'd1021, 10'd1021, 10'd1020, 10'd1020, 10'd1019, 10'd1019, 10'd1018,
    10'd1018, 10'd1017, 10'd1016, 10'd1016, 10'd1015, 10'd1014, 10'd1013, 10'd1012,
    10'd1011, 10'd1011, 10'd1010, 10'd1008, 10'd1007, 10'd1006, 10'd1005, 10'd1004,
    10'd1003, 10'd1001, 10'd1000, 10'd999, 10'd997, 10'd996, 10'd995, 10'd993,
    10'd992, 10'd990, 10'd988, 10'd987, 10'd985, 10'd983, 10'd982, 10'd980,
    10'd978, 10'd976, 10'd974, 10'd972, 10'd970, 10'd968, 10'd966, 10'd964,
    10'd962, 10'd960, 10'd958, 10'd956, 10'd953, 10'd951, 10'd949, 10'd946,
    10'd944, 10'd941, 10'd939, 10'd937, 10'd934, 10'd931, 10'd929, 10'd926,
    10'd923, 10'd921, 10'd918, 10'd915, 10'd912, 10'd909, 10'd907, 10'd904,
    10'd901, 10'd898, 10'd895, 10'd892, 10'd889, 10'd885, 10'd882, 10'd879,
    10'd876, 10'd873, 10'd869, 10'd866, 10'd863, 10'd859, 10'd856, 10'd852,
    10'd849, 10'd845, 10'd842, 10'd838, 10'd835, 10'd831, 10'd827, 10'd824,
    10'd820, 10'd816, 10'd812, 10'd808, 10'd805, 10'd801, 10'd797, 10'd793,
    10'd789, 10'd785, 10'd781, 10'd777, 10'd773, 10'd768, 10'd764, 10'd760,
    10'd756, 10'd752, 10'd747, 10'd743, 10'd739, 10'd734, 10'd730, 10'd726
  };
  localparam logic [10 * TABLE_ENTRIES - 1:0] SINE = {
    10'd3, 10'd9, 10'd16, 10'd22, 10'd28, 10'd35, 10'd41, 10'd47,
    10'd53, 10'd60, 10'd66, 10'd72, 10'd78, 10'd85, 10'd91, 10'd97,
    10'd103, 10'd110, 10'd116, 10'd122, 10'd128, 10'd135, 10'd141, 10'd147,
    10'd153, 10'd159, 10'd166, 10'd172, 10'd178, 10'd184, 10'd190, 10'd196,
    10'd203, 10'd209, 10'd215, 10'd221, 10'd227, 10'd233, 10'd239, 10'd246,
    10'd252, 10'd258, 10'd264, 10'd270, 10'd276, 10'd282, 10'd288, 10'd294,
    10'd300, 10'd306, 10'd312, 10'd318, 10'd324, 10'd330, 10'd336, 10'd342,
    10'd348, 10'd353, 10'd359, 10'd365, 10'd371, 10'd377, 10'd383, 10'd389,
    10'd394, 10'd400, 10'd406, 10'd412, 10'd417, 10'd423, 10'd429, 10'd435,
    10'd440, 10'd446, 10'd452, 10'd457, 10'd463, 10'd468, 10'd474, 10'd479,
    10'd485, 10'd491, 10'd496, 10'd502, 10'd507, 10'd512, 10'd518, 10'd523,
    10'd529, 10'd534, 10'd539, 10'd545, 10'd550, 10'd555, 10'd560, 10'd566,
    10'd571, 10'd576, 10'd581, 10'd586, 10'd592, 10'd597, 10'd602, 10'd607,
    10'd612, 10'd617, 10'd622, 10'd627, 10'd632, 10'd637, 10'd642, 10'd647,
    10'd651, 10'd656, 10'd661, 10'd666, 10'd671, 10'd675, 10'd680, 10'd685,
    10'd689, 10'd694, 10'd699, 10'd703, 10'd708, 10'd712, 10'd717, 10'd721
  };

  // ring threshold on max + min / 2, in quarters of the level unit
  localparam logic [27:0] RING_THRESHOLD = {7'd0, 7'd14, 7'd34, 7'd82};

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -19'sd32768) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  // configuration fields
  logic [1:0] order;
  logic [3:0] scale;
  logic [3:0] proportional_shift;
  logic [3:0] integral_shift;
  logic [3:0] acquisition_proportional_shift;
  logic [3:0] acquisition_integral_shift;
  logic [4:0] outer_level;

  assign order = config_mode[1:0];
  assign scale = config_slicer_scale[3:0];
  assign proportional_shift = config_carrier_gain[3:0];
  assign integral_shift = config_carrier_gain[11:8];
  assign acquisition_proportional_shift = config_carrier_gain[19:16];
  assign acquisition_integral_shift = config_carrier_gain[27:24];
  assign outer_level = (5'd2 << order) - 5'd1;

  // ring threshold in symbol units, as 2^17 less the threshold
  // The configuration is stable while a measurement runs, so the threshold is registered to keep
  // the barrel shift out of the slicer stage, and the ring test then needs only a carry out.
  logic [17:0] threshold_complement;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_complement <= '0;
    end else begin
      threshold_complement <= 18'h20000 - 18'((23'(RING_THRESHOLD[7 * (3 - int'(order)) +: 7]) << scale) >> 2);
    end
  end

  // stage valid bits, stage k is k cycles after symbol_valid
  logic [7:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], symbol_valid};
    end
  end

  // oscillator state
  logic [31:0] phase;
  logic [31:0] frequency;
  logic [31:0] base;

  // table stage
  logic [2:0]            octant;
  logic [INDEX_BITS-1:0] table_index;
  logic [9:0]            table_cosine;
  logic [9:0]            table_sine;
  logic [2:0]            table_octant;

  assign octant = phase[31:29];
  assign table_index = octant[0] ? ~phase[28 -: INDEX_BITS] : phase[28 -: INDEX_BITS];

  // row of the entry in the flat tables, counted from the bottom
  // The select is a plain multiple of the row, which synthesis maps to a multiplexer rather than a shifter.
  logic [INDEX_BITS-1:0] table_row;
  assign table_row = ~table_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_cosine <= '0;
      table_sine <= '0;
      table_octant <= '0;
    end else begin
      table_cosine <= COSINE[10 * table_row +: 10];
      table_sine <= SINE[10 * table_row +: 10];
      table_octant <= octant;
    end
  end

  // octant symmetry
  logic               swap;
  logic               negate_cosine;
  logic               negate_sine;
  logic signed [10:0] cosine_magnitude;
  logic signed [10:0] sine_magnitude;
  logic signed [10:0] next_cosine;
  logic signed [10:0] next_sine;

  assign swap = table_octant[0] ^ table_octant[1];
  assign negate_cosine = table_octant[2] ^ table_octant[1];
  assign negate_sine = table_octant[2];
  assign cosine_magnitude = swap ? {1'b0, table_sine} : {1'b0, table_cosine};
  assign sine_magnitude = swap ? {1'b0, table_cosine} : {1'b0, table_sine};
  assign next_cosine = negate_cosine ? -cosine_magnitude : cosine_magnitude;
  assign next_sine = negate_sine ? -sine_magnitude : sine_magnitude;

  // symbol flags and count since the seam
  logic                  first;
  logic                  last;
  logic                  whole;
  logic [1:0]            pass;
  logic [COUNT_BITS-1:0] count;
  logic [7:0]            whole_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      last <= 1'b0;
      whole <= 1'b0;
      pass <= '0;
      count <= '0;
      whole_history <= '0;
    end else if (clear) begin
      first <= 1'b0;
      last <= 1'b0;
      whole <= 1'b0;
      pass <= '0;
      count <= '0;
      whole_history <= '0;
    end else if (symbol_valid) begin
      first <= symbol_first;
      last <= symbol_last;
      whole <= symbol_whole;
      pass <= symbol_pass;
      if (symbol_first) begin
        count <= COUNT_BITS'(1);
        whole_history <= {7'b0, symbol_whole};
      end else begin
        if (count != '1) begin
          count <= count + 1'b1;
        end
        whole_history <= {whole_history[6:0], symbol_whole};
      end
    end
  end

  // loop mode of this symbol, registered in stage 1
  logic       ring_only;
  logic       acquiring;
  logic       phase_only;
  logic       update;
  logic [3:0] step_proportional_shift;
  logic [3:0] step_integral_shift;
  logic       acquiring_pass;

  assign acquiring_pass = pass == 2'd0 || pass == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_only <= 1'b0;
      acquiring <= 1'b0;
      phase_only <= 1'b0;
      update <= 1'b0;
      step_proportional_shift <= '0;
      step_integral_shift <= '0;
    end else if (stage_valid[1]) begin
      ring_only <= pass == 2'd0;
      acquiring <= acquiring_pass;
      phase_only <= (pass == 2'd0) && (count <= COUNT_BITS'(PHASE_ONLY_SYMBOLS));
      update <= &whole_history;
      if (acquiring_pass) begin
        step_proportional_shift <= acquisition_proportional_shift;
        step_integral_shift <= acquisition_integral_shift;
      end else begin
        step_proportional_shift <= proportional_shift;
        step_integral_shift <= integral_shift;
      end
    end
  end

  // rotator input
  // Three products c (h_i + h_q), h_q (s - c) and h_i (c + s) of the halved symbol h give the
  // rotation, so that no operand register drives two multipliers.
  logic signed [15:0] operand_sum;
  logic signed [10:0] operand_cosine;
  logic signed [14:0] operand_q;
  logic signed [11:0] operand_difference;
  logic signed [14:0] operand_i;
  logic signed [11:0] operand_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_sum <= '0;
      operand_cosine <= '0;
      operand_q <= '0;
      operand_difference <= '0;
      operand_i <= '0;
      operand_total <= '0;
    end else if (symbol_valid) begin
      operand_sum <= 16'(symbol_i >>> 1) + 16'(symbol_q >>> 1);
      operand_cosine <= next_cosine;
      operand_q <= 15'(symbol_q >>> 1);
      operand_difference <= 12'(next_sine) - 12'(next_cosine);
      operand_i <= 15'(symbol_i >>> 1);
      operand_total <= 12'(next_cosine) + 12'(next_sine);
    end
  end

  // rotator products
  logic signed [26:0] product_common;
  logic signed [26:0] product_q;
  logic signed [26:0] product_i;
  logic signed [26:0] product_common_next;
  logic signed [26:0] product_q_next;
  logic signed [26:0] product_i_next;

  signed_multiplier #(
    .A_WIDTH (11),
    .B_WIDTH (16)
  ) u_product_common (
    .a       (operand_cosine),
    .b       (operand_sum),
    .product (product_common_next)
  );

  signed_multiplier #(
    .A_WIDTH (12),
    .B_WIDTH (15)
  ) u_product_q (
    .a       (operand_difference),
    .b       (operand_q),
    .product (product_q_next)
  );

  signed_multiplier #(
    .A_WIDTH (12),
    .B_WIDTH (15)
  ) u_product_i (
    .a       (operand_total),
    .b       (operand_i),
    .product (product_i_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_common <= '0;
      product_q <= '0;
      product_i <= '0;
    end else begin
      product_common <= product_common_next;
      product_q <= product_q_next;
      product_i <= product_i_next;
    end
  end

  // rotator sums
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;

  // three terms to two, then one carry-propagate sum each
  // The subtraction of product_i adds its inverse and a carry in.
  logic [27:0] common_wide;
  logic [27:0] addend_i;
  logic [27:0] addend_q;
  logic [27:0] compressed_sum_i;
  logic [27:0] compressed_carry_i;
  logic [27:0] compressed_sum_q;
  logic [27:0] compressed_carry_q;

  assign common_wide = 28'(product_common);
  assign addend_i = 28'(product_q);
  assign addend_q = ~28'(product_i);
  assign compressed_sum_i = common_wide ^ addend_i ^ 28'd256;
  assign compressed_carry_i = ((common_wide & addend_i) | ((common_wide | addend_i) & 28'd256)) << 1;
  assign compressed_sum_q = common_wide ^ addend_q ^ 28'd256;
  assign compressed_carry_q = ((common_wide & addend_q) | ((common_wide | addend_q) & 28'd256)) << 1;

  prefix_adder #(
    .WIDTH (28)
  ) u_sum_i (
    .a        (compressed_sum_i),
    .b        (compressed_carry_i),
    .carry_in (1'b0),
    .sum      (sum_i)
  );

  prefix_adder #(
    .WIDTH (28)
  ) u_sum_q (
    .a        (compressed_sum_q),
    .b        (compressed_carry_q),
    .carry_in (1'b1),
    .sum      (sum_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
      rotated_i <= '0;
      rotated_q <= '0;
      rotated_first <= 1'b0;
      rotated_last <= 1'b0;
      rotated_whole <= 1'b0;
      rotated_pass <= '0;
    end else begin
      rotated_valid <= stage_valid[2] && !clear;
      if (stage_valid[2]) begin
        rotated_i <= saturate(19'(sum_i >>> ROTATOR_SHIFT));
        rotated_q <= saturate(19'(sum_q >>> ROTATOR_SHIFT));
        rotated_first <= first;
        rotated_last <= last;
        rotated_whole <= whole;
        rotated_pass <= pass;
      end
    end
  end

  // slicer and ring detection
  logic signed [4:0] level_i;
  logic signed [4:0] level_q;
  logic [14:0]       magnitude_i;
  logic [14:0]       magnitude_q;
  logic              ring;

  symbol_slicer slicer (
    .order      (order),
    .scale      (scale),
    .value_i    (rotated_i),
    .value_q    (rotated_q),
    .decision_i (),
    .decision_q (),
    .level_i    (level_i),
    .level_q    (level_q)
  );

  // max + min / 2 reaches the threshold exactly when either rail plus half the other does,
  // so the two tests run side by side without a compare-select
  logic [17:0] ring_sum_i;
  logic [17:0] ring_sum_q;

  assign magnitude_i = rotated_i[15] ? ~rotated_i[14:0] : rotated_i[14:0];
  assign magnitude_q = rotated_q[15] ? ~rotated_q[14:0] : rotated_q[14:0];
  assign ring_sum_i = 18'(magnitude_i) + 18'(magnitude_q >> 1) + threshold_complement;
  assign ring_sum_q = 18'(magnitude_q) + 18'(magnitude_i >> 1) + threshold_complement;
  assign ring = ring_sum_i[17] || ring_sum_q[17];

  // position of each rail in its slicer cell, as the two bits below the cell index
  logic [16:0] cell_position_i;
  logic [16:0] cell_position_q;
  logic        outer;

  assign cell_position_i = {rotated_i, 1'b0} >> scale;
  assign cell_position_q = {rotated_q, 1'b0} >> scale;
  assign outer = cell_position_i[1] == cell_position_i[0] || cell_position_q[1] == cell_position_q[0];

  // detector reference; pass 1 takes the ring symbols' quadrant corners alone, and pass 2
  // adds them to the full decisions
  // Pass 2 adds a corner only where the sample lies in the outer quarters of its slicer cell on either
  // rail. Near lock the ring symbols sit near their decisions, and a corner off the diagonal would turn
  // their reference by up to 4.6 degrees and kick the loop at the acquisition shifts.
  logic signed [5:0] corner_i;
  logic signed [5:0] corner_q;
  logic signed [5:0] reference_i;
  logic signed [5:0] reference_q;

  assign corner_i = !ring ? 6'sd0 : rotated_i[15] ? -6'(outer_level) : 6'(outer_level);
  assign corner_q = !ring ? 6'sd0 : rotated_q[15] ? -6'(outer_level) : 6'(outer_level);

  always_comb begin
    reference_i = 6'(level_i);
    reference_q = 6'(level_q);
    if (ring_only) begin
      reference_i = corner_i;
      reference_q = corner_q;
    end else if (acquiring && outer) begin
      reference_i = 6'(level_i) + corner_i;
      reference_q = 6'(level_q) + corner_q;
    end
  end

  // detector operands
  logic signed [11:0] detector_sample_i;
  logic signed [11:0] detector_sample_q;
  logic signed [5:0]  detector_reference_i;
  logic signed [5:0]  detector_reference_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detector_sample_i <= '0;
      detector_sample_q <= '0;
      detector_reference_i <= '0;
      detector_reference_q <= '0;
    end else if (stage_valid[3]) begin
      detector_sample_i <= 12'(rotated_i >>> DETECTOR_SHIFT);
      detector_sample_q <= 12'(rotated_q >>> DETECTOR_SHIFT);
      detector_reference_i <= reference_i;
      detector_reference_q <= reference_q;
    end
  end

  // phase detector products
  logic signed [17:0] detector_product_i;
  logic signed [17:0] detector_product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detector_product_i <= '0;
      detector_product_q <= '0;
    end else begin
      detector_product_i <= detector_sample_i * detector_reference_q;
      detector_product_q <= detector_sample_q * detector_reference_i;
    end
  end

  // advance of the phase, and whether this symbol's error counts
  // The next pass runs the other way from the symbol that the timing loop's fold gives, so the last
  // symbol of a pass advances the phase by the folded symbols alone.
  logic use_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      use_error <= 1'b0;
    end else if (stage_valid[4]) begin
      if (!last) begin
        base <= frequency;
      end else if (seam_folds == 2'd0) begin
        base <= '0;
      end else if (seam_folds == 2'd1) begin
        base <= frequency;
      end else begin
        base <= {frequency[30:0], 1'b0};
      end
      use_error <= update;
    end
  end

  // error and loop filter shifts
  logic signed [18:0] error;
  logic [31:0]        proportional_step;
  logic [31:0]        integral_step;

  assign error = use_error ? 19'(detector_product_q) - 19'(detector_product_i) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional_step <= '0;
      integral_step <= '0;
    end else if (stage_valid[5]) begin
      proportional_step <= 32'(error) <<< step_proportional_shift;
      integral_step <= phase_only ? '0 : 32'(error) <<< step_integral_shift;
    end
  end

  // oscillator sum, three terms to two
  logic [31:0] phase_sum;
  logic [31:0] phase_carry;
  logic [31:0] next_phase;
  logic [31:0] next_frequency;

  assign phase_sum = phase ^ base ^ proportional_step;
  assign phase_carry = ((phase & base) | (phase & proportional_step) | (base & proportional_step)) << 1;

  prefix_adder #(
    .WIDTH (32)
  ) u_next_phase (
    .a        (phase_sum),
    .b        (phase_carry),
    .carry_in (1'b0),
    .sum      (next_phase)
  );

  // frequency integrator
  // The last symbol of passes 1 to 3 turns the word round for the next pass. The negated sum is the inverse of
  // the sum less one, so the last symbol adds all ones as a third term and inverts the result.
  logic [31:0] turn;
  logic [31:0] frequency_sum;
  logic [31:0] frequency_carry;
  logic [31:0] integrated;

  assign turn = {32{last && pass != 2'd3}};
  assign frequency_sum = frequency ^ integral_step ^ turn;
  assign frequency_carry = ((frequency & integral_step) | (frequency & turn) | (integral_step & turn)) << 1;

  prefix_adder #(
    .WIDTH (32)
  ) u_next_frequency (
    .a        (frequency_sum),
    .b        (frequency_carry),
    .carry_in (1'b0),
    .sum      (integrated)
  );

  assign next_frequency = integrated ^ turn;

  // pass 1 runs from the record's end, so the loop starts on the negated word
  logic [31:0] start_frequency;

  assign start_frequency = -config_carrier_freq;

  // oscillator and integral path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      frequency <= '0;
    end else if (clear) begin
      phase <= '0;
      frequency <= start_frequency;
    end else if (stage_valid[6]) begin
      phase <= next_phase;
      frequency <= next_frequency;
    end
  end

  assign carrier_frequency_estimate = frequency;

  // loop latency: a symbol enters the rotator only after the previous symbol's phase has reached the table
  logic [TABLE_BITS-1:0] table_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_phase <= '0;
    end else begin
      table_phase <= phase[31 -: TABLE_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && symbol_valid) begin
      assert (stage_valid == '0);
      assert (table_phase == phase[31 -: TABLE_BITS]);
    end
  end

endmodule
