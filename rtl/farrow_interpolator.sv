module farrow_interpolator #(
  parameter int TAPS = 17
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,

  input  logic               sample_valid,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic               sample_first,
  input  logic               sample_last,
  output logic               sample_hold,

  input  logic               pass_start,
  input  logic [1:0]         pass_number,

  output logic               step_request,
  output logic               step_ended,
  output logic [1:0]         step_pass,
  output logic               step_seam,
  output logic               step_final,
  input  logic               step_valid,
  input  logic [31:0]        step_value,
  input  logic [40:0]        pass_phase,
  output logic [40:0]        pair_position,
  input  logic               low_rate,

  output logic               pair_valid,
  output logic signed [13:0] pair_on_i,
  output logic signed [13:0] pair_on_q,
  output logic               pair_on_whole,
  output logic signed [13:0] pair_mid_i,
  output logic signed [13:0] pair_mid_q,
  output logic               pair_mid_whole,
  output logic               pair_real,
  output logic               pair_last,
  output logic [1:0]         pair_pass,
  output logic [9:0]         pair_index
);

  localparam int CENTRE = (TAPS - 1) / 2;
  localparam int ON_CENTRE = (CENTRE % 2 == 1) ? CENTRE : CENTRE + 1;
  localparam int LAG = (ON_CENTRE - 1) / 2;
  localparam int FILL = 2 * LAG;
  localparam logic [12:0] LAST_PAIR_BASE = 13'd4087;
  localparam int QUEUE = 6;

  // pass of the samples now arriving
  logic [1:0] read_pass;
  logic [1:0] arriving_pass;
  logic [1:0] window_pass [3];
  logic [2:0] window_valid;
  logic [12:0] arriving_base;
  logic [12:0] expected_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pass <= '0;
    end else if (clear) begin
      read_pass <= '0;
    end else if (pass_start) begin
      read_pass <= pass_number;
    end
  end

  // a strobe at position P fires on the arrival of sample floor(P) + 2, so the arriving sample is
  // counted from -2
  assign arriving_pass = sample_first ? read_pass : window_pass[0];
  assign arriving_base = sample_first ? 13'h1FFE : expected_base;

  // sample window: entry 0 is the newest stored sample, the arriving sample is x2
  logic signed [11:0] window_i [4];
  logic signed [11:0] window_q [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 3; n++) begin
        window_pass[n] <= '0;
      end
      window_valid <= '0;
      expected_base <= '0;
    end else if (clear) begin
      for (int n = 0; n < 3; n++) begin
        window_pass[n] <= '0;
      end
      window_valid <= '0;
      expected_base <= '0;
    end else if (sample_valid) begin
      window_pass[0] <= arriving_pass;
      for (int n = 1; n < 3; n++) begin
        window_pass[n] <= window_pass[n-1];
      end
      window_valid <= {window_valid[1:0], 1'b1};
      expected_base <= arriving_base + 13'd1;
    end
  end

  // window samples carry no reset, the valid bits do
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      window_i[0] <= sample_i;
      window_q[0] <= sample_q;
      for (int n = 1; n < 4; n++) begin
        window_i[n] <= window_i[n-1];
        window_q[n] <= window_q[n-1];
      end
    end
  end

  // timing nco
  logic        nco_waiting_mid;
  logic        nco_ended;
  logic [1:0]  nco_pass;
  logic        nco_step_ready;
  logic [1:0]  step_stage;
  logic [40:0] position;
  logic [11:0] mid_mu;
  logic        mid_carry;
  logic [12:0] mid_base;
  logic [27:0] next_fraction;
  logic        next_carry;
  logic [12:0] next_base;
  logic        nco_last;
  logic        advance;
  logic        advance_seam;
  logic        first_request;

  logic        base_match;
  logic        fire_on;
  logic        fire_mid;
  logic        fire;
  logic [12:0] target;
  logic [11:0] fire_mu;
  logic        window_whole;

  assign target = nco_waiting_mid ? mid_base : position[40:28];
  assign fire_mu = nco_waiting_mid ? mid_mu : position[27:16];
  assign nco_last = next_base > LAST_PAIR_BASE;
  assign base_match = sample_valid && !nco_ended && !advance && arriving_pass == nco_pass
                      && !arriving_base[12] && arriving_base == target;
  assign fire_on = base_match && !nco_waiting_mid;
  assign fire_mid = base_match && nco_waiting_mid;
  assign fire = fire_on || fire_mid;
  assign window_whole = (&window_valid) && arriving_pass == nco_pass && window_pass[0] == nco_pass
                        && window_pass[1] == nco_pass && window_pass[2] == nco_pass;

  // The step stays on its port until the next request. The mid-symbol strobe P + T/2 and the next
  // on-time strobe P + T are formed in two steps, fraction then integer part. They are ready four
  // cycles after the mid-symbol strobe that raised the request, and with steps of 5.0 or more the next
  // one fires at least one cycle later.
  logic [28:0] mid_fraction_sum;
  logic [28:0] next_fraction_sum;

  assign mid_fraction_sum = {1'b0, position[27:0]} + {1'b0, step_value[28:1]};
  assign next_fraction_sum = {1'b0, position[27:0]} + {1'b0, step_value[27:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_waiting_mid <= 1'b0;
      nco_ended <= 1'b0;
      nco_pass <= '0;
      nco_step_ready <= 1'b0;
      step_stage <= '0;
      position <= '0;
      advance <= 1'b0;
      advance_seam <= 1'b0;
      first_request <= 1'b1;
      step_request <= 1'b0;
      step_pass <= '0;
      step_seam <= 1'b0;
      step_final <= 1'b0;
    end else if (clear) begin
      nco_waiting_mid <= 1'b0;
      nco_ended <= 1'b0;
      nco_pass <= '0;
      nco_step_ready <= 1'b0;
      step_stage <= '0;
      position <= '0;
      advance <= 1'b0;
      advance_seam <= 1'b0;
      first_request <= 1'b1;
      step_request <= 1'b0;
      step_pass <= '0;
      step_seam <= 1'b0;
      step_final <= 1'b0;
    end else begin
      first_request <= 1'b0;
      step_request <= first_request;
      step_seam <= 1'b0;
      step_final <= 1'b0;
      advance <= 1'b0;
      step_stage <= {step_stage[0], step_valid};

      if (step_stage[1]) begin
        nco_step_ready <= 1'b1;
      end

      if (fire_on) begin
        nco_waiting_mid <= 1'b1;
      end

      // advance to the next pair after its mid strobe
      if (fire_mid) begin
        nco_waiting_mid <= 1'b0;
        nco_step_ready <= 1'b0;
        advance_seam <= nco_last;
        if (nco_last && nco_pass == 2'd3) begin
          nco_ended <= 1'b1;
        end else if (nco_last) begin
          nco_pass <= nco_pass + 2'd1;
          advance <= 1'b1;
          step_request <= 1'b1;
          step_pass <= nco_pass + 2'd1;
          step_seam <= 1'b1;
        end else begin
          advance <= 1'b1;
          step_request <= 1'b1;
          step_pass <= nco_pass;
          step_final <= next_base == LAST_PAIR_BASE;
        end
      end

      // The position moves one cycle after the mid strobe, together with the request. At a seam it
      // takes the mirrored start of the next pass, which has settled by then.
      if (advance) begin
        position <= advance_seam ? pass_phase : {next_base, next_fraction};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      mid_mu <= mid_fraction_sum[27:16];
      mid_carry <= mid_fraction_sum[28];
      next_fraction <= next_fraction_sum[27:0];
      next_carry <= next_fraction_sum[28];
    end
    if (step_stage[0]) begin
      mid_base <= position[40:28] + 13'(step_value[31:29]) + 13'(mid_carry);
      next_base <= position[40:28] + 13'(step_value[31:28]) + 13'(next_carry);
    end
  end

  assign pair_position = position;

  always_ff @(posedge clk) begin
    if (rst_n && !clear && fire_mid) begin
      assert (nco_step_ready);
    end
    if (rst_n && !clear && step_valid) begin
      assert (!nco_step_ready);
    end
    if (rst_n && !clear && advance && advance_seam) begin
      assert (pass_phase[40:28] < 13'd13);
    end
  end

  // branch coefficients (half input steps) from samples xm, x0, x1 and x2
  function automatic logic signed [15:0] branch3(input logic signed [11:0] xm, input logic signed [11:0] x0,
                                                 input logic signed [11:0] x1, input logic signed [11:0] x2);
    logic signed [15:0] a;
    logic signed [15:0] b;
    logic signed [15:0] d;
    a = 16'(x1) - 16'(xm);
    b = 16'(x2) - 16'(x0);
    d = 16'(x0) - 16'(x1);
    return a + b + (d <<< 2);
  endfunction

  function automatic logic signed [15:0] branch2(input logic signed [11:0] xm, input logic signed [11:0] x0,
                                                 input logic signed [11:0] x1, input logic signed [11:0] x2);
    // -(2 (x1 - xm) + (x2 - x0)) - 6 (x0 - x1), as one sum of five terms
    return (16'(xm) <<< 1) + (16'(x1) <<< 2) - (16'(x0) <<< 2) - 16'(x0) - 16'(x2);
  endfunction

  // The first coefficient of I is taken from the window and the arriving sample at the strobe. One
  // cycle later the window holds exactly the strobe's four samples, and the rest is taken from it.
  logic signed [15:0] strobe_c3_i;
  logic signed [15:0] held_c3_q;
  logic signed [15:0] held_c2 [2];
  logic signed [12:0] held_c1 [2];

  assign strobe_c3_i = branch3(window_i[2], window_i[1], window_i[0], sample_i);
  assign held_c3_q = branch3(window_q[3], window_q[2], window_q[1], window_q[0]);
  assign held_c2[0] = branch2(window_i[3], window_i[2], window_i[1], window_i[0]);
  assign held_c2[1] = branch2(window_q[3], window_q[2], window_q[1], window_q[0]);
  assign held_c1[0] = 13'(window_i[1]) - 13'(window_i[3]);
  assign held_c1[1] = 13'(window_q[1]) - 13'(window_q[3]);

  // strobe flags, read by the lane one cycle later
  logic strobe_whole;
  logic strobe_last;

  always_ff @(posedge clk) begin
    if (fire) begin
      strobe_whole <= window_whole;
      strobe_last <= nco_last;
    end
  end

  // Horner lanes: strobes alternate between two lanes, I on even and Q on odd steps. Each lane has one
  // 17 x 12 bit product, formed as two 17 x 6 bit partial products that the add stage sums. The
  // addends c2, c1 and c0 of both rails shift through the lane in the order of use, c0 = 2 x0 being
  // doubled on its way.
  localparam int ENTRY = 30;

  logic               lane_select;
  logic [1:0]         lane_start;
  logic [ENTRY-1:0]   lane_output [2];
  logic [1:0]         lane_done;

  assign lane_start[0] = fire && !lane_select;
  assign lane_start[1] = fire && lane_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_select <= 1'b0;
    end else if (clear) begin
      lane_select <= 1'b0;
    end else if (fire) begin
      lane_select <= !lane_select;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : horner
    logic [2:0]         count;
    logic               finishing;
    logic signed [16:0] operand;
    logic [11:0]        mu;
    logic signed [23:0] product_high;
    logic signed [23:0] product_low;
    logic signed [15:0] addend_wide [2];
    logic signed [12:0] addend_narrow [2];
    logic signed [11:0] addend_sample [2];
    logic               whole;
    logic               last;
    logic signed [13:0] result_i;
    logic signed [30:0] total;
    logic signed [18:0] sum;
    logic signed [23:0] product_high_next;
    logic signed [23:0] product_low_next;

    signed_multiplier #(
      .A_WIDTH (17),
      .B_WIDTH (7)
    ) u_product_high (
      .a       (operand),
      .b       ($signed({1'b0, mu[11:6]})),
      .product (product_high_next)
    );

    signed_multiplier #(
      .A_WIDTH (17),
      .B_WIDTH (7)
    ) u_product_low (
      .a       (operand),
      .b       ($signed({1'b0, mu[5:0]})),
      .product (product_low_next)
    );

    // floor((product_high * 64 + product_low) / 4096) + addend
    assign total = (31'(product_high) <<< 6) + 31'(product_low) + (31'(addend_wide[0]) <<< 12);
    assign sum = total[30:12];

    assign lane_done[lane] = finishing;
    assign lane_output[lane] = {last, whole, sum[13:0], result_i};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        finishing <= 1'b0;
      end else if (clear) begin
        count <= '0;
        finishing <= 1'b0;
      end else begin
        finishing <= count == 3'd6;
        if (lane_start[lane]) begin
          count <= 3'd1;
        end else if (count == 3'd6) begin
          count <= '0;
        end else if (count != 3'd0) begin
          count <= count + 3'd1;
        end
      end
    end

    // pipeline data below carries no reset, the lane count does
    always_ff @(posedge clk) begin
      product_high <= product_high_next;
      product_low <= product_low_next;
      addend_wide[0] <= addend_wide[1];
      addend_wide[1] <= 16'(addend_narrow[0]);
      addend_narrow[0] <= addend_narrow[1];
      addend_narrow[1] <= {addend_sample[0], 1'b0};
      addend_sample[0] <= addend_sample[1];
      if (lane_start[lane]) begin
        operand <= 17'(strobe_c3_i);
        mu <= fire_mu;
      end else if (count == 3'd1) begin
        operand <= 17'(held_c3_q);
      end else begin
        operand <= 17'(sum);
      end
      if (count == 3'd1) begin
        addend_wide[0] <= held_c2[0];
        addend_wide[1] <= held_c2[1];
        addend_narrow[0] <= held_c1[0];
        addend_narrow[1] <= held_c1[1];
        addend_sample[0] <= window_i[2];
        addend_sample[1] <= window_q[2];
        whole <= strobe_whole;
        last <= strobe_last;
      end
      if (count == 3'd6) begin
        result_i <= sum[13:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && !clear && lane_start[lane]) begin
        assert (count == 3'd0 || count == 3'd6);
      end
      if (rst_n && !clear && count >= 3'd2) begin
        assert (sum >= -19'sd65536 && sum <= 19'sd65535);
      end
      if (rst_n && !clear && (count == 3'd6 || finishing)) begin
        assert (sum >= -19'sd8192 && sum <= 19'sd8191);
      end
    end
  end

  // output queue, read as a pair of entries with one read pointer for each
  logic [ENTRY-1:0] queue [QUEUE];
  logic [2:0]       queue_write;
  logic [2:0]       read_on;
  logic [2:0]       read_mid;
  logic [2:0]       queue_count;
  logic             push;
  logic [ENTRY-1:0] push_entry;
  logic             pop;
  logic [2:0]       slot;
  logic             fill_active;
  logic [4:0]       fill_left;
  logic             fill_push;
  logic [2:0]       in_flight;
  logic [2:0]       pending;

  always_comb begin
    push = fill_push;
    push_entry = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_done[lane]) begin
        push = 1'b1;
        push_entry = lane_output[lane];
      end
    end
  end

  assign fill_push = fill_active && in_flight == 3'd0 && queue_count < 3'(QUEUE) && fill_left != 5'd0;
  assign pop = slot == 3'd7 && queue_count >= 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      read_on <= 3'd0;
      read_mid <= 3'd1;
      queue_count <= '0;
      slot <= '0;
      fill_active <= 1'b0;
      fill_left <= 5'(FILL);
      in_flight <= '0;
    end else if (clear) begin
      queue_write <= '0;
      read_on <= 3'd0;
      read_mid <= 3'd1;
      queue_count <= '0;
      slot <= '0;
      fill_active <= 1'b0;
      fill_left <= 5'(FILL);
      in_flight <= '0;
    end else begin
      slot <= slot + 3'd1;
      in_flight <= in_flight + 3'(fire) - 3'(push && !fill_push);
      if (push) begin
        queue_write <= queue_write == 3'(QUEUE - 1) ? 3'd0 : queue_write + 3'd1;
      end
      if (pop) begin
        read_on <= read_on >= 3'(QUEUE - 2) ? read_on - 3'(QUEUE - 2) : read_on + 3'd2;
        read_mid <= read_mid >= 3'(QUEUE - 2) ? read_mid - 3'(QUEUE - 2) : read_mid + 3'd2;
      end
      queue_count <= queue_count + 3'(push) - (pop ? 3'd2 : 3'd0);
      if (fire_mid && nco_last && nco_pass == 2'd3) begin
        fill_active <= 1'b1;
      end
      if (fill_push) begin
        fill_left <= fill_left - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!(push && queue_count == 3'(QUEUE) && !pop));
    end
  end

  // reads stop while the queue and the work in flight could fill it; up to two more strobes can come
  // from reads already issued
  assign pending = queue_count + in_flight + 3'(fire);
  assign step_ended = nco_ended;

  // At a low rate, reads also stop one cycle in six, so that strobes of one lane, at least five samples
  // apart, are at least six cycles apart.
  logic [2:0] throttle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_hold <= 1'b0;
      throttle_count <= '0;
    end else if (clear) begin
      sample_hold <= 1'b0;
      throttle_count <= '0;
    end else begin
      throttle_count <= throttle_count == 3'd5 ? 3'd0 : throttle_count + 3'd1;
      sample_hold <= pending >= 3'(QUEUE - 1) || (low_rate && throttle_count == 3'd0);
    end
  end

  // Pair release at the slot boundary. Index and pass follow from the previous pair, and pairs after
  // the last one of pass 4 are filler.
  logic [ENTRY-1:0] head_on;
  logic [ENTRY-1:0] head_mid;
  logic             released;

  assign head_on = queue[read_on];
  assign head_mid = queue[read_mid];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      released <= 1'b0;
      pair_index <= '0;
      pair_pass <= '0;
      pair_real <= 1'b1;
      pair_last <= 1'b0;
    end else if (clear) begin
      pair_valid <= 1'b0;
      released <= 1'b0;
      pair_index <= '0;
      pair_pass <= '0;
      pair_real <= 1'b1;
      pair_last <= 1'b0;
    end else begin
      pair_valid <= pop;
      if (pop) begin
        released <= 1'b1;
        pair_last <= head_mid[29];
        if (released) begin
          pair_index <= pair_last || !pair_real ? 10'd0 : pair_index + 10'd1;
          pair_pass <= pair_pass + 2'(pair_last);
          if (pair_last && pair_pass == 2'd3) begin
            pair_real <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pair_on_i <= head_on[13:0];
      pair_on_q <= head_on[27:14];
      pair_on_whole <= head_on[28];
      pair_mid_i <= head_mid[13:0];
      pair_mid_q <= head_mid[27:14];
      pair_mid_whole <= head_mid[28];
    end
  end

  logic unused;
  assign unused = sample_last;

endmodule
