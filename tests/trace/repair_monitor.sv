module repair_monitor (
  input logic clk_core
);

  // Release 3.2's timing loop and capture handshake differ from release 3.0's only where a limit of the
  // loop acts, a pass would start outside its first step, reads are slowed for a low rate, or arm falls
  // on an acknowledge that a reset of the sample domain has since cleared. The first such cycle of a run
  // is written to the file that +repairs names, and the port comparison accepts differences from then on.
  localparam logic [31:0] OLD_MIN = 32'd6 << 28;
  localparam logic [31:0] OLD_MAX = 32'd12 << 28;

  integer file;
  string  name;
  logic   reported = 1'b0;

  initial begin
    file = 0;
    if ($value$plusargs("repairs=%s", name)) begin
      file = $fopen(name, "w");
    end
  end

  // pass start that release 3.0 folds
  logic signed [43:0] old_fold;

  always_comb begin
    old_fold = {u_timing_recovery.phase_high, u_timing_recovery.phase_low};
    if (u_timing_recovery.phase_high < 0) begin
      old_fold = u_timing_recovery.phase_plus;
    end else if (u_timing_recovery.minus_high >= 0) begin
      old_fold = u_timing_recovery.phase_minus;
    end
    if (old_fold < 0) begin
      old_fold = '0;
    end
  end

  // timing loop requests
  // The interpolator requests a step once after reset, before any clear has loaded the frequency word, and
  // both releases then ignore the step, so requests count only from the first clear.
  logic        cleared = 1'b0;
  logic        limited;
  logic        timing_differs;
  logic [31:0] frequency_chosen;
  logic [31:0] step_chosen;

  assign frequency_chosen = u_timing_recovery.apply ? u_timing_recovery.frequency_candidate
                                                    : u_timing_recovery.frequency;
  assign step_chosen = u_timing_recovery.apply ? u_timing_recovery.step_candidate
                                               : u_timing_recovery.frequency_limited;

  always @(posedge clk_core) begin
    if (!u_timing_recovery.rst_n) begin
      cleared <= 1'b0;
    end else if (u_timing_recovery.clear) begin
      cleared <= 1'b1;
    end
  end

  assign limited = u_timing_recovery.step_high != 0
                   || u_timing_recovery.step_low[31:0] != u_timing_recovery.step_candidate;
  assign timing_differs = u_timing_recovery.rst_n && !u_timing_recovery.clear && cleared
                          && u_timing_recovery.step_request
                          && (u_timing_recovery.low_rate
                              || frequency_chosen < OLD_MIN
                              || frequency_chosen > OLD_MAX
                              || step_chosen < OLD_MIN
                              || step_chosen > OLD_MAX
                              || (u_timing_recovery.apply && (limited || !u_timing_recovery.integral_taken))
                              || (u_timing_recovery.step_seam && u_timing_recovery.normalized != old_fold));

  // arm lowered where release 3.0 waits for a new acknowledge
  logic capture_differs;

  assign capture_differs = u_capture_read.rst_n && !u_capture_read.arm_accept && u_capture_read.arm
                           && !u_capture_read.armed && u_capture_read.acknowledged
                           && !u_capture_read.acknowledge_synchronized;

  always @(posedge clk_core) begin
    if (file != 0 && !reported && (timing_differs || capture_differs)) begin
      $fwrite(file, "%0t %s\n", $time, timing_differs ? "timing" : "capture");
      $fflush(file);
      reported <= 1'b1;
    end
  end

endmodule
