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
  input  logic               equalized_valid,
  input  logic signed [15:0] equalized_i,
  input  logic signed [15:0] equalized_q,
  input  logic signed [4:0]  equalized_level_i,
  input  logic signed [4:0]  equalized_level_q,
  input  logic               equalized_window,
  input  logic [1:0]         equalized_pass,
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
  localparam int TABLE_FRACTION = 12;
  localparam int COUNT_BITS = 11;
  localparam int ACQUISITION_SYMBOLS = 256;
  localparam int PHASE_ONLY_SYMBOLS = 128;
  localparam int DETECTOR_SHIFT = 4;

  // first octant, round(4095 cos) and round(4095 sin) at the centre of each phase step
  localparam logic [11:0] COSINE [1 << INDEX_BITS] = '{
    12'd4095, 12'd4095, 12'd4095, 12'd4094, 12'd4093, 12'd4093, 12'd4092, 12'd4091,
    12'd4089, 12'd4088, 12'd4087, 12'd4085, 12'd4083, 12'd4081, 12'd4079, 12'd4076,
    12'd4074, 12'd4071, 12'd4069, 12'd4066, 12'd4063, 12'd4059, 12'd4056, 12'd4053,
    12'd4049, 12'd4045, 12'd4041, 12'd4037, 12'd4033, 12'd4028, 12'd4023, 12'd4019,
    12'd4014, 12'd4009, 12'd4004, 12'd3998, 12'd3993, 12'd3987, 12'd3981, 12'd3975,
    12'd3969, 12'd3963, 12'd3957, 12'd3950, 12'd3943, 12'd3936, 12'd3929, 12'd3922,
    12'd3915, 12'd3908, 12'd3900, 12'd3892, 12'd3884, 12'd3876, 12'd3868, 12'd3860,
    12'd3851, 12'd3843, 12'd3834, 12'd3825, 12'd3816, 12'd3807, 12'd3798, 12'd3788,
    12'd3778, 12'd3769, 12'd3759, 12'd3749, 12'd3739, 12'd3728, 12'd3718, 12'd3707,
    12'd3696, 12'd3686, 12'd3675, 12'd3663, 12'd3652, 12'd3641, 12'd3629, 12'd3617,
    12'd3606, 12'd3594, 12'd3581, 12'd3569, 12'd3557, 12'd3544, 12'd3532, 12'd3519,
    12'd3506, 12'd3493, 12'd3480, 12'd3466, 12'd3453, 12'd3439, 12'd3426, 12'd3412,
    12'd3398, 12'd3384, 12'd3370, 12'd3355, 12'd3341, 12'd3326, 12'd3311, 12'd3297,
    12'd3282, 12'd3267, 12'd3251, 12'd3236, 12'd3221, 12'd3205, 12'd3189, 12'd3173,
    12'd3157, 12'd3141, 12'd3125, 12'd3109, 12'd3093, 12'd3076, 12'd3059, 12'd3043,
    12'd3026, 12'd3009, 12'd2992, 12'd2974, 12'd2957, 12'd2940, 12'd2922, 12'd2904
  };
  localparam logic [11:0] SINE [1 << INDEX_BITS] = '{
    12'd13, 12'd38, 12'd63, 12'd88, 12'd113, 12'd138, 12'd163, 12'd188,
    12'd213, 12'd239, 12'd264, 12'd289, 12'd314, 12'd339, 12'd364, 12'd389,
    12'd414, 12'd439, 12'd464, 12'd489, 12'd514, 12'd539, 12'd564, 12'd588,
    12'd613, 12'd638, 12'd663, 12'd688, 12'd712, 12'd737, 12'd762, 12'd787,
    12'd811, 12'd836, 12'd860, 12'd885, 12'd909, 12'd934, 12'd958, 12'd983,
    12'd1007, 12'd1032, 12'd1056, 12'd1080, 12'd1104, 12'd1128, 12'd1153, 12'd1177,
    12'd1201, 12'd1225, 12'd1249, 12'd1273, 12'd1296, 12'd1320, 12'd1344, 12'd1368,
    12'd1391, 12'd1415, 12'd1439, 12'd1462, 12'd1485, 12'd1509, 12'd1532, 12'd1555,
    12'd1579, 12'd1602, 12'd1625, 12'd1648, 12'd1671, 12'd1694, 12'd1717, 12'd1739,
    12'd1762, 12'd1785, 12'd1807, 12'd1830, 12'd1852, 12'd1875, 12'd1897, 12'd1919,
    12'd1941, 12'd1964, 12'd1986, 12'd2007, 12'd2029, 12'd2051, 12'd2073, 12'd2094,
    12'd2116, 12'd2137, 12'd2159, 12'd2180, 12'd2201, 12'd2223, 12'd2244, 12'd2265,
    12'd2285, 12'd2306, 12'd2327, 12'd2348, 12'd2368, 12'd2389, 12'd2409, 12'd2429,
    12'd2449, 12'd2470, 12'd2490, 12'd2509, 12'd2529, 12'd2549, 12'd2569, 12'd2588,
    12'd2608, 12'd2627, 12'd2646, 12'd2665, 12'd2684, 12'd2703, 12'd2722, 12'd2741,
    12'd2759, 12'd2778, 12'd2796, 12'd2815, 12'd2833, 12'd2851, 12'd2869, 12'd2887
  };

  // ring threshold on max + min / 2, in quarters of the level unit
  localparam logic [6:0] RING_THRESHOLD [4] = '{7'd0, 7'd14, 7'd34, 7'd82};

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
  logic       carrier_track;
  logic [3:0] scale;
  logic [3:0] proportional_shift;
  logic [3:0] integral_shift;
  logic [3:0] acquisition_proportional_shift;
  logic [3:0] acquisition_integral_shift;
  logic [4:0] outer_level;

  assign order = config_mode[1:0];
  assign carrier_track = config_mode[5];
  assign scale = config_slicer_scale[3:0];
  assign proportional_shift = config_carrier_gain[3:0];
  assign integral_shift = config_carrier_gain[11:8];
  assign acquisition_proportional_shift = config_carrier_gain[19:16];
  assign acquisition_integral_shift = config_carrier_gain[27:24];
  assign outer_level = (5'd2 << order) - 5'd1;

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
  logic [31:0] increment;
  logic [31:0] rewind;
  logic [31:0] base;

  // table stage
  logic [2:0]            octant;
  logic [INDEX_BITS-1:0] table_index;
  logic [11:0]           table_cosine;
  logic [11:0]           table_sine;
  logic [2:0]            table_octant;

  assign octant = phase[31:29];
  assign table_index = octant[0] ? ~phase[28 -: INDEX_BITS] : phase[28 -: INDEX_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_cosine <= '0;
      table_sine <= '0;
      table_octant <= '0;
    end else begin
      table_cosine <= COSINE[table_index];
      table_sine <= SINE[table_index];
      table_octant <= octant;
    end
  end

  // octant symmetry
  logic               swap;
  logic               negate_cosine;
  logic               negate_sine;
  logic signed [12:0] cosine_magnitude;
  logic signed [12:0] sine_magnitude;
  logic signed [12:0] next_cosine;
  logic signed [12:0] next_sine;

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

  // rotator input, reloaded in stage 1 of a pass's last symbol with the rewind operands
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [12:0] operand_cosine;
  logic signed [12:0] operand_sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_i <= '0;
      operand_q <= '0;
      operand_cosine <= '0;
      operand_sine <= '0;
    end else if (symbol_valid) begin
      operand_i <= symbol_i;
      operand_q <= symbol_q;
      operand_cosine <= next_cosine;
      operand_sine <= next_sine;
    end else if (stage_valid[1] && last) begin
      operand_i <= {1'b0, frequency[14:0]};
      operand_q <= {1'b0, frequency[29:15]};
      operand_cosine <= 13'(count);
      operand_sine <= 13'(count);
    end
  end

  // rotator products
  logic signed [28:0] product_0;
  logic signed [28:0] product_1;
  logic signed [28:0] product_2;
  logic signed [28:0] product_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_0 <= '0;
      product_1 <= '0;
      product_2 <= '0;
      product_3 <= '0;
    end else begin
      product_0 <= operand_i * operand_cosine;
      product_1 <= operand_q * operand_sine;
      product_2 <= operand_q * operand_cosine;
      product_3 <= operand_i * operand_sine;
    end
  end

  // rotator sums
  logic signed [29:0] sum_i;
  logic signed [29:0] sum_q;

  assign sum_i = 30'(product_0) + 30'(product_1) + 30'sd2048;
  assign sum_q = 30'(product_2) - 30'(product_3) + 30'sd2048;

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
        rotated_i <= saturate(19'(sum_i >>> TABLE_FRACTION));
        rotated_q <= saturate(19'(sum_q >>> TABLE_FRACTION));
        rotated_first <= first;
        rotated_last <= last;
        rotated_whole <= whole;
        rotated_pass <= pass;
      end
    end
  end

  // rewind, count times frequency modulo 2^32 from the reloaded products
  logic [1:0] rewind_top;

  assign rewind_top = 2'(count[1:0] * frequency[31:30]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewind <= '0;
    end else if (stage_valid[3] && last) begin
      rewind <= 32'(product_0) + (32'(product_1) << 15) + {rewind_top, 30'b0};
    end
  end

  // slicer and ring detection
  logic signed [4:0]  level_i;
  logic signed [4:0]  level_q;
  logic signed [4:0]  decided_i;
  logic signed [4:0]  decided_q;
  logic [14:0]        magnitude_i;
  logic [14:0]        magnitude_q;
  logic [14:0]        larger;
  logic [14:0]        smaller;
  logic [15:0]        norm;
  logic [22:0]        threshold;
  logic               ring;
  logic               sign_i;
  logic               sign_q;
  logic signed [11:0] detector_i;
  logic signed [11:0] detector_q;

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

  // ones' complement magnitudes, as in the model
  assign magnitude_i = rotated_i[15] ? ~rotated_i[14:0] : rotated_i[14:0];
  assign magnitude_q = rotated_q[15] ? ~rotated_q[14:0] : rotated_q[14:0];
  assign larger = (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
  assign smaller = (magnitude_i > magnitude_q) ? magnitude_q : magnitude_i;
  assign norm = 16'(larger) + 16'(smaller >> 1);
  assign threshold = (23'(RING_THRESHOLD[order]) << scale) >> 2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_i <= '0;
      decided_q <= '0;
      ring <= 1'b0;
      sign_i <= 1'b0;
      sign_q <= 1'b0;
      detector_i <= '0;
      detector_q <= '0;
    end else if (stage_valid[3]) begin
      decided_i <= level_i;
      decided_q <= level_q;
      ring <= 23'(norm) >= threshold;
      sign_i <= rotated_i[15];
      sign_q <= rotated_q[15];
      detector_i <= 12'(rotated_i >>> DETECTOR_SHIFT);
      detector_q <= 12'(rotated_q >>> DETECTOR_SHIFT);
    end
  end

  // loop mode of this symbol
  logic ring_only;
  logic acquiring;
  logic phase_only;
  logic equalized_tracking;
  logic update;

  assign ring_only = pass == 2'd0;
  assign acquiring = ring_only || ((pass == 2'd1) && (count <= COUNT_BITS'(ACQUISITION_SYMBOLS)));
  assign phase_only = ring_only && (count <= COUNT_BITS'(PHASE_ONLY_SYMBOLS));
  assign equalized_tracking = (pass >= 2'd2) && carrier_track;
  assign update = (pass <= 2'd1) && (&whole_history);

  // equalized symbol, tracked in passes 3 and 4 by the next symbol's update
  logic               tracked_valid;
  logic               tracked_update;
  logic signed [11:0] tracked_detector_i;
  logic signed [11:0] tracked_detector_q;
  logic signed [4:0]  tracked_level_i;
  logic signed [4:0]  tracked_level_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked_valid <= 1'b0;
      tracked_update <= 1'b0;
      tracked_detector_i <= '0;
      tracked_detector_q <= '0;
      tracked_level_i <= '0;
      tracked_level_q <= '0;
    end else if (clear) begin
      tracked_valid <= 1'b0;
      tracked_update <= 1'b0;
    end else begin
      tracked_valid <= equalized_valid;
      if (equalized_valid) begin
        tracked_update <= (equalized_pass >= 2'd2) && equalized_window && carrier_track;
        tracked_detector_i <= 12'(equalized_i >>> DETECTOR_SHIFT);
        tracked_detector_q <= 12'(equalized_q >>> DETECTOR_SHIFT);
        tracked_level_i <= equalized_level_i;
        tracked_level_q <= equalized_level_q;
      end
    end
  end

  // phase detector products; pass 1 takes the ring symbols' quadrant corners alone, and the
  // start of pass 2 adds them to the full decisions
  logic signed [5:0]  corner_i;
  logic signed [5:0]  corner_q;
  logic signed [5:0]  reference_i;
  logic signed [5:0]  reference_q;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [17:0] detector_product_i;
  logic signed [17:0] detector_product_q;

  assign corner_i = !ring ? 6'sd0 : sign_i ? -6'(outer_level) : 6'(outer_level);
  assign corner_q = !ring ? 6'sd0 : sign_q ? -6'(outer_level) : 6'(outer_level);

  always_comb begin
    reference_i = 6'(decided_i);
    reference_q = 6'(decided_q);
    sample_i = detector_i;
    sample_q = detector_q;
    if (ring_only) begin
      reference_i = corner_i;
      reference_q = corner_q;
    end else if (acquiring) begin
      reference_i = 6'(decided_i) + corner_i;
      reference_q = 6'(decided_q) + corner_q;
    end
    if (tracked_valid) begin
      reference_i = 6'(tracked_level_i);
      reference_q = 6'(tracked_level_q);
      sample_i = tracked_detector_i;
      sample_q = tracked_detector_q;
    end
  end

  // the multipliers serve the equalized symbol one cycle after it arrives, which never meets stage 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detector_product_i <= '0;
      detector_product_q <= '0;
    end else if ((stage_valid[4] && !equalized_tracking) || (tracked_valid && tracked_update)) begin
      detector_product_i <= sample_i * reference_q;
      detector_product_q <= sample_q * reference_i;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
    end else if (stage_valid[4]) begin
      base <= last ? frequency - rewind : frequency;
    end
  end

  // error and loop filter
  logic signed [18:0] error;
  logic [3:0]         error_proportional_shift;
  logic [3:0]         error_integral_shift;

  assign error = (equalized_tracking ? tracked_update : update) ? 19'(detector_product_q) - 19'(detector_product_i) : '0;
  assign error_proportional_shift = acquiring ? acquisition_proportional_shift : proportional_shift;
  assign error_integral_shift = acquiring ? acquisition_integral_shift : integral_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
      frequency <= '0;
    end else if (clear) begin
      increment <= '0;
      frequency <= config_carrier_freq;
    end else if (stage_valid[5]) begin
      increment <= base + (32'(error) <<< error_proportional_shift);
      if (!phase_only) begin
        frequency <= frequency + (32'(error) <<< error_integral_shift);
      end
    end
  end

  // oscillator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (clear) begin
      phase <= '0;
    end else if (stage_valid[6]) begin
      phase <= phase + increment;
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

  // the equalized symbol before this one has been taken into the products
  logic tracked_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked_ready <= 1'b0;
    end else if (clear) begin
      tracked_ready <= 1'b0;
    end else if (tracked_valid) begin
      tracked_ready <= 1'b1;
    end else if (stage_valid[5]) begin
      tracked_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && symbol_valid) begin
      assert (stage_valid == '0);
      assert (table_phase == phase[31 -: TABLE_BITS]);
    end
    if (rst_n && stage_valid[5] && equalized_tracking && !first) begin
      assert (tracked_ready);
    end
  end

endmodule
