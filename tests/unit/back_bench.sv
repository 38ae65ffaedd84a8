module back_bench;

  string CASE;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               clear = 1'b0;
  logic [31:0]        config_mode;
  logic [31:0]        config_slicer_scale;
  logic [31:0]        config_carrier_freq;
  logic [31:0]        config_carrier_gain;
  logic [31:0]        config_eq_step;
  logic               symbol_valid = 1'b0;
  logic signed [15:0] symbol_i = '0;
  logic signed [15:0] symbol_q = '0;
  logic               symbol_first = 1'b0;
  logic               symbol_last = 1'b0;
  logic               symbol_whole = 1'b0;
  logic [1:0]         symbol_pass = '0;
  logic [1:0]         seam_folds = '0;
  logic               rotated_valid;
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;
  logic               rotated_first;
  logic               rotated_last;
  logic               rotated_whole;
  logic [1:0]         rotated_pass;
  logic               equalized_valid;
  logic signed [15:0] equalized_i;
  logic signed [15:0] equalized_q;
  logic               equalized_store;
  logic               equalized_last;
  logic [1:0]         equalized_pass;
  logic [31:0]        carrier_frequency_estimate;

  carrier_loop carrier (.*);

  lms_equalizer equalizer (.*);

  always #4 clk = !clk;

  // vectors
  logic [31:0] settings [11];
  logic [36:0] symbols [4096];
  logic [35:0] expected [4096];
  logic [31:0] expected_estimate [1];

  initial begin
    if (!$value$plusargs("case=%s", CASE)) begin
      $fatal(1, "no +case=folder given");
    end
    $readmemh({CASE, "/config.hex"}, settings);
    $readmemh({CASE, "/symbols.hex"}, symbols);
    $readmemh({CASE, "/expected.hex"}, expected);
    $readmemh({CASE, "/estimate.hex"}, expected_estimate);
  end

  assign config_mode = settings[0];
  assign config_slicer_scale = settings[1];
  assign config_carrier_freq = settings[2];
  assign config_carrier_gain = settings[3];
  assign config_eq_step = settings[4];

  // symbol slots of eight cycles, some skipped, and a longer gap at each seam
  logic [15:0] lfsr = 16'hACE1;
  logic [15:0] gap_mask;
  logic        sending = 1'b0;
  int          sent = 0;
  int          slot = 0;

  assign gap_mask = (16'd1 << settings[5][3:0]) - 16'd1;

  always_ff @(posedge clk) begin
    symbol_valid <= 1'b0;
    if (sending) begin
      slot <= (slot == 7) ? 0 : slot + 1;
      if (slot == 7) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        if (sent < settings[6] && !(settings[5] != 0 && (lfsr & gap_mask) == 16'd0)) begin
          symbol_valid <= 1'b1;
          {symbol_pass, symbol_whole, symbol_last, symbol_first, symbol_q, symbol_i} <= symbols[sent];
          seam_folds <= settings[7 + symbols[sent][36:35]][1:0];
          sent <= sent + 1;
        end
      end
    end
  end

  // compare
  int          received = 0;
  int          errors = 0;
  int          stored = 0;
  logic [35:0] actual;

  assign actual = {equalized_pass, equalized_last, equalized_store, equalized_q, equalized_i};

  always_ff @(posedge clk) begin
    if (rst_n && equalized_valid) begin
      if (received >= settings[6] || actual !== expected[received]) begin
        if (errors < 10) begin
          $display("symbol %0d: got %09h expected %09h", received, actual, expected[received]);
        end
        errors <= errors + 1;
      end
      if (equalized_store) begin
        stored <= stored + 1;
      end
      received <= received + 1;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    clear <= 1'b1;
    @(posedge clk);
    clear <= 1'b0;
    repeat (3) @(posedge clk);
    sending <= 1'b1;
    wait (received == settings[6] || sent > 5000);
    repeat (20) @(posedge clk);
    if (carrier_frequency_estimate !== expected_estimate[0]) begin
      $display("carrier frequency estimate %08h expected %08h", carrier_frequency_estimate, expected_estimate[0]);
      errors = errors + 1;
    end
    $display("%s: %0d symbols compared, %0d stored", CASE, received, stored);
    if (errors != 0) begin
      $fatal(1, "FAIL %s: %0d errors", CASE, errors);
    end
    $display("PASS %s", CASE);
    $finish;
  end

endmodule
