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
  output logic [1:0]         equalized_pass,
  output logic signed [4:0]  equalized_level_i,
  output logic signed [4:0]  equalized_level_q,
  output logic               equalized_window
);

  localparam int TAP_BITS = 22;
  localparam int TAP_FRACTION = 20;
  localparam int FIR_TAP_BITS = 13;
  localparam int FIR_FRACTION = 11;
  localparam int UPDATE_BITS = 10;
  localparam int UPDATE_INPUT_SHIFT = 6;
  localparam int UPDATE_SHIFT = 6;
  localparam int CENTRE_TAP = 3;

  function automatic logic signed [15:0] saturate(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -23'sd32768) begin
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

  // slot schedule: step k is k cycles after rotated_valid; two symbols overlap in steps 8 to 10
  logic [10:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (clear) begin
      step <= '0;
    end else begin
      step <= {step[9:0], rotated_valid};
    end
  end

  // delay line, newest first; shifts at the end of step 1
  logic signed [15:0] line_i [8];
  logic signed [15:0] line_q [8];
  logic [7:0]         whole_history;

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
    end else if (step[1]) begin
      line_i[0] <= rotated_i;
      line_q[0] <= rotated_q;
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

  // taps
  logic signed [TAP_BITS-1:0] tap_i [8];
  logic signed [TAP_BITS-1:0] tap_q [8];

  // filter operands, one tap pair per step in steps 0 to 3
  logic signed [15:0]             fir_x_i [2];
  logic signed [15:0]             fir_x_q [2];
  logic signed [FIR_TAP_BITS-1:0] fir_w_i [2];
  logic signed [FIR_TAP_BITS-1:0] fir_w_q [2];
  logic [1:0]                     fir_pair;

  always_comb begin
    fir_pair = 2'd0;
    if (step[1]) begin
      fir_pair = 2'd1;
    end
    if (step[2]) begin
      fir_pair = 2'd2;
    end
    if (step[3]) begin
      fir_pair = 2'd3;
    end
  end

  always_comb begin
    case (fir_pair)
      2'd0: begin
        fir_x_i[0] = rotated_i;
        fir_x_q[0] = rotated_q;
        fir_x_i[1] = line_i[0];
        fir_x_q[1] = line_q[0];
      end
      2'd1: begin
        fir_x_i[0] = line_i[1];
        fir_x_q[0] = line_q[1];
        fir_x_i[1] = line_i[2];
        fir_x_q[1] = line_q[2];
      end
      2'd2: begin
        fir_x_i[0] = line_i[4];
        fir_x_q[0] = line_q[4];
        fir_x_i[1] = line_i[5];
        fir_x_q[1] = line_q[5];
      end
      default: begin
        fir_x_i[0] = line_i[6];
        fir_x_q[0] = line_q[6];
        fir_x_i[1] = line_i[7];
        fir_x_q[1] = line_q[7];
      end
    endcase
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      fir_w_i[k] = tap_i[2 * fir_pair + k][TAP_BITS-1 -: FIR_TAP_BITS];
      fir_w_q[k] = tap_q[2 * fir_pair + k][TAP_BITS-1 -: FIR_TAP_BITS];
    end
  end

  // filter products
  logic signed [28:0] fir_product_ii [2];
  logic signed [28:0] fir_product_qq [2];
  logic signed [28:0] fir_product_iq [2];
  logic signed [28:0] fir_product_qi [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        fir_product_ii[k] <= '0;
        fir_product_qq[k] <= '0;
        fir_product_iq[k] <= '0;
        fir_product_qi[k] <= '0;
      end
    end else if (|step[3:0]) begin
      for (int k = 0; k < 2; k++) begin
        fir_product_ii[k] <= fir_x_i[k] * fir_w_i[k];
        fir_product_qq[k] <= fir_x_q[k] * fir_w_q[k];
        fir_product_iq[k] <= fir_x_i[k] * fir_w_q[k];
        fir_product_qi[k] <= fir_x_q[k] * fir_w_i[k];
      end
    end
  end

  // accumulation in steps 1 to 3, final sum in step 4
  logic signed [32:0] pair_sum_i;
  logic signed [32:0] pair_sum_q;
  logic signed [32:0] accumulator_i;
  logic signed [32:0] accumulator_q;
  logic signed [32:0] running_i;
  logic signed [32:0] running_q;
  logic signed [32:0] total_i;
  logic signed [32:0] total_q;

  assign pair_sum_i = 33'(fir_product_ii[0]) - 33'(fir_product_qq[0]) + 33'(fir_product_ii[1]) - 33'(fir_product_qq[1]);
  assign pair_sum_q = 33'(fir_product_iq[0]) + 33'(fir_product_qi[0]) + 33'(fir_product_iq[1]) + 33'(fir_product_qi[1]);
  assign running_i = step[1] ? 33'sd1024 : accumulator_i;
  assign running_q = step[1] ? 33'sd1024 : accumulator_q;
  assign total_i = running_i + pair_sum_i;
  assign total_q = running_q + pair_sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else if (|step[3:1]) begin
      accumulator_i <= total_i;
      accumulator_q <= total_q;
    end
  end

  // equalized output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      equalized_valid <= 1'b0;
      equalized_i <= '0;
      equalized_q <= '0;
      equalized_store <= 1'b0;
      equalized_last <= 1'b0;
      equalized_pass <= '0;
      equalized_window <= 1'b0;
    end else begin
      equalized_valid <= step[4] && !clear;
      if (step[4]) begin
        equalized_i <= saturate(23'(total_i >>> FIR_FRACTION));
        equalized_q <= saturate(23'(total_q >>> FIR_FRACTION));
        equalized_store <= (rotated_pass == 2'd3) && (&whole_history);
        equalized_last <= rotated_last;
        equalized_pass <= rotated_pass;
        equalized_window <= &whole_history;
      end
    end
  end

  // slicer and error in step 5
  logic signed [15:0]            decision_i;
  logic signed [15:0]            decision_q;
  logic signed [16:0]            error_i;
  logic signed [16:0]            error_q;
  logic signed [UPDATE_BITS-1:0] update_error_i;
  logic signed [UPDATE_BITS-1:0] update_error_q;
  logic                          adapt;

  symbol_slicer slicer (
    .order      (config_mode[1:0]),
    .scale      (config_slicer_scale[3:0]),
    .value_i    (equalized_i),
    .value_q    (equalized_q),
    .decision_i (decision_i),
    .decision_q (decision_q),
    .level_i    (equalized_level_i),
    .level_q    (equalized_level_q)
  );

  assign error_i = (17'(decision_i) - 17'(equalized_i)) >>> config_eq_step[2:0];
  assign error_q = (17'(decision_q) - 17'(equalized_q)) >>> config_eq_step[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_error_i <= '0;
      update_error_q <= '0;
      adapt <= 1'b0;
    end else if (clear) begin
      adapt <= 1'b0;
    end else if (step[5]) begin
      update_error_i <= saturate_update(error_i);
      update_error_q <= saturate_update(error_q);
      adapt <= (rotated_pass == 2'd2) && (&whole_history);
    end
  end

  // update operands, one tap pair per step in steps 6 to 9
  logic [1:0]                    update_pair;
  logic signed [UPDATE_BITS-1:0] update_x_i [2];
  logic signed [UPDATE_BITS-1:0] update_x_q [2];

  always_comb begin
    update_pair = 2'd0;
    if (step[7]) begin
      update_pair = 2'd1;
    end
    if (step[8]) begin
      update_pair = 2'd2;
    end
    if (step[9]) begin
      update_pair = 2'd3;
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      update_x_i[k] = UPDATE_BITS'(line_i[2 * update_pair + k] >>> UPDATE_INPUT_SHIFT);
      update_x_q[k] = UPDATE_BITS'(line_q[2 * update_pair + k] >>> UPDATE_INPUT_SHIFT);
    end
  end

  // update products, e times conj(x)
  logic signed [19:0] update_product_ii [2];
  logic signed [19:0] update_product_qq [2];
  logic signed [19:0] update_product_qi [2];
  logic signed [19:0] update_product_iq [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        update_product_ii[k] <= '0;
        update_product_qq[k] <= '0;
        update_product_qi[k] <= '0;
        update_product_iq[k] <= '0;
      end
    end else if (|step[9:6]) begin
      for (int k = 0; k < 2; k++) begin
        update_product_ii[k] <= update_error_i * update_x_i[k];
        update_product_qq[k] <= update_error_q * update_x_q[k];
        update_product_qi[k] <= update_error_q * update_x_i[k];
        update_product_iq[k] <= update_error_i * update_x_q[k];
      end
    end
  end

  // add into the taps in steps 7 to 10, one cycle before the next symbol reads them
  logic [1:0]                 write_pair;
  logic                       write;
  logic signed [TAP_BITS-1:0] new_tap_i [2];
  logic signed [TAP_BITS-1:0] new_tap_q [2];
  logic signed [20:0]         step_i [2];
  logic signed [20:0]         step_q [2];

  always_comb begin
    write_pair = 2'd0;
    if (step[8]) begin
      write_pair = 2'd1;
    end
    if (step[9]) begin
      write_pair = 2'd2;
    end
    if (step[10]) begin
      write_pair = 2'd3;
    end
  end

  assign write = adapt && (|step[10:7]);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      step_i[k] = (21'(update_product_ii[k]) + 21'(update_product_qq[k]) + 21'sd32) >>> UPDATE_SHIFT;
      step_q[k] = (21'(update_product_qi[k]) - 21'(update_product_iq[k]) + 21'sd32) >>> UPDATE_SHIFT;
      new_tap_i[k] = tap_i[2 * write_pair + k] + TAP_BITS'(step_i[k]);
      new_tap_q[k] = tap_q[2 * write_pair + k] + TAP_BITS'(step_q[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        tap_i[k] <= (k == CENTRE_TAP) ? TAP_BITS'(1 << TAP_FRACTION) : '0;
        tap_q[k] <= '0;
      end
    end else if (clear) begin
      for (int k = 0; k < 8; k++) begin
        tap_i[k] <= (k == CENTRE_TAP) ? TAP_BITS'(1 << TAP_FRACTION) : '0;
        tap_q[k] <= '0;
      end
    end else if (write) begin
      for (int k = 0; k < 2; k++) begin
        tap_i[2 * write_pair + k] <= new_tap_i[k];
        tap_q[2 * write_pair + k] <= new_tap_q[k];
      end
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
        if (step[5] && (rotated_pass == 2'd2) && (&whole_history)) begin
          pending[p] <= 1'b1;
        end else if (write && (write_pair == 2'(p))) begin
          pending[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && (|step[3:0])) begin
      assert (!pending[fir_pair]);
    end
    if (rst_n && write) begin
      assert (step[7 + write_pair]);
    end
  end

endmodule
