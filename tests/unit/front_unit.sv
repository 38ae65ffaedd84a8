module front_unit #(
  parameter int TAPS = 17
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic [31:0]        config_timing_step,
  input  logic [31:0]        config_timing_gain,
  input  logic [13*16-1:0]   config_coefficients,
  input  logic               sample_valid,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic               sample_first,
  input  logic               sample_last,
  output logic               sample_hold,
  input  logic               pass_start,
  input  logic [1:0]         pass_number,
  output logic               symbol_valid,
  output logic signed [15:0] symbol_i,
  output logic signed [15:0] symbol_q,
  output logic               symbol_first,
  output logic               symbol_last,
  output logic               symbol_whole,
  output logic [1:0]         symbol_pass,
  output logic [1:0]         seam_folds,
  output logic [31:0]        timing_step_estimate
);

  logic               step_request;
  logic               step_ended;
  logic [1:0]         step_pass;
  logic               step_seam;
  logic               step_final;
  logic               low_rate;
  logic               step_valid;
  logic [31:0]        step_value;
  logic [40:0]        pass_phase;
  logic [40:0]        pair_position;
  logic               pair_valid;
  logic signed [13:0] pair_on_i;
  logic signed [13:0] pair_on_q;
  logic               pair_on_whole;
  logic signed [13:0] pair_mid_i;
  logic signed [13:0] pair_mid_q;
  logic               pair_mid_whole;
  logic               pair_real;
  logic               pair_last;
  logic [1:0]         pair_pass;
  logic [9:0]         pair_index;
  logic [9:0]         symbol_index;
  logic signed [15:0] symbol_mid_i;
  logic signed [15:0] symbol_mid_q;

  farrow_interpolator #(.TAPS(TAPS)) interpolator (.*);

  matched_filter #(.TAPS(TAPS)) filter (.*);

  timing_recovery #(.TAPS(TAPS)) recovery (.*);

endmodule
