module front_bench;

  parameter int TAPS = 17;
  string CASE;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               clear = 1'b0;
  logic [31:0]        config_timing_step;
  logic [31:0]        config_timing_gain;
  logic [13*16-1:0]   config_coefficients;
  logic               sample_valid;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic               sample_first;
  logic               sample_last;
  logic               sample_hold;
  logic               pass_start;
  logic [1:0]         pass_number;
  logic               symbol_valid;
  logic signed [15:0] symbol_i;
  logic signed [15:0] symbol_q;
  logic               symbol_first;
  logic               symbol_last;
  logic               symbol_whole;
  logic [1:0]         symbol_pass;
  logic [1:0]         seam_folds;
  logic [31:0]        timing_step_estimate;

  front_unit #(.TAPS(TAPS)) dut (.*);

  always #4 clk = !clk;

  // vectors
  logic [23:0] samples [4096];
  logic [31:0] settings [17];
  logic [39:0] expected [4096];
  logic [31:0] expected_count [1];
  logic [31:0] expected_estimate [2];

  initial begin
    if (!$value$plusargs("case=%s", CASE)) begin
      $fatal(1, "no +case=folder given");
    end
    $readmemh({CASE, "/samples.hex"}, samples);
    $readmemh({CASE, "/config.hex"}, settings);
    $readmemh({CASE, "/symbols.hex"}, expected);
    $readmemh({CASE, "/count.hex"}, expected_count);
    $readmemh({CASE, "/estimate.hex"}, expected_estimate);
  end

  // settings: step, gain, coefficients 0..12, read gaps and pass gap, taps
  logic [31:0] gap_mask;
  always_comb begin
    config_timing_step = settings[0];
    config_timing_gain = settings[1];
    for (int k = 0; k < 13; k++) begin
      config_coefficients[16*k +: 16] = settings[2 + k][15:0];
    end
    gap_mask = (32'd1 << settings[15][7:0]) - 32'd1;
  end

  // capture read: address at the decision, sample at the interpolator input four edges later
  logic [15:0] lfsr = 16'hACE1;
  logic [4:0]  pipe_valid = '0;
  logic [4:0]  pipe_first = '0;
  logic [4:0]  pipe_last = '0;
  logic [11:0] pipe_index [5];
  logic [12:0] read_index = '0;
  logic [2:0]  read_pass = '0;
  logic        reading = 1'b0;
  logic [7:0]  pass_wait = '0;
  logic        issue;
  logic        skip;
  int          stall_cycles = 0;
  int          cycles = 0;

  assign skip = settings[15][7:0] != 0 && (lfsr & gap_mask[15:0]) == 16'd0;
  assign issue = reading && !sample_hold && !skip && pass_wait == 0;

  always_ff @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    pass_start <= 1'b0;
    if (reading && sample_hold) begin
      stall_cycles <= stall_cycles + 1;
    end
    if (pass_wait != 0) begin
      pass_wait <= pass_wait - 8'd1;
    end
    pipe_valid <= {pipe_valid[3:0], issue};
    pipe_first <= {pipe_first[3:0], issue && read_index == 0};
    pipe_last <= {pipe_last[3:0], issue && read_index == 4095};
    // passes 1 and 3 read the record from its end
    pipe_index[0] <= read_pass[0] ? read_index[11:0] : ~read_index[11:0];
    for (int n = 1; n < 5; n++) begin
      pipe_index[n] <= pipe_index[n-1];
    end
    if (issue) begin
      if (read_index == 0) begin
        pass_start <= 1'b1;
        pass_number <= read_pass[1:0];
      end
      if (read_index == 4095) begin
        read_index <= '0;
        read_pass <= read_pass + 3'd1;
        pass_wait <= settings[15][15:8];
        if (read_pass == 3'd3) begin
          reading <= 1'b0;
        end
      end else begin
        read_index <= read_index + 13'd1;
      end
    end
  end

  assign sample_valid = pipe_valid[4];
  assign sample_first = pipe_first[4];
  assign sample_last = pipe_last[4];
  assign sample_i = samples[pipe_index[4]][11:0];
  assign sample_q = samples[pipe_index[4]][23:12];

  // compare
  int received = 0;
  int errors = 0;
  int skipped = 0;
  int since = 0;
  int first_read = -1;
  int last_symbol = 0;
  int most_queued = 0;
  int most_waiting = 0;
  logic [39:0] actual;

  assign actual = {3'b0, symbol_pass, symbol_whole, symbol_last, symbol_first, symbol_q, symbol_i};

  always_ff @(posedge clk) begin
    cycles <= cycles + 1;
    since <= symbol_valid ? 0 : since + 1;
    if (symbol_valid && received != 0 && since >= 8) begin
      skipped <= skipped + since / 8;
    end
    if (reading && dut.interpolator.queue_count > most_queued) begin
      most_queued <= dut.interpolator.queue_count;
    end
    if (reading && dut.recovery.fifo_count > most_waiting) begin
      most_waiting <= dut.recovery.fifo_count;
    end
    if (issue && first_read < 0) begin
      first_read <= cycles;
    end
    if (symbol_valid) begin
      last_symbol <= cycles;
    end
    if (symbol_valid) begin
      if (received >= expected_count[0] || actual !== expected[received]) begin
        if (errors < 10) begin
          $display("symbol %0d: got %010h expected %010h", received, actual, expected[received]);
        end
        errors <= errors + 1;
      end
      received <= received + 1;
    end
  end

  initial begin
    pass_number = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    clear <= 1'b1;
    @(posedge clk);
    clear <= 1'b0;
    repeat (4) @(posedge clk);
    reading <= 1'b1;
    wait (received == expected_count[0] || cycles > 40000);
    repeat (50) @(posedge clk);
    if (seam_folds !== expected_estimate[1][1:0]) begin
      $display("last seam folds %0d expected %0d", seam_folds, expected_estimate[1]);
      errors = errors + 1;
    end
    if (timing_step_estimate !== expected_estimate[0]) begin
      $display("timing step estimate %08h expected %08h", timing_step_estimate, expected_estimate[0]);
      errors = errors + 1;
    end
    if (received != expected_count[0]) begin
      $display("received %0d symbols, expected %0d", received, expected_count[0]);
      errors = errors + 1;
    end
    $display("%s: %0d symbols, last one %0d cycles after the first read, %0d stalled reads, %0d skipped slots",
             CASE, received, last_symbol - first_read, stall_cycles, skipped);
    $display("most entries in the output queue %0d, in the correction queue %0d", most_queued, most_waiting);
    if (errors != 0) begin
      $fatal(1, "FAIL %s: %0d errors", CASE, errors);
    end
    $display("PASS %s", CASE);
    $finish;
  end

endmodule
