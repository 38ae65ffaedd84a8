module qam_analyzer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_MODE = 12'h014;
  localparam logic [11:0] ADDRESS_TRIGGER = 12'h018;
  localparam logic [11:0] ADDRESS_SLICER_SCALE = 12'h01C;
  localparam logic [11:0] ADDRESS_TIMING_STEP = 12'h020;
  localparam logic [11:0] ADDRESS_TIMING_GAIN = 12'h024;
  localparam logic [11:0] ADDRESS_CARRIER_FREQ = 12'h028;
  localparam logic [11:0] ADDRESS_EQ_STEP = 12'h030;
  localparam logic [11:0] ADDRESS_MF_COEF = 12'h040;
  localparam logic [11:0] ADDRESS_EVM = 12'h100;
  localparam logic [11:0] ADDRESS_SYMBOL_COUNT = 12'h114;
  localparam logic [11:0] ADDRESS_PASS_CYCLES = 12'h118;
  localparam logic [11:0] ADDRESS_TIMING_STEP_EST = 12'h11C;
  localparam logic [11:0] ADDRESS_CARRIER_FREQ_EST = 12'h120;
  localparam logic [11:0] ADDRESS_EVM_LIMIT = 12'h124;

  // release 2.1; releases 1.0 to 2.0 read 0x514D_0001
  localparam logic [31:0] ID_VALUE = 32'h514D_0002;
  localparam logic [31:0] TIMING_GAIN_RESET = 32'h0003_5857;
  localparam logic [31:0] MODE_RESERVED = 32'h0000_0020;

  localparam logic [31:0] COMMAND_ARM = 32'h1;
  localparam logic [31:0] COMMAND_START = 32'h2;
  localparam logic [31:0] COMMAND_DISARM = 32'h4;

  localparam int STATUS_ARMED = 0;
  localparam int STATUS_RECORD = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_DONE = 3;
  localparam int STATUS_CORE_IN_RESET = 5;
  localparam int STATUS_OVER_LIMIT = 6;

  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_CAPTURED = 32'h2;
  localparam logic [31:0] IRQ_REFUSED = 32'h4;
  localparam logic [31:0] IRQ_ABORTED = 32'h8;
  localparam logic [31:0] IRQ_ALL = 32'hF;
  localparam logic [31:0] IRQ_OVER_LIMIT = 32'h10;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int RECORD_LENGTH = 4096;
  localparam int PASS_CYCLES_LIMIT = 16500;
  localparam int CORE_RESET_MINIMUM = 8;
  localparam int AXI_RESET_MINIMUM = 4;
  localparam int SAMPLE_RESET_MINIMUM = 4;

  // one pass of a measurement takes about 4,100 cycles, so this bounds a full one with its read-back
  localparam int MEASUREMENT_TIMEOUT_CORE = 40000;
  localparam int TRANSFER_TIMEOUT_AXI = 400;

  // ARM tries after an immediate DISARM: one while clk_sample is stopped, then the handshake closes within
  // about 170 ns, and each try takes about 90 ns
  localparam int REARM_TRIES = 4;

  // The sign-off builds the design with its own TAPS of 13. A build that defines BENCH_TAPS sets the filter
  // length instead, for the seam cases of that length.
`ifdef BENCH_TAPS
  localparam int TAPS = `BENCH_TAPS;
`else
  localparam int TAPS = 13;
`endif

  // ports
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_sample = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_sample_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic [7:0] smp_tag = '0;
  logic [31:0] sym_tdata;
  logic sym_tvalid;
  logic sym_tlast;
  logic sym_tready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

`ifdef BENCH_TAPS
  qam_analyzer #(.TAPS(TAPS)) dut (
`else
  qam_analyzer dut (
`endif
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .clk_sample(clk_sample),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .rst_sample_n(rst_sample_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_tag(smp_tag),
    .sym_tdata(sym_tdata),
    .sym_tvalid(sym_tvalid),
    .sym_tlast(sym_tlast),
    .sym_tready(sym_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real core_period_ns = 8.51;
  real sample_period_ns = 16.27;
  real sample_phase_ns = 3.1415926;
  real axi_lag_ns = 0.19;
  real drive_delay_ns = 1.0;
  string test_name = "workload";
  int unsigned seed = 1;
  real watchdog_us = 100.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 8.51;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  end

  // clocks
  initial begin
    #0.001;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // clk_axi rises on every other clk_core rising edge, a little late as from the chip's divider
  // axi_slip holds clk_axi for one clk_core cycle, which the resets run uses to reach the other phase.
  bit axi_slip = 1'b0;

  always @(posedge clk_core) begin
    #(axi_lag_ns);
    if (axi_slip) begin
      axi_slip = 1'b0;
    end else begin
      clk_axi = ~clk_axi;
    end
  end

  // clk_sample stops low while sample_clock_stopped is set, which the capture run's re-arm sweep uses
  bit sample_clock_stopped = 1'b0;

  initial begin
    #(sample_phase_ns);
    forever begin
      #(sample_period_ns / 2.0);
      if (clk_sample || !sample_clock_stopped) begin
        clk_sample = ~clk_sample;
      end
    end
  end

  longint core_cycles = 0;
  longint axi_cycles = 0;
  realtime core_rise_time = 0.0;
  realtime core_rise_period = 0.0;

  // The half period is rounded to the 1 ps precision, so the period as simulated is measured.
  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
    core_rise_period = $realtime - core_rise_time;
    core_rise_time = $realtime;
  end

  always @(posedge clk_axi) begin
    axi_cycles <= axi_cycles + 1;
  end

  // checks and verdict
  int check_count = 0;
  int error_count = 0;

  function automatic void check(input bit condition, input string label);
    check_count++;
    if (condition) begin
      $display("check %s: ok", label);
    end else begin
      error_count++;
      $display("check %s: FAIL", label);
    end
  endfunction

  // a monitor that fails every cycle would flood the log, so only the first failures print
  function automatic void quiet_check(input bit condition, input string label);
    if (!condition) begin
      error_count++;
      if (error_count <= 40) begin
        $display("check %s: FAIL", label);
      end
    end
  endfunction

  task automatic finish_run();
    check(timing_violations == 0, $sformatf("AXI handshake timing as specified (%0d transfers off)", timing_violations));
    $display("simulated %0.0f us", $realtime / 1000.0);
    if (error_count == 0) begin
      $display("%0d checks passed, 0 failed", check_count);
      $display("BENCH PASS");
    end else begin
      $display("%0d checks, %0d failed", check_count, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // a hang makes every later check meaningless, so the run stops there
  task automatic fatal(input string label);
    error_count++;
    $display("check %s: FAIL (run stopped)", label);
    finish_run();
  endtask

  // pseudo-random numbers from the seed, independent of the simulator's own
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] ready_random_state = 64'hD1B5_4A32_D192_ED03;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // clock steps; every drive happens one ns after a rising edge, every sample at the falling edge
  task automatic core_step(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(drive_delay_ns);
  endtask

  task automatic axi_step(input int cycles);
    repeat (cycles) @(posedge clk_axi);
    #(drive_delay_ns);
  endtask

  task automatic sample_step(input int cycles);
    repeat (cycles) @(posedge clk_sample);
    #(drive_delay_ns);
  endtask

  task automatic core_step_until(input longint cycle);
    while (core_cycles < cycle) begin
      @(posedge clk_core);
    end
    #(drive_delay_ns);
  endtask

  // case files
  localparam logic [32:0] EMPTY_WORD = 33'h1_0000_0000;

  logic [32:0] register_words [0:511];
  logic [32:0] stream_words [0:16383];
  logic [32:0] symbol_words [0:1023];
  logic [32:0] result_words [0:63];
  logic [32:0] bound_words [0:1];

  int register_write_count = 0;
  int stream_word_count = 0;
  int symbol_word_count = 0;
  int result_count = 0;
  int trigger_index = 0;
  int expected_symbol_count = 0;
  int design_symbol_count = 0;
  logic [31:0] trigger_setting = '0;
  bit case_ready = 1'b0;
  bit bound_ready = 1'b0;

  function automatic bit file_present(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic bit tag_matches(input logic [31:0] word, input logic [31:0] trigger);
    logic [7:0] tag;
    logic [7:0] value;
    logic [7:0] mask;
    tag = word[31:24];
    value = trigger[7:0];
    mask = trigger[15:8];
    return (tag & mask) == (value & mask);
  endfunction

  task automatic load_case(input string name);
    string folder;
    bit present;
    case_ready = 1'b0;
    folder = {"tests/cases/", name, "/"};
    present = file_present({folder, "regs.hex"}) && file_present({folder, "stream.hex"})
            && file_present({folder, "symbols.hex"}) && file_present({folder, "results.hex"});
    check(present, $sformatf("%s case files present", name));
    if (!present) begin
      return;
    end

    foreach (register_words[index]) register_words[index] = EMPTY_WORD;
    foreach (stream_words[index]) stream_words[index] = EMPTY_WORD;
    foreach (symbol_words[index]) symbol_words[index] = EMPTY_WORD;
    foreach (result_words[index]) result_words[index] = EMPTY_WORD;
    $readmemh({folder, "regs.hex"}, register_words);
    $readmemh({folder, "stream.hex"}, stream_words);
    $readmemh({folder, "symbols.hex"}, symbol_words);
    $readmemh({folder, "results.hex"}, result_words);

    // the true EVM window, for the cases that have one
    foreach (bound_words[index]) bound_words[index] = EMPTY_WORD;
    if (file_present({folder, "bound.hex"})) begin
      $readmemh({folder, "bound.hex"}, bound_words);
    end
    bound_ready = bound_words[0] != EMPTY_WORD && bound_words[1] != EMPTY_WORD;

    // counts
    register_write_count = 0;
    while (register_write_count * 2 + 1 < 512 && register_words[register_write_count * 2 + 1] != EMPTY_WORD) begin
      register_write_count++;
    end
    stream_word_count = 0;
    while (stream_word_count < 16384 && stream_words[stream_word_count] != EMPTY_WORD) begin
      stream_word_count++;
    end
    symbol_word_count = 0;
    while (symbol_word_count < 1024 && symbol_words[symbol_word_count] != EMPTY_WORD) begin
      symbol_word_count++;
    end
    result_count = 0;
    while (result_count * 2 + 1 < 64 && result_words[result_count * 2 + 1] != EMPTY_WORD) begin
      result_count++;
    end

    // trigger setting and record position
    trigger_setting = '0;
    for (int index = 0; index < register_write_count; index++) begin
      if (register_words[index * 2][11:0] == ADDRESS_TRIGGER) begin
        trigger_setting = register_words[index * 2 + 1][31:0];
      end
    end
    trigger_index = -1;
    for (int index = 0; index < stream_word_count && trigger_index < 0; index++) begin
      if (tag_matches(stream_words[index][31:0], trigger_setting)) begin
        trigger_index = index;
      end
    end

    // expected symbol count
    expected_symbol_count = -1;
    for (int index = 0; index < result_count; index++) begin
      if (result_words[index * 2][11:0] == ADDRESS_SYMBOL_COUNT) begin
        expected_symbol_count = int'(result_words[index * 2 + 1][9:0]);
      end
    end

    check(trigger_index > 0 && trigger_index + RECORD_LENGTH <= stream_word_count
          && expected_symbol_count == symbol_word_count && expected_symbol_count > 0 && result_count >= 7,
          $sformatf("%s case files consistent (%0d writes, trigger at %0d of %0d samples, %0d symbols, %0d results)",
                    name, register_write_count, trigger_index, stream_word_count, symbol_word_count, result_count));
    case_ready = trigger_index > 0 && trigger_index + RECORD_LENGTH <= stream_word_count
                 && expected_symbol_count == symbol_word_count && expected_symbol_count > 0;
  endtask

  // axi4-lite master
  bit write_in_flight = 1'b0;
  bit read_in_flight = 1'b0;
  bit abort_on_axi_reset = 1'b0;

  // write agent; a master in reset drops its transfer
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [7:0] address_delay;
    logic [7:0] data_delay;
  } write_request_type;

  write_request_type write_requests[$];
  int axi_resets = 0;
  int timing_violations = 0;
  int write_requests_issued = 0;
  longint write_handshake_axi_cycle = 0;
  longint read_handshake_axi_cycle = 0;
  int write_requests_done = 0;
  logic [1:0] write_last_response = 2'b00;
  real agent_delay_ns = 1.5;

  // requests are queued at the falling edge, so two queued together start on the same rising edge
  always begin
    write_request_type request;
    bit address_taken;
    bit data_taken;
    bit answered;
    bit address_handshake;
    bit data_handshake;
    bit response_handshake;
    logic [1:0] sampled_response;
    int waited;
    int address_edge;
    int data_edge;
    int expected_edge;
    int response_delay;
    int resets_before;
    @(posedge clk_axi);
    #(agent_delay_ns);
    if (write_requests.size() > 0) begin
      request = write_requests.pop_front();
      resets_before = rst_axi_n ? axi_resets : -1;
      address_edge = 0;
      data_edge = 0;
      write_in_flight = 1'b1;
      s_axil_awaddr = request.address;
      s_axil_awvalid = request.address_delay == 0;
      s_axil_wdata = request.data;
      s_axil_wstrb = request.strobe;
      s_axil_wvalid = request.data_delay == 0;
      s_axil_bready = 1'b1;
      address_taken = 1'b0;
      data_taken = 1'b0;
      answered = 1'b0;
      write_last_response = 2'b11;
      waited = 0;
      while (!answered) begin
        @(negedge clk_axi);
        address_handshake = s_axil_awvalid && s_axil_awready;
        data_handshake = s_axil_wvalid && s_axil_wready;
        response_handshake = s_axil_bvalid && s_axil_bready;
        sampled_response = s_axil_bresp;
        @(posedge clk_axi);
        #(agent_delay_ns);
        waited++;
        if (abort_on_axi_reset && !rst_axi_n) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          s_axil_bready = 1'b0;
          break;
        end
        if (address_handshake) begin
          address_taken = 1'b1;
          address_edge = waited;
          write_handshake_axi_cycle = axi_cycles;
          s_axil_awvalid = 1'b0;
        end else if (!address_taken && waited == int'(request.address_delay)) begin
          s_axil_awvalid = 1'b1;
        end
        if (data_handshake) begin
          data_taken = 1'b1;
          data_edge = waited;
          s_axil_wvalid = 1'b0;
        end else if (!data_taken && waited == int'(request.data_delay)) begin
          s_axil_wvalid = 1'b1;
        end
        if (response_handshake) begin
          quiet_check(address_taken && data_taken,
                      $sformatf("write response to 0x%03h after its address and data", request.address));
          answered = 1'b1;
          write_last_response = sampled_response;
          s_axil_bready = 1'b0;

          // ready one edge after both valids, the response one edge after the handshake, and one more for a
          // command that goes to the core
          expected_edge = (request.address_delay > request.data_delay ? int'(request.address_delay)
                                                                       : int'(request.data_delay)) + 2;
          response_delay = request.address == ADDRESS_COMMAND && request.strobe == 4'hF
                           && $countones(request.data[2:0]) == 1 ? 3 : 2;
          if (axi_resets == resets_before && (address_edge != expected_edge || data_edge != expected_edge
              || waited != expected_edge + response_delay)) begin
            timing_violations++;
            if (timing_violations <= 4) begin
              $display("  write to 0x%03h: address edge %0d, data edge %0d, response edge %0d, expected %0d and %0d",
                       request.address, address_edge, data_edge, waited, expected_edge, expected_edge + response_delay);
            end
          end
        end
        if (waited > TRANSFER_TIMEOUT_AXI) begin
          fatal($sformatf("write to 0x%03h answered", request.address));
        end
      end
      write_in_flight = 1'b0;
      write_requests_done++;
    end
  end

  task automatic axi_write_skewed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input int address_delay, input int data_delay, output logic [1:0] response);
    int id;
    @(negedge clk_axi);
    id = write_requests_issued;
    write_requests_issued++;
    write_requests.push_back('{address, data, strobe, 8'(address_delay), 8'(data_delay)});
    while (write_requests_done <= id) begin
      @(write_requests_done);
    end
    response = write_last_response;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    axi_write_skewed(address, data, strobe, 0, 0, response);
  endtask

  // writes offered back to back, the next address and data in the cycle after each handshake
  task automatic axi_write_sequence(input logic [11:0] addresses[], input logic [31:0] data[],
                                    output logic [1:0] responses[]);
                                        int count;
    int address_index;
    int data_index;
    int response_index;
    int waited;
    bit address_handshake;
    bit data_handshake;
    bit response_handshake;
    logic [1:0] sampled_response;
    count = addresses.size();
    responses = new[count];
    @(posedge clk_axi);
    #(drive_delay_ns);
    write_in_flight = 1'b1;
    address_index = 0;
    data_index = 0;
    response_index = 0;
    s_axil_awaddr = addresses[0];
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data[0];
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    waited = 0;
    while (response_index < count) begin
      @(negedge clk_axi);
      address_handshake = s_axil_awvalid && s_axil_awready;
      data_handshake = s_axil_wvalid && s_axil_wready;
      response_handshake = s_axil_bvalid && s_axil_bready;
      sampled_response = s_axil_bresp;
      @(posedge clk_axi);
      #(drive_delay_ns);
      if (address_handshake) begin
        address_index++;
        s_axil_awvalid = address_index < count;
        if (address_index < count) begin
          s_axil_awaddr = addresses[address_index];
        end
      end
      if (data_handshake) begin
        data_index++;
        s_axil_wvalid = data_index < count;
        if (data_index < count) begin
          s_axil_wdata = data[data_index];
        end
      end
      if (response_handshake) begin
        quiet_check(response_index < address_index && response_index < data_index,
                    "write response after its address and data");
        responses[response_index] = sampled_response;
        response_index++;
      end
      waited++;
      if (waited > TRANSFER_TIMEOUT_AXI) begin
        fatal("back-to-back writes answered");
      end
    end
    s_axil_bready = 1'b0;
    write_in_flight = 1'b0;
  endtask

  task automatic axi_read_sequence(input logic [11:0] addresses[], output logic [31:0] data[],
                                   output logic [1:0] responses[]);
                                       int count;
    int address_index;
    int data_index;
    int waited;
    bit address_handshake;
    bit data_handshake;
    logic [31:0] sampled_data;
    logic [1:0] sampled_response;
    count = addresses.size();
    data = new[count];
    responses = new[count];
    @(posedge clk_axi);
    #(drive_delay_ns);
    read_in_flight = 1'b1;
    address_index = 0;
    data_index = 0;
    s_axil_araddr = addresses[0];
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    waited = 0;
    while (data_index < count) begin
      @(negedge clk_axi);
      address_handshake = s_axil_arvalid && s_axil_arready;
      data_handshake = s_axil_rvalid && s_axil_rready;
      sampled_data = s_axil_rdata;
      sampled_response = s_axil_rresp;
      @(posedge clk_axi);
      #(drive_delay_ns);
      if (address_handshake) begin
        address_index++;
        s_axil_arvalid = address_index < count;
        if (address_index < count) begin
          s_axil_araddr = addresses[address_index];
        end
      end
      if (data_handshake) begin
        quiet_check(data_index < address_index, "read data after its address");
        data[data_index] = sampled_data;
        responses[data_index] = sampled_response;
        data_index++;
      end
      waited++;
      if (waited > TRANSFER_TIMEOUT_AXI) begin
        fatal("back-to-back reads answered");
      end
    end
    s_axil_rready = 1'b0;
    read_in_flight = 1'b0;
  endtask

  // read agent
  logic [11:0] read_requests[$];
  int read_requests_issued = 0;
  int read_requests_done = 0;
  logic [31:0] read_last_data = '0;
  logic [1:0] read_last_response = 2'b00;

  always begin
    logic [11:0] address;
    bit address_taken;
    bit answered;
    bit address_handshake;
    bit data_handshake;
    logic [31:0] sampled_data;
    logic [1:0] sampled_response;
    int waited;
    int address_edge;
    int resets_before;
    @(posedge clk_axi);
    #(agent_delay_ns);
    if (read_requests.size() > 0) begin
      address = read_requests.pop_front();
      resets_before = rst_axi_n ? axi_resets : -1;
      address_edge = 0;
      read_in_flight = 1'b1;
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
      address_taken = 1'b0;
      answered = 1'b0;
      read_last_data = 32'hDEAD_DEAD;
      read_last_response = 2'b11;
      waited = 0;
      while (!answered) begin
        @(negedge clk_axi);
        address_handshake = s_axil_arvalid && s_axil_arready;
        data_handshake = s_axil_rvalid && s_axil_rready;
        sampled_data = s_axil_rdata;
        sampled_response = s_axil_rresp;
        @(posedge clk_axi);
        #(agent_delay_ns);
        waited++;
        if (abort_on_axi_reset && !rst_axi_n) begin
          s_axil_arvalid = 1'b0;
          s_axil_rready = 1'b0;
          break;
        end
        if (address_handshake) begin
          address_taken = 1'b1;
          address_edge = waited;
          read_handshake_axi_cycle = axi_cycles;
          s_axil_arvalid = 1'b0;
        end
        if (data_handshake) begin
          quiet_check(address_taken, $sformatf("read data from 0x%03h after its address", address));
          answered = 1'b1;
          read_last_data = sampled_data;
          read_last_response = sampled_response;
          s_axil_rready = 1'b0;
          if (axi_resets == resets_before && (address_edge != 2 || waited != 4)) begin
            timing_violations++;
            if (timing_violations <= 4) begin
              $display("  read of 0x%03h: address edge %0d, data edge %0d, expected 2 and 4", address, address_edge,
                       waited);
            end
          end
        end
        if (waited > TRANSFER_TIMEOUT_AXI) begin
          fatal($sformatf("read of 0x%03h answered", address));
        end
      end
      read_in_flight = 1'b0;
      read_requests_done++;
    end
  end

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int id;
    @(negedge clk_axi);
    id = read_requests_issued;
    read_requests_issued++;
    read_requests.push_back(address);
    while (read_requests_done <= id) begin
      @(read_requests_done);
    end
    data = read_last_data;
    response = read_last_response;
  endtask

  function automatic string response_name(input logic [1:0] response);
    if (response == OKAY) begin
      return "OKAY";
    end
    return "SLVERR";
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                                input string label);
                                    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (label == "") begin
      quiet_check(response == expected, $sformatf("write 0x%08h to 0x%03h answers %0d (got %0d)", data, address,
                                                  expected, response));
    end else begin
      check(response == expected, $sformatf("%s answers %s", label, response_name(expected)));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    quiet_check(response == OKAY, $sformatf("read of 0x%03h answers OKAY (got %0d)", address, response));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDRESS_STATUS, status);
  endtask

  task automatic clear_irq_status(input logic [31:0] bits);
    write_register(ADDRESS_IRQ_STATUS, bits, OKAY, "");
  endtask

  // irq status must hold exactly the bits given; they are cleared after the check
  task automatic expect_irq_status(input logic [31:0] expected, input string label);
    logic [31:0] value;
    read_register(ADDRESS_IRQ_STATUS, value);
    check(value[4:0] == expected[4:0], $sformatf("%s: IRQ_STATUS 0x%0h, expected 0x%0h", label, value[4:0], expected[4:0]));
    if (value[4:0] != 5'h0) begin
      clear_irq_status({27'h0, value[4:0]});
    end
  endtask

  // a command that must be refused: SLVERR, REFUSED raised, and no other event
  task automatic expect_refused(input logic [31:0] command, input string label);
    write_register(ADDRESS_COMMAND, command, SLVERR, label);
    expect_irq_status(IRQ_REFUSED, {label, " sets REFUSED"});
  endtask

  // interrupt monitor
  int irq_rises = 0;
  logic irq_last = 1'b0;
  longint irq_rise_core_cycle = 0;
  longint irq_rise_axi_cycle = 0;
  bit monitors_on = 1'b0;

  always @(negedge clk_axi) begin
    if (monitors_on && rst_axi_n) begin
      if (irq === 1'b1 && irq_last !== 1'b1) begin
        irq_rises++;
        irq_rise_core_cycle = core_cycles;
        irq_rise_axi_cycle = axi_cycles;
      end
      irq_last = irq;
    end else begin
      irq_last = 1'b0;
    end
  end

  task automatic wait_irq(input int timeout_axi_cycles, input string label);
    int waited;
    waited = 0;
    while (irq !== 1'b1) begin
      @(negedge clk_axi);
      waited++;
      if (waited > timeout_axi_cycles) begin
        fatal($sformatf("%s: interrupt within %0d clk_axi cycles", label, timeout_axi_cycles));
      end
    end
    @(posedge clk_axi);
    #(drive_delay_ns);
  endtask

  // an interrupt that may not come; the caller judges it
  task automatic wait_irq_within(input int timeout_axi_cycles, output bit seen);
    int waited;
    waited = 0;
    while (irq !== 1'b1 && waited < timeout_axi_cycles) begin
      @(negedge clk_axi);
      waited++;
    end
    seen = irq === 1'b1;
    if (seen) begin
      @(posedge clk_axi);
      #(drive_delay_ns);
    end
  endtask

  // responses only to transfers in flight
  always @(negedge clk_axi) begin
    if (monitors_on && rst_axi_n && !axi_quiet) begin
      quiet_check(s_axil_bvalid !== 1'b1 || write_in_flight,
                  $sformatf("no write response without a write (core cycle %0d)", core_cycles));
      quiet_check(s_axil_rvalid !== 1'b1 || read_in_flight,
                  $sformatf("no read data without a read (core cycle %0d)", core_cycles));
    end
  end

  // axi port quiet in reset
  bit axi_quiet = 1'b0;

  always @(negedge clk_axi) begin
    if (axi_quiet) begin
      quiet_check(!s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid && !irq,
                  $sformatf("AXI port and irq quiet while clk_axi logic is in reset (core cycle %0d)", core_cycles));
    end
  end

  // sample driver; bit 33 marks a record sample, bit 32 is smp_valid
  logic [33:0] sample_queue[$];
  int record_samples_driven = 0;

  bit sample_override_on = 1'b0;
  logic [33:0] sample_override_word = '0;

  // an empty queue drives full-scale random samples while full_scale_fill is set, otherwise nothing
  bit full_scale_fill = 1'b0;

  always @(posedge clk_sample) begin
    logic [33:0] word;
    logic [31:0] data;
    #(drive_delay_ns);
    if (sample_override_on) begin
      smp_valid = sample_override_word[32];
      {smp_tag, smp_q, smp_i} = sample_override_word[31:0];
    end else if (sample_queue.size() > 0) begin
      word = sample_queue.pop_front();
      smp_valid = word[32];
      smp_tag = word[31:24];
      smp_q = word[23:12];
      smp_i = word[11:0];
      if (word[33]) begin
        record_samples_driven++;
      end
    end else if (full_scale_fill) begin
      data = random_word();
      smp_valid = 1'b1;
      smp_tag = data[7:0];
      smp_q = data[8] ? 12'h7FF : 12'h800;
      smp_i = data[9] ? 12'h7FF : 12'h800;
    end else begin
      smp_valid = 1'b0;
    end
  end

  // an idle word carries a matching tag, so a capture that takes invalid samples triggers on it
  function automatic logic [33:0] idle_sample();
    logic [31:0] data;
    data = random_word();
    data[31:24] = trigger_setting[7:0];
    return {2'b00, data};
  endfunction

  function automatic logic [33:0] pretrigger_sample();
    return {2'b01, stream_words[0][31:0]};
  endfunction

  task automatic push_stream(input int gap_percent);
    push_stream_from(0, gap_percent);
  endtask

  task automatic push_stream_from(input int first, input int gap_percent);
    record_samples_driven = 0;
    for (int index = first; index < stream_word_count; index++) begin
      if (gap_percent > 0 && random_range(0, 99) < gap_percent) begin
        sample_queue.push_back(idle_sample());
      end
      sample_queue.push_back({index >= trigger_index && index < trigger_index + RECORD_LENGTH, 1'b1,
                              stream_words[index][31:0]});
    end
  endtask

  // valid samples whose tag differs from the trigger value in one masked bit each
  task automatic push_tag_decoys(input logic [7:0] value, input logic [7:0] mask);
    logic [31:0] word;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (mask[bit_index]) begin
        word = stream_words[0][31:0];
        word[31:24] = value ^ (8'h01 << bit_index);
        sample_queue.push_back({2'b01, word});
      end
    end
  endtask

  task automatic wait_samples_drained();
    while (sample_queue.size() > 0) begin
      sample_step(1);
    end
    sample_step(1);
  endtask

  // symbol stream: ready driver and monitor
  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM, READY_UNTIL_TARGET} ready_mode_type;
  ready_mode_type ready_mode = READY_ALWAYS;
  int ready_target = 0;
  logic [32:0] beat_queue[$];
  int beats_total = 0;
  int valid_cycles = 0;
  bit held_pending = 1'b0;
  logic [31:0] held_data = '0;
  logic held_last = 1'b0;
  bit idle_known = 1'b0;
  bit core_quiet = 1'b0;

  always @(posedge clk_core) begin
    #(drive_delay_ns);
    case (ready_mode)
      READY_ALWAYS: sym_tready = 1'b1;
      READY_NEVER: sym_tready = 1'b0;
      READY_RANDOM: begin
        ready_random_state = ready_random_state ^ (ready_random_state << 13);
        ready_random_state = ready_random_state ^ (ready_random_state >> 7);
        ready_random_state = ready_random_state ^ (ready_random_state << 17);
        sym_tready = ready_random_state[5:4] != 2'b00;
      end
      READY_UNTIL_TARGET: sym_tready = beats_total < ready_target;
      default: sym_tready = 1'b1;
    endcase
  end

  always @(negedge clk_core) begin
    if (monitors_on && rst_core_n) begin
      if (held_pending) begin
        quiet_check(sym_tvalid === 1'b1 && sym_tdata === held_data && sym_tlast === held_last,
                    $sformatf("sym_tdata and sym_tlast held while sym_tvalid and not sym_tready (core cycle %0d)",
                              core_cycles));
      end

      // the output register loads only a word that it then offers
      if (sym_tvalid !== 1'b1) begin
        quiet_check(!idle_known || sym_tdata === held_data,
                    $sformatf("sym_tdata keeps the last word while sym_tvalid is low (core cycle %0d)", core_cycles));
        quiet_check(sym_tlast === 1'b0, $sformatf("sym_tlast low while sym_tvalid is low (core cycle %0d)",
                                                  core_cycles));
      end
      idle_known = 1'b1;
      if (sym_tvalid === 1'b1) begin
        valid_cycles++;
      end
      if (sym_tvalid === 1'b1 && sym_tready) begin
        beat_queue.push_back({sym_tlast, sym_tdata});
        beats_total++;
      end
      held_pending = sym_tvalid === 1'b1 && !sym_tready;
      held_data = sym_tdata;
      held_last = sym_tlast;
    end else begin
      held_pending = 1'b0;
      idle_known = 1'b0;
    end
    if (core_quiet) begin
      quiet_check(sym_tvalid === 1'b0, $sformatf("sym_tvalid low while clk_core logic is in reset (core cycle %0d)",
                                                 core_cycles));
    end
  end

  // resets; each is asserted at once and released one ns after a rising edge of its clock
  task automatic reset_axi(input int cycles);
    rst_axi_n = 1'b0;
    axi_resets++;
    axi_quiet = 1'b1;
    axi_step(cycles);
    rst_axi_n = 1'b1;
  endtask

  task automatic reset_core(input int cycles);
    rst_core_n = 1'b0;
    core_quiet = 1'b1;
    core_step(cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_sample(input int cycles);
    rst_sample_n = 1'b0;
    sample_step(cycles);
    rst_sample_n = 1'b1;
  endtask

  // the AXI port stays quiet on the first three edges after the release, the fourth may complete a transfer
  task automatic release_quiet_axi();
    axi_step(3);
    axi_quiet = 1'b0;
  endtask

  task automatic release_quiet_core();
    core_step(2);
    core_quiet = 1'b0;
  endtask

  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_sample_n = 1'b0;
    axi_step(10);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_sample_n = 1'b1;
    axi_step(6);
  endtask

  // measurement steps; a skipped address keeps the value that the register has
  task automatic configure(input bit stream_enable, input logic [11:0] skipped_address = 12'hFFF);
    logic [31:0] mode;
    for (int index = 0; index < register_write_count; index++) begin
      if (register_words[index * 2][11:0] != skipped_address) begin
        write_register(register_words[index * 2][11:0], register_words[index * 2 + 1][31:0], OKAY, "");
      end
    end
    read_register(ADDRESS_MODE, mode);
    mode[4] = stream_enable;
    write_register(ADDRESS_MODE, mode, OKAY, "");
    write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL, OKAY, "");
  endtask

  task automatic arm(input string label);
    write_register(ADDRESS_COMMAND, COMMAND_ARM, OKAY, {label, " ARM"});
    fill_meaningful = 1'b1;
  endtask

  // after a reset of the core the capture handshake may still be closing, so ARM can be refused a few times
  task automatic arm_after_reset(input string label);
    logic [1:0] response;
    int tries;
    tries = 0;
    response = SLVERR;
    while (response != OKAY && tries < 8) begin
      axi_write(ADDRESS_COMMAND, COMMAND_ARM, 4'hF, response);
      if (response != OKAY) begin
        clear_irq_status(IRQ_REFUSED);
        axi_step(20);
      end
      tries++;
    end
    check(response == OKAY, $sformatf("%s ARM accepted after %0d tries", label, tries));
    fill_meaningful = 1'b1;
  endtask

  bit fill_meaningful = 1'b0;

  task automatic wait_captured(input string label);
    logic [31:0] status;
    wait_irq(sample_queue.size() + 2000, {label, " capture"});
    check(record_samples_driven == RECORD_LENGTH,
          $sformatf("%s CAPTURED only after the whole record was driven (%0d of %0d)", label, record_samples_driven,
                    RECORD_LENGTH));
    expect_irq_status(IRQ_CAPTURED, {label, " capture"});
    read_status(status);
    check(status[STATUS_RECORD] && !status[STATUS_ARMED] && !status[STATUS_BUSY]
          && (status[28:16] == 13'd4096 || !fill_meaningful),
          $sformatf("%s STATUS after capture 0x%08h has RECORD, FILL 4096, not ARMED, not BUSY", label, status));
  endtask

  task automatic capture(input string label, input int gap_percent);
    arm(label);
    sample_step(8);
    push_stream(gap_percent);
    wait_captured(label);
    wait_samples_drained();
  endtask

  task automatic compare_results(input string label);
    logic [31:0] value;
    int mismatches;
    mismatches = 0;
    for (int index = 0; index < result_count; index++) begin
      read_register(result_words[index * 2][11:0], value);
      if (value !== result_words[index * 2 + 1][31:0]) begin
        mismatches++;
        $display("  result 0x%03h: 0x%08h, expected 0x%08h", result_words[index * 2][11:0], value,
                 result_words[index * 2 + 1][31:0]);
      end
    end
    check(mismatches == 0, $sformatf("%s results match the model (%0d registers)", label, result_count));
  endtask

  task automatic start_measurement(input string label, output longint start_cycle);
    write_register(ADDRESS_COMMAND, COMMAND_START, OKAY, {label, " START"});
    start_cycle = core_cycles;
  endtask

  // wait for DONE, check the event, status, results and cycle count
  task automatic finish_measurement(input string label, input longint start_cycle, output int pass_cycles);
    logic [31:0] status;
    logic [31:0] value;
    longint own_cycles;
    wait_irq(MEASUREMENT_TIMEOUT_CORE / 2, {label, " measurement"});
    own_cycles = irq_rise_core_cycle - start_cycle;
    expect_irq_status(IRQ_DONE, {label, " measurement"});
    read_status(status);
    check(status[STATUS_DONE] && !status[STATUS_BUSY],
          $sformatf("%s STATUS after the measurement 0x%08h has DONE, not BUSY", label, status));
    compare_results(label);
    read_register(ADDRESS_SYMBOL_COUNT, value);
    design_symbol_count = int'(value[9:0]);
    read_register(ADDRESS_PASS_CYCLES, value);
    pass_cycles = int'(value);
    check(value > 0 && longint'(value) <= own_cycles,
          $sformatf("%s PASS_CYCLES %0d within the %0d cycles from the START response to the interrupt", label, value,
                    own_cycles));
  endtask

  task automatic measure(input string label, output int pass_cycles);
    longint start_cycle;
    start_measurement(label, start_cycle);
    finish_measurement(label, start_cycle, pass_cycles);
  endtask

  // take one measurement's symbols from the monitor and compare them in order; the design's own count
  // decides how many belong to this measurement
  task automatic collect_stream(input string label, input int timeout_core_cycles);
    int waited;
    int mismatches;
    int wrong_last;
    int count;
    logic [32:0] beat;
    count = design_symbol_count;
    waited = 0;
    while (beat_queue.size() < count && waited < timeout_core_cycles) begin
      core_step(1);
      waited++;
    end
    check(beat_queue.size() == count && count == expected_symbol_count,
          $sformatf("%s stream delivers SYMBOL_COUNT %0d symbols (got %0d, model %0d)", label, count, beat_queue.size(),
                    expected_symbol_count));
    mismatches = 0;
    wrong_last = 0;
    for (int index = 0; index < count && beat_queue.size() > 0; index++) begin
      beat = beat_queue.pop_front();
      if (index >= expected_symbol_count || beat[31:0] !== symbol_words[index][31:0]) begin
        if (mismatches < 4) begin
          $display("  symbol %0d: 0x%08h, expected 0x%08h", index, beat[31:0], symbol_words[index][31:0]);
        end
        mismatches++;
      end
      if (beat[32] !== (index == count - 1)) begin
        wrong_last++;
      end
    end
    check(mismatches == 0, $sformatf("%s stream symbols match the model in order (%0d mismatches)", label, mismatches));
    check(wrong_last == 0, $sformatf("%s sym_tlast on the last symbol only", label));
  endtask

  // A run with a bound on the cycles from START to DONE aborts a measurement that overruns it by a core
  // reset, so that a design that never ends still reaches the verdict.
  task automatic case_run(input string name, input int gap_percent, input ready_mode_type mode,
                          input int done_bound_cycles = 0);
    int pass_cycles;
    longint start_cycle;
    bit done_seen;
    load_case(name);
    if (!case_ready) begin
      return;
    end
    configure(1'b1);
    capture(name, gap_percent);
    ready_mode = mode;
    if (done_bound_cycles == 0) begin
      measure(name, pass_cycles);
    end else begin
      start_measurement(name, start_cycle);
      wait_irq_within(done_bound_cycles / 2 + 1, done_seen);
      check(done_seen && irq_rise_core_cycle - start_cycle <= done_bound_cycles,
            $sformatf("%s interrupt within %0d clk_core cycles of the START response (%s)", name, done_bound_cycles,
                      done_seen ? $sformatf("%0d", irq_rise_core_cycle - start_cycle) : "none"));
      if (!done_seen) begin
        reset_core(CORE_RESET_MINIMUM);
        release_quiet_core();
        axi_step(20);
        clear_all_events();
        beat_queue.delete();
        ready_mode = READY_ALWAYS;
        return;
      end
      finish_measurement(name, start_cycle, pass_cycles);
    end
    collect_stream(name, 20000);
    ready_mode = READY_ALWAYS;
    $display("%s pass_cycles %0d", name, pass_cycles);
  endtask

  // workload: back-to-back measurements on one record
  task automatic test_workload();
    int pass_cycles[3];
    int most;
    load_case("workload");
    if (!case_ready) begin
      return;
    end
    configure(1'b1);
    capture("workload", 0);
    most = 0;
    for (int run = 0; run < 3; run++) begin
      measure($sformatf("workload %0d", run), pass_cycles[run]);
      collect_stream($sformatf("workload %0d", run), 20000);
      if (pass_cycles[run] > most) begin
        most = pass_cycles[run];
      end
    end
    $display("FIGURE pass_cycles %0d", most);
    check(most <= PASS_CYCLES_LIMIT, $sformatf("pass_cycles %0d within %0d", most, PASS_CYCLES_LIMIT));
  endtask

  task automatic test_modulation();
    case_run("qpsk", 0, READY_ALWAYS);
    case_run("qam16", 0, READY_ALWAYS);
    case_run("qam64", 0, READY_ALWAYS);
    case_run("qam256", 0, READY_ALWAYS);
    case_run("hot_signal", 0, READY_ALWAYS);
    case_run("large_offset", 0, READY_ALWAYS);
  endtask

  task automatic test_offsets();
    case_run("qam256_offsets", 0, READY_ALWAYS);
    test_seams();
  endtask

  // A seam case is also held to the EVM window of its true impairments, which does not depend on the
  // model's symbols, so a seam fault fails on the window as well as on the comparison.
  task automatic seam_run(input string name);
    logic [31:0] evm;
    case_run(name, 0, READY_ALWAYS);
    if (!case_ready || !bound_ready) begin
      check(1'b0, $sformatf("%s measured with its EVM window (bound.hex read: %0d)", name, bound_ready));
      return;
    end
    read_register(ADDRESS_EVM, evm);
    check(evm >= bound_words[0][31:0] && evm <= bound_words[1][31:0],
          $sformatf("%s EVM 0x%04h within the true window 0x%04h to 0x%04h", name, evm, bound_words[0][31:0],
                    bound_words[1][31:0]));
  endtask

  // records of release 3.2's seam faults at the built filter length
  task automatic test_seams();
    string cases[$];
    cases = '{"false_lock_11p4", "false_lock_9", "false_lock_43", "above_bound_78", "above_bound_16",
              "range_top_qam256", "range_top_qam64"};
    foreach (cases[index]) begin
      seam_run($sformatf("%s_taps_%0d", cases[index], TAPS));
    end
    test_release_3_3_faults();
  endtask

  // records of release 3.3's false carrier locks and timing hangs, each at its own filter length
  task automatic test_release_3_3_faults();
    if (TAPS == 13) begin
      seam_run("lock_43p9_taps_13");
      seam_run("lock_38p3_taps_13");
      seam_run("hang_qam64_11p636_taps_13");
      seam_run("timing_11p697_taps_13");
    end
    if (TAPS == 25) begin
      seam_run("hang_qam256_11p758_taps_25");
      seam_run("hang_qam256_10p369_taps_25");
      seam_run("timing_11p758_taps_25");
    end
  endtask

  // Records that the RTL still reads outside their windows. The run is listed among the known misses and
  // is in neither the sign-off's bench nor make ci.
  task automatic test_open_records();
    if (TAPS == 25) begin
      seam_run("timing_10p369_taps_25");
    end else begin
      check(1'b0, $sformatf("open records built at 25 taps, not %0d", TAPS));
    end
  endtask

  // the multipath record again with the reserved MODE bit written, which once selected tracking through the equalizer
  task automatic test_channel();
    logic [31:0] mode;
    logic [31:0] value;
    int pass_cycles;
    case_run("impairments", 0, READY_RANDOM);
    case_run("multipath", 0, READY_ALWAYS);
    if (!case_ready) begin
      return;
    end
    read_register(ADDRESS_MODE, mode);
    write_register(ADDRESS_MODE, mode | MODE_RESERVED, OKAY, "MODE write with bit 5 set");
    read_register(ADDRESS_MODE, value);
    check(value == (mode & ~MODE_RESERVED) && !value[5],
          $sformatf("MODE reads 0x%08h after 0x%08h was written, bit 5 reads 0", value, mode | MODE_RESERVED));
    measure("multipath with MODE bit 5", pass_cycles);
    collect_stream("multipath with MODE bit 5", 20000);
  endtask

  // samples with smp_valid low in between must leave the record unchanged
  // the timing loop's range follows, at both of its ends and with the largest shifts
  task automatic test_slow_rate();
    case_run("slow_rate", 20, READY_ALWAYS);
    test_timing_range();
  endtask

  // the 45 degree record first with TIMING_GAIN as it comes out of reset, then with the case's own words
  task automatic test_phase_start();
    logic [31:0] value;
    int pass_cycles;
    read_register(ADDRESS_TIMING_GAIN, value);
    check(value == TIMING_GAIN_RESET, $sformatf("TIMING_GAIN reads its reset value 0x%08h (0x%08h)", TIMING_GAIN_RESET,
                                                value));
    load_case("phase_45");
    if (case_ready) begin
      for (int index = 0; index < register_write_count; index++) begin
        if (register_words[index * 2][11:0] == ADDRESS_TIMING_GAIN) begin
          check(register_words[index * 2 + 1][31:0] == TIMING_GAIN_RESET,
                $sformatf("phase_45 case writes the reset TIMING_GAIN (0x%08h)", register_words[index * 2 + 1][31:0]));
        end
      end
      configure(1'b1, ADDRESS_TIMING_GAIN);
      capture("phase_45", 0);
      measure("phase_45 with TIMING_GAIN at reset", pass_cycles);
      collect_stream("phase_45 with TIMING_GAIN at reset", 20000);
      configure(1'b1);
      measure("phase_45", pass_cycles);
      collect_stream("phase_45", 20000);
    end
    case_run("phase_start", 0, READY_RANDOM);
  endtask

  // stream back-pressure: results never wait for the stream, the next pass 4 does
  task automatic test_backpressure();
    longint start_cycle;
    int first_cycles;
    int second_cycles;
    int third_cycles;
    int fourth_cycles;
    int held_valid;
    int held_count;
    logic [31:0] status;
    logic [31:0] mode;
    load_case("workload");
    if (!case_ready) begin
      return;
    end
    configure(1'b1);
    capture("workload", 0);
    ready_mode = READY_NEVER;

    // measurement with the stream held
    measure("held stream", first_cycles);
    core_step(3000);
    read_status(status);
    check(beats_total == 0 && sym_tvalid === 1'b1 && status[4],
          $sformatf("held stream offers its first symbol, sends none, STREAMING (STATUS 0x%08h)", status));

    // a new capture while the stream waits
    arm("while streaming");
    sample_step(8);
    push_stream(0);
    wait_captured("while streaming");
    wait_samples_drained();

    // the next pass 4 waits for the stream
    start_measurement("waiting pass 4", start_cycle);
    core_step_until(start_cycle + first_cycles + 3000);
    read_status(status);
    check(irq === 1'b0 && status[STATUS_BUSY],
          $sformatf("pass 4 waits for the held stream (STATUS 0x%08h, irq %b)", status, irq));

    // a partly sent stream still holds pass 4
    held_count = design_symbol_count;
    ready_target = beats_total + held_count / 4;
    ready_mode = READY_UNTIL_TARGET;
    core_step(6000);
    read_status(status);
    check(beats_total == ready_target && irq === 1'b0 && status[STATUS_BUSY] && status[4],
          $sformatf("pass 4 waits for the rest of a partly sent stream, STREAMING (STATUS 0x%08h)", status));

    // release with random back-pressure up to the last symbol, then hold again
    ready_target = beats_total + held_count - held_count / 4;
    ready_mode = READY_RANDOM;
    while (beats_total < ready_target - 1) begin
      core_step(1);
    end
    ready_mode = READY_UNTIL_TARGET;
    collect_stream("held stream", 20000);
    finish_measurement("waiting pass 4", start_cycle, second_cycles);
    check(second_cycles > first_cycles + 3000,
          $sformatf("PASS_CYCLES %0d counts the wait for the stream", second_cycles));

    // the stream disabled now: pass 4 still waits for the stream of the last measurement
    read_register(ADDRESS_MODE, mode);
    mode[4] = 1'b0;
    write_register(ADDRESS_MODE, mode, OKAY, "");
    start_measurement("disabled, previous held", start_cycle);
    core_step_until(start_cycle + first_cycles + 2000);
    read_status(status);
    check(irq === 1'b0 && status[STATUS_BUSY] && status[4],
          $sformatf("pass 4 waits for the held stream with STREAM_ENABLE 0 (STATUS 0x%08h)", status));
    ready_mode = READY_RANDOM;
    collect_stream("waiting pass 4", 20000);
    finish_measurement("disabled, previous held", start_cycle, third_cycles);
    check(third_cycles > first_cycles + 2000,
          $sformatf("PASS_CYCLES %0d counts the wait with STREAM_ENABLE 0", third_cycles));
    core_step(200);
    read_status(status);
    check(!status[4], $sformatf("STREAMING falls with the last symbol (STATUS 0x%08h)", status));

    // stream disabled: nothing is sent and nothing waits
    ready_mode = READY_NEVER;
    held_valid = valid_cycles;
    measure("stream disabled", fourth_cycles);
    core_step(200);
    check(valid_cycles == held_valid && beat_queue.size() == 0, "no sym_tvalid with STREAM_ENABLE 0");
    check(fourth_cycles == first_cycles,
          $sformatf("pass 4 does not wait with the stream disabled (%0d cycles)", fourth_cycles));
    ready_mode = READY_ALWAYS;
  endtask

  // one measurement with its interrupt count and stream, for the phase run
  task automatic phase_measurement(input string label, output int pass_cycles);
    int rises;
    logic [31:0] events;
    rises = irq_rises;
    measure(label, pass_cycles);
    collect_stream(label, 20000);
    axi_step(100);
    read_register(ADDRESS_IRQ_STATUS, events);
    check(irq_rises == rises + 1 && events[3:0] == 4'h0,
          $sformatf("%s: one interrupt and one start (PASS_CYCLES %0d, SYMBOL_COUNT %0d)", label, pass_cycles,
                    design_symbol_count));
  endtask

  // measurements end at different core cycles relative to clk_axi: the stream release moves pass 4, the core
  // reset release moves anything counted from it, and records differ in length
  task automatic test_phases();
    longint start_cycle;
    int base_cycles;
    int pass_cycles;
    int rises;
    logic [31:0] events;
    load_case("workload");
    if (!case_ready) begin
      return;
    end
    configure(1'b1);
    capture("workload", 0);
    ready_mode = READY_NEVER;
    measure("phase base", base_cycles);

    // pass 4 waits for a stream released one core cycle later each time
    for (int step = 0; step < 4; step++) begin
      rises = irq_rises;
      start_measurement($sformatf("release %0d", step), start_cycle);
      core_step_until(start_cycle + base_cycles + 200 + step);
      ready_target = beats_total + design_symbol_count;
      ready_mode = READY_UNTIL_TARGET;
      collect_stream($sformatf("release %0d previous", step), 20000);
      finish_measurement($sformatf("release %0d", step), start_cycle, pass_cycles);
      axi_step(100);
      read_register(ADDRESS_IRQ_STATUS, events);
      check(irq_rises == rises + 1 && events[3:0] == 4'h0,
            $sformatf("release %0d: one interrupt and one start (PASS_CYCLES %0d)", step, pass_cycles));
    end
    ready_mode = READY_ALWAYS;
    collect_stream("release last", 20000);

    // core reset released on each phase of clk_axi
    for (int phase = 0; phase < 2; phase++) begin
      rst_core_n = 1'b0;
      core_step(CORE_RESET_MINIMUM);
      @(posedge clk_axi);
      core_step(phase);
      rst_core_n = 1'b1;
      axi_step(10);
      clear_all_events();
      arm_after_reset($sformatf("core released on phase %0d", phase));
      sample_step(8);
      push_stream(0);
      wait_captured($sformatf("core released on phase %0d", phase));
      wait_samples_drained();
      phase_measurement($sformatf("core released on phase %0d", phase), pass_cycles);
    end

    // records of other lengths
    case_run_phase("qpsk");
    case_run_phase("slow_rate");
  endtask

  task automatic case_run_phase(input string name);
    int pass_cycles;
    load_case(name);
    if (!case_ready) begin
      return;
    end
    configure(1'b1);
    capture(name, 0);
    phase_measurement(name, pass_cycles);
  endtask

  // a junk trigger word is offered in reset and on the first two edges after it, where it must be ignored
  function automatic logic [33:0] junk_trigger_sample();
    logic [31:0] data;
    data = random_word();
    data[31:24] = trigger_setting[7:0];
    return {2'b01, data};
  endfunction

  task automatic reset_sample_in_capture(input int cycles);
    fill_meaningful = 1'b0;
    @(posedge clk_sample);
    #(2 * drive_delay_ns);
    sample_queue.delete();
    sample_override_word = junk_trigger_sample();
    sample_override_on = 1'b1;
    {smp_tag, smp_q, smp_i} = sample_override_word[31:0];
    smp_valid = 1'b1;
    rst_sample_n = 1'b0;
    repeat (cycles) @(posedge clk_sample);
    #(2 * drive_delay_ns);
    rst_sample_n = 1'b1;
    repeat (2) @(posedge clk_sample);
    #(2 * drive_delay_ns);
    sample_override_word = pretrigger_sample();
    {smp_tag, smp_q, smp_i} = sample_override_word[31:0];
    repeat (16) sample_queue.push_back(pretrigger_sample());
    @(posedge clk_sample);
    #(2 * drive_delay_ns);
    sample_override_on = 1'b0;
  endtask

  task automatic wait_record_samples(input int count);
    while (record_samples_driven < count) begin
      sample_step(1);
    end
  endtask

  task automatic expect_status(input int bit_index, input bit value, input string label);
    logic [31:0] status;
    read_status(status);
    check(status[bit_index] == value, $sformatf("%s (STATUS 0x%08h)", label, status));
  endtask

  task automatic measure_and_stream(input string label);
    int pass_cycles;
    measure(label, pass_cycles);
    collect_stream(label, 20000);
  endtask

  // each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic test_resets();
    longint start_cycle;
    longint release_cycle;
    logic [31:0] status;
    logic [31:0] previous;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] read_response;
    load_case("workload");
    if (!case_ready) begin
      return;
    end
    configure(1'b1);
    capture("core reset", 0);

    // clk_core logic reset during a measurement
    start_measurement("core reset", start_cycle);
    core_step(random_range(2000, 14000));
    read_register(ADDRESS_TRIGGER, previous);
    rst_core_n = 1'b0;
    core_quiet = 1'b1;
    axi_step(8);
    read_status(status);
    check(status[STATUS_CORE_IN_RESET] && status[28:0] == 29'h20,
          $sformatf("STATUS 0x%08h shows CORE_IN_RESET only", status));
    read_register(ADDRESS_SYMBOL_COUNT, value);
    read_register(ADDRESS_PASS_CYCLES, old_value);
    check(value == 32'h0 && old_value == 32'h0, "SYMBOL_COUNT and PASS_CYCLES read 0 in the core reset");
    read_register(ADDRESS_TRIGGER, value);
    check(value == previous, "configuration unchanged by the core reset");
    expect_irq_status(IRQ_ABORTED, "core reset during a measurement sets ABORTED");
    expect_refused(COMMAND_START, "START with the core in reset");
    expect_refused(COMMAND_ARM, "ARM with the core in reset");
    fork
      axi_write(ADDRESS_COMMAND, COMMAND_ARM, 4'hF, response);
      begin
        @(negedge clk_axi);
        @(posedge clk_axi);
        #(drive_delay_ns);
        rst_core_n = 1'b1;
        release_quiet_core();
      end
    join
    read_status(status);
    if (response == OKAY) begin
      check(status[STATUS_ARMED], "ARM in the first cycle after the core reset accepted and armed");
      expect_irq_status(0, "accepted ARM raises no event");
    end else begin
      check(!status[STATUS_ARMED], "ARM in the first cycle after the core reset refused and not armed");
      expect_irq_status(IRQ_REFUSED, "refused ARM sets REFUSED");
      arm_after_reset("core reset");
    end
    sample_step(8);
    push_stream(0);
    wait_captured("after core reset");
    measure_and_stream("after core reset");

    // clk_axi logic reset during a read whose data waits
    @(posedge clk_axi);
    #(drive_delay_ns);
    s_axil_araddr = ADDRESS_ID;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    read_in_flight = 1'b1;
    axi_step(1);
    while (!(s_axil_rvalid === 1'b1)) begin
      if (s_axil_arready === 1'b1) begin
        s_axil_arvalid = 1'b0;
      end
      axi_step(1);
    end
    s_axil_arvalid = 1'b0;
    #(random_range(0, 15));
    rst_axi_n = 1'b0;
    axi_resets++;
    axi_quiet = 1'b1;
    read_in_flight = 1'b0;
    axi_step(2);
    fork
      begin
        axi_step(4);
        rst_axi_n = 1'b1;
        release_cycle = axi_cycles;
        release_quiet_axi();
      end
      begin
        axi_step(1);
        fork
          axi_write(ADDRESS_SLICER_SCALE, 32'h0000_0001, 4'hF, response);
          axi_read(ADDRESS_IRQ_ENABLE, value, read_response);
        join
      end
    join
    check(response == OKAY && read_response == OKAY,
          "write and read offered through the clk_axi reset complete after it");
    check(write_handshake_axi_cycle == release_cycle + 4 && read_handshake_axi_cycle == release_cycle + 4,
          $sformatf("first handshakes on the fourth edge after the clk_axi reset (write %0d, read %0d)",
                    write_handshake_axi_cycle - release_cycle, read_handshake_axi_cycle - release_cycle));
    check(value == 32'h0, $sformatf("IRQ_ENABLE back to 0 after the clk_axi reset (0x%08h)", value));
    read_register(ADDRESS_IRQ_STATUS, value);
    check(value == 32'h0 && irq === 1'b0, "IRQ_STATUS clear and irq low after the clk_axi reset");

    // clk_axi logic reset during a measurement
    configure(1'b1);
    start_measurement("clk_axi reset", start_cycle);
    core_step(random_range(2000, 10000));
    rst_axi_n = 1'b0;
    axi_resets++;
    axi_quiet = 1'b1;
    axi_step(2);
    fork
      begin
        axi_step(6);
        rst_axi_n = 1'b1;
        release_quiet_axi();
      end
      begin
        axi_step(1);
        axi_write(ADDRESS_IRQ_ENABLE, IRQ_ALL, 4'hF, response);
      end
    join
    check(response == OKAY, "IRQ_ENABLE write offered through the clk_axi reset completes after it");
    core_step_until(start_cycle + 20000);
    read_status(status);
    check(!status[STATUS_BUSY] && !status[STATUS_DONE] && status[STATUS_RECORD],
          $sformatf("clk_axi reset aborts the measurement and keeps the record (STATUS 0x%08h)", status));
    read_register(ADDRESS_IRQ_STATUS, value);
    check(!value[0], $sformatf("no DONE from the aborted measurement (IRQ_STATUS 0x%0h)", value));
    clear_irq_status(value);
    beat_queue.delete();
    configure(1'b1);
    measure_and_stream("after clk_axi reset");

    // clk_sample logic reset during a capture
    arm("sample reset");
    sample_step(8);
    push_stream(0);
    wait_record_samples(random_range(200, 3800));
    reset_sample_in_capture(6);
    expect_refused(COMMAND_START, "START after a clk_sample reset mid-capture");
    expect_status(STATUS_ARMED, 1'b1, "capture still armed after the clk_sample reset");
    push_stream(0);
    wait_captured("after sample reset");
    measure_and_stream("after sample reset");

    scan_mode_resets();
    test_limit_resets();
  endtask

  // With scan_mode at 1 the reset ports bypass the synchronizers, so each domain leaves reset two edges of its
  // clock earlier than in func mode. Each check below sits on an edge where the two modes differ.
  task automatic scan_mode_resets();
    longint release_cycle;
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] read_response;
    scan_mode = 1'b1;
    clear_all_events();

    // core reset bypass
    // Released 1 ns after a clk_core edge between two clk_axi edges, so the STATUS data taken on the next
    // clk_axi edge comes one clk_core edge after the release.
    for (int mode = 0; mode < 2; mode++) begin
      scan_mode = mode[0];
      fork
        begin
          @(posedge clk_axi);
          #(drive_delay_ns);
          rst_core_n = 1'b0;
          core_quiet = 1'b1;
          axi_step(CORE_RESET_MINIMUM);
          core_step(1);
          rst_core_n = 1'b1;
          release_cycle = axi_cycles;
          release_quiet_core();
        end
        begin
          axi_step(CORE_RESET_MINIMUM - 2);
          axi_read(ADDRESS_STATUS, status, read_response);
        end
      join
      check(read_handshake_axi_cycle == release_cycle && status[STATUS_CORE_IN_RESET] == !scan_mode,
            $sformatf("scan_mode %0d: STATUS read one clk_core edge after the core reset shows CORE_IN_RESET %0d",
                      scan_mode, !scan_mode));
      axi_step(20);
      clear_all_events();
    end
    scan_mode = 1'b1;

    // axi reset bypass
    fork
      begin
        rst_axi_n = 1'b0;
        axi_resets++;
        axi_quiet = 1'b1;
        axi_step(AXI_RESET_MINIMUM);
        rst_axi_n = 1'b1;
        release_cycle = axi_cycles;
        axi_quiet = 1'b0;
      end
      begin
        axi_step(1);
        fork
          axi_write(ADDRESS_IRQ_ENABLE, IRQ_ALL, 4'hF, response);
          axi_read(ADDRESS_ID, value, read_response);
        join
      end
    join
    check(response == OKAY && read_response == OKAY && value == ID_VALUE,
          "scan mode: write and read offered through the clk_axi reset complete after it");
    check(write_handshake_axi_cycle == release_cycle + 2 && read_handshake_axi_cycle == release_cycle + 2,
          $sformatf("scan mode: first handshakes on the second edge after the clk_axi reset (write %0d, read %0d)",
                    write_handshake_axi_cycle - release_cycle, read_handshake_axi_cycle - release_cycle));
    configure(1'b1);

    // sample reset bypass
    // The trigger sample is on the port at the first clk_sample edge after the release.
    arm("scan mode sample reset");
    sample_step(8);
    push_stream(0);
    wait_record_samples(random_range(200, 3800));
    fill_meaningful = 1'b0;
    @(posedge clk_sample);
    #(2 * drive_delay_ns);
    sample_queue.delete();
    sample_override_word = pretrigger_sample();
    sample_override_on = 1'b1;
    {smp_tag, smp_q, smp_i} = sample_override_word[31:0];
    smp_valid = 1'b1;
    rst_sample_n = 1'b0;
    repeat (SAMPLE_RESET_MINIMUM) @(posedge clk_sample);
    #(2 * drive_delay_ns);
    rst_sample_n = 1'b1;
    sample_override_word = {2'b01, stream_words[trigger_index][31:0]};
    {smp_tag, smp_q, smp_i} = sample_override_word[31:0];
    push_stream_from(trigger_index + 1, 0);
    @(posedge clk_sample);
    sample_override_on = 1'b0;
    record_samples_driven++;
    wait_captured("scan mode sample reset");
    measure_and_stream("scan mode sample reset");
    scan_mode = 1'b0;
  endtask

  task automatic clear_all_events();
    logic [31:0] value;
    read_register(ADDRESS_IRQ_STATUS, value);
    if (value[4:0] != 5'h0) begin
      clear_irq_status(value);
    end
  endtask

  // the state after a reset in the crossing: STATUS and the next commands agree
  task automatic check_arm_state(input string label, input bit response_known, input logic [1:0] response);
    logic [31:0] status;
    logic [31:0] again;
    logic [31:0] events;
    axi_step(30);
    read_status(status);
    read_register(ADDRESS_IRQ_STATUS, events);
    if (response_known) begin
      quiet_check(response == OKAY || (response == SLVERR && events[2] && !status[STATUS_ARMED]),
                  $sformatf("%s: ARM answer %0d agrees with STATUS 0x%08h and IRQ_STATUS 0x%0h", label, response,
                            status, events));
    end
    quiet_check(!status[STATUS_CORE_IN_RESET] && !status[STATUS_RECORD] && events[1:0] == 2'b00 && !events[3],
                $sformatf("%s: out of reset with no record and no event (STATUS 0x%08h, IRQ_STATUS 0x%0h)", label,
                          status, events));
    if (events[3:0] != 4'h0) begin
      clear_irq_status(events);
    end
    axi_step(20);
    read_status(again);
    quiet_check(again[STATUS_ARMED] == status[STATUS_ARMED], $sformatf("%s: ARMED stable", label));
    if (again[STATUS_ARMED]) begin
      write_register(ADDRESS_COMMAND, COMMAND_ARM, SLVERR, "");
      write_register(ADDRESS_COMMAND, COMMAND_DISARM, OKAY, "");
    end else begin
      write_register(ADDRESS_COMMAND, COMMAND_DISARM, SLVERR, "");
    end
    clear_all_events();
    axi_step(10);
    write_register(ADDRESS_COMMAND, COMMAND_ARM, OKAY, "");
    axi_step(4);
    write_register(ADDRESS_COMMAND, COMMAND_DISARM, OKAY, "");
    axi_step(10);
    read_register(ADDRESS_IRQ_STATUS, events);
    quiet_check(events[3:0] == 4'h0, $sformatf("%s: commands after the reset raise no event (0x%0h)", label, events));
    clear_all_events();
    if (response_known) begin
      $display("%s: ARM answered %s, armed %b after the reset", label, response_name(response), again[STATUS_ARMED]);
    end else begin
      $display("%s: armed %b after the reset", label, again[STATUS_ARMED]);
    end
  endtask

  // resets at their minimum lengths, alone and together, from random points and over a crossing
  task automatic test_reset_sweep();
    longint start_cycle;
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0] response;
    int errors_before;
    load_case("workload");
    if (!case_ready) begin
      return;
    end
    configure(1'b1);

    // clk_core logic, shortest reset, random point of a capture
    arm("shortest core reset");
    sample_step(8);
    push_stream(0);
    wait_record_samples(random_range(100, 4000));
    reset_core(CORE_RESET_MINIMUM);
    release_quiet_core();
    sample_queue.delete();
    axi_step(20);
    read_status(status);
    read_register(ADDRESS_IRQ_STATUS, value);
    check(!status[STATUS_ARMED] && !status[STATUS_RECORD] && !status[STATUS_CORE_IN_RESET] && value[3:0] == 4'h0,
          $sformatf("shortest core reset in a capture: not armed, no record, no event (STATUS 0x%08h, IRQ 0x%0h)",
                    status, value));
    clear_all_events();

    // clk_sample logic, shortest reset, random point of a capture
    arm_after_reset("shortest sample reset");
    sample_step(8);
    push_stream(0);
    wait_record_samples(random_range(100, 4000));
    reset_sample_in_capture(SAMPLE_RESET_MINIMUM);
    push_stream(0);
    wait_captured("shortest sample reset");

    // clk_axi logic, shortest reset, random point of a measurement
    start_measurement("shortest axi reset", start_cycle);
    core_step(random_range(100, 15000));
    reset_axi(AXI_RESET_MINIMUM);
    release_quiet_axi();
    write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL, OKAY, "");
    core_step_until(start_cycle + 20000);
    read_status(status);
    read_register(ADDRESS_IRQ_STATUS, value);
    check(!status[STATUS_BUSY] && status[STATUS_RECORD] && !value[0],
          $sformatf("shortest clk_axi reset aborts the measurement, keeps the record (STATUS 0x%08h, IRQ 0x%0h)",
                    status, value));
    clear_all_events();
    beat_queue.delete();
    configure(1'b1);
    measure_and_stream("after shortest axi reset");

    // clk_core logic, shortest reset, random point of a measurement
    start_measurement("shortest core reset", start_cycle);
    core_step(random_range(100, 15000));
    reset_core(CORE_RESET_MINIMUM);
    release_quiet_core();
    axi_step(20);
    expect_irq_status(IRQ_ABORTED, "shortest core reset in a measurement sets ABORTED");
    beat_queue.delete();

    // all three together at their shortest, at a random point of a capture
    arm_after_reset("all resets");
    sample_step(8);
    push_stream(0);
    wait_record_samples(random_range(100, 4000));
    sample_queue.delete();
    fork
      reset_core(CORE_RESET_MINIMUM);
      reset_axi(AXI_RESET_MINIMUM);
      reset_sample(SAMPLE_RESET_MINIMUM);
    join
    fork
      release_quiet_core();
      release_quiet_axi();
    join
    read_status(status);
    check(!status[STATUS_ARMED] && !status[STATUS_RECORD] && !status[STATUS_CORE_IN_RESET],
          $sformatf("all resets at their shortest: idle, no record (STATUS 0x%08h)", status));
    configure(1'b1);
    clear_all_events();
    arm_after_reset("after all resets");
    sample_step(8);
    push_stream(0);
    wait_captured("after all resets");

    // all three together in a measurement
    start_measurement("all resets in a measurement", start_cycle);
    core_step(random_range(100, 15000));
    fork
      reset_core(CORE_RESET_MINIMUM);
      reset_axi(AXI_RESET_MINIMUM);
      reset_sample(SAMPLE_RESET_MINIMUM);
    join
    fork
      release_quiet_core();
      release_quiet_axi();
    join
    axi_step(10);
    read_status(status);
    check(!status[STATUS_BUSY] && !status[STATUS_ARMED] && !status[STATUS_RECORD] && !status[STATUS_CORE_IN_RESET],
          $sformatf("all resets at their shortest in a measurement: idle, no record (STATUS 0x%08h)", status));
    beat_queue.delete();
    configure(1'b1);
    clear_all_events();

    // clk_core logic reset over each cycle of an ARM command's crossing
    errors_before = error_count;
    for (int offset = 0; offset < 16; offset++) begin
      fork
        axi_write(ADDRESS_COMMAND, COMMAND_ARM, 4'hF, response);
        begin
          core_step(offset);
          reset_core(CORE_RESET_MINIMUM);
          release_quiet_core();
        end
      join
      check_arm_state($sformatf("core reset %0d cycles into ARM", offset), 1'b1, response);
    end
    check(error_count == errors_before, "core reset over each cycle of the ARM crossing");

    // clk_axi logic reset over the same cycles; the master drops its transfer with it
    errors_before = error_count;
    abort_on_axi_reset = 1'b1;
    for (int offset = 0; offset < 16; offset++) begin
      fork
        axi_write(ADDRESS_COMMAND, COMMAND_ARM, 4'hF, response);
        begin
          core_step(offset);
          reset_axi(AXI_RESET_MINIMUM);
          release_quiet_axi();
        end
      join
      write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL, OKAY, "");
      check_arm_state($sformatf("clk_axi reset %0d cycles into ARM", offset), 1'b0, response);
    end
    abort_on_axi_reset = 1'b0;
    check(error_count == errors_before, "clk_axi reset over each cycle of the ARM crossing");

    // recovery
    configure(1'b1);
    arm("recovery");
    sample_step(8);
    push_stream(0);
    wait_captured("recovery");
    measure_and_stream("recovery");
  endtask

  // ARM, an immediate DISARM and a re-arm on new TRIGGER settings
  // Settings A are the case's tag value with all eight mask bits, and each decoy differs from it in one bit, so
  // a capture on A never writes. Settings B have mask 0 and take the first decoy. disarm_delay holds the DISARM
  // back by clk_axi cycles, retry_delay the first re-arm. With stop_cycles at 0 or more, clk_sample stops that
  // many clk_core cycles after the ARM is queued and starts again after one ARM, which must be refused.
  task automatic rearm_point(input int disarm_delay, input int retry_delay, input int stop_cycles);
    string label;
    logic [7:0] tag;
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] disarm_response;
    bit refused;
    bit accepted;
    int tries;
    tag = trigger_setting[7:0];
    refused = 1'b0;
    accepted = 1'b0;
    tries = 0;
    label = $sformatf("re-arm with DISARM %0d, retry %0d clk_axi cycles late", disarm_delay, retry_delay);
    if (stop_cycles >= 0) begin
      label = $sformatf("%s, clk_sample stopped %0d clk_core cycles into ARM", label, stop_cycles);
    end

    // settings A
    write_register(ADDRESS_TRIGGER, {16'h0, 8'hFF, tag}, OKAY, "");

    // ARM and DISARM
    axi_step(1);
    fork
      begin
        axi_write(ADDRESS_COMMAND, COMMAND_ARM, 4'hF, response);
        axi_write_skewed(ADDRESS_COMMAND, COMMAND_DISARM, 4'hF, disarm_delay, disarm_delay, disarm_response);
      end
      begin
        if (stop_cycles >= 0) begin
          core_step(stop_cycles);
          sample_clock_stopped = 1'b1;
        end
      end
    join
    quiet_check(response == OKAY && disarm_response == OKAY,
                $sformatf("%s: ARM %s, DISARM %s", label, response_name(response), response_name(disarm_response)));

    // settings B
    write_register(ADDRESS_TRIGGER, {16'h0, 8'h00, tag}, OKAY, "");

    // the handshake stays open while clk_sample is stopped
    if (stop_cycles >= 0) begin
      axi_write(ADDRESS_COMMAND, COMMAND_ARM, 4'hF, response);
      quiet_check(response == SLVERR, $sformatf("%s: ARM refused while clk_sample is stopped (%s)", label,
                                                response_name(response)));
      refused = response == SLVERR;
      accepted = response == OKAY;
      tries++;
      sample_clock_stopped = 1'b0;
    end

    // retry ARM until accepted
    axi_step(retry_delay);
    while (!accepted && tries < REARM_TRIES) begin
      axi_write(ADDRESS_COMMAND, COMMAND_ARM, 4'hF, response);
      refused = refused || response == SLVERR;
      accepted = response == OKAY;
      tries++;
    end
    quiet_check(accepted, $sformatf("%s: ARM accepted within %0d tries", label, REARM_TRIES));

    // samples that only settings B take
    push_tag_decoys(tag, 8'hFF);
    wait_samples_drained();
    sample_step(2);
    read_status(status);
    $display("%s: ARM accepted on try %0d, FILL %0d", label, tries, status[28:16]);
    quiet_check(status[STATUS_ARMED] && !status[STATUS_RECORD] && status[28:16] > 13'd0
                && status[28:16] <= 13'd8,
                $sformatf("%s: capture on the new TRIGGER, FILL %0d after 8 samples (STATUS 0x%08h)", label,
                          status[28:16], status));

    // DISARM and wait until idle
    write_register(ADDRESS_COMMAND, COMMAND_DISARM, OKAY, "");
    read_register(ADDRESS_IRQ_STATUS, value);
    quiet_check(value[3:0] == (refused ? IRQ_REFUSED[3:0] : 4'h0),
                $sformatf("%s: IRQ_STATUS 0x%0h after %0d tries", label, value[3:0], tries));
    clear_all_events();
    axi_step(12);
  endtask

  // capture handshake, trigger settings and record position
  task automatic test_capture();
    int disarm_won;
    int masked_index;
    logic [31:0] masked_setting;
    logic [31:0] saved_setting;
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0] response;
    int errors_before;
    load_case("workload");
    if (!case_ready) begin
      return;
    end
    configure(1'b1);
    expect_refused(COMMAND_START, "START with no record");

    // clk_sample reset in mid-capture: the capture starts over and START waits for RECORD
    arm("mid-capture sample reset");
    sample_step(8);
    push_stream(0);
    wait_record_samples(random_range(500, 3500));
    reset_sample_in_capture(SAMPLE_RESET_MINIMUM);
    sample_step(20);
    expect_refused(COMMAND_START, "START on a partial record");
    push_stream(0);
    wait_record_samples(2000);
    expect_refused(COMMAND_START, "START during the restarted capture");
    wait_captured("restarted capture");
    wait_samples_drained();
    measure_and_stream("restarted capture");

    // clk_sample reset at re-arm, over the cycles of the arm crossing
    errors_before = error_count;
    for (int offset = 0; offset < 10; offset++) begin
      fork
        write_register(ADDRESS_COMMAND, COMMAND_ARM, OKAY, "");
        begin
          sample_step(offset);
          reset_sample_in_capture(SAMPLE_RESET_MINIMUM);
        end
      join
      for (int index = 0; index < 400; index++) begin
        sample_queue.push_back({2'b01, stream_words[index][31:0]});
      end
      wait_samples_drained();
      read_status(status);
      quiet_check(status[STATUS_ARMED] && !status[STATUS_RECORD],
                  $sformatf("sample reset %0d cycles into ARM: armed, no record (STATUS 0x%08h)", offset, status));
      write_register(ADDRESS_COMMAND, COMMAND_START, SLVERR, "");
      write_register(ADDRESS_COMMAND, COMMAND_DISARM, OKAY, "");
      read_register(ADDRESS_IRQ_STATUS, value);
      quiet_check(value[3:0] == IRQ_REFUSED[3:0], $sformatf("sample reset %0d cycles into ARM: only REFUSED (0x%0h)",
                                                            offset, value));
      clear_all_events();
      axi_step(10);
    end
    check(error_count == errors_before, "sample reset over the re-arm: no record from a partial capture");
    arm("after re-arm resets");
    sample_step(8);
    push_stream(0);
    wait_captured("after re-arm resets");
    wait_samples_drained();
    measure_and_stream("after re-arm resets");

    // clk_axi reset while armed: no false trigger on the reset trigger setting
    arm("armed axi reset");
    sample_step(8);
    for (int index = 0; index < 600; index++) begin
      sample_queue.push_back(pretrigger_sample());
    end
    sample_step(random_range(20, 200));
    reset_axi(AXI_RESET_MINIMUM + 2);
    release_quiet_axi();
    write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL, OKAY, "");
    wait_samples_drained();
    read_status(status);
    read_register(ADDRESS_IRQ_STATUS, value);
    check(status[STATUS_ARMED] && !status[STATUS_RECORD] && value[3:0] == 4'h0,
          $sformatf("clk_axi reset while armed: still armed, no trigger (STATUS 0x%08h, IRQ 0x%0h)", status, value));
    write_register(ADDRESS_TRIGGER, 32'h0, SLVERR, "TRIGGER write while armed");
    expect_irq_status(IRQ_REFUSED, "TRIGGER write while armed");
    push_stream(0);
    wait_captured("armed axi reset");
    wait_samples_drained();
    configure(1'b1);
    measure_and_stream("armed axi reset");

    // core reset aborts a capture; the next record is stored from sample 0
    arm("aborted capture");
    sample_step(8);
    push_stream(0);
    wait_record_samples(1000);
    reset_core(CORE_RESET_MINIMUM + 4);
    release_quiet_core();
    sample_queue.delete();
    axi_step(10);
    read_status(status);
    read_register(ADDRESS_IRQ_STATUS, value);
    check(!status[STATUS_ARMED] && !status[STATUS_RECORD] && value[3:0] == 4'h0,
          $sformatf("core reset drops the arm and the record, no ABORTED while not busy (STATUS 0x%08h, IRQ 0x%0h)",
                    status, value));
    arm_after_reset("after aborted capture");
    sample_step(8);
    push_stream(0);
    wait_captured("after aborted capture");
    wait_samples_drained();
    measure_and_stream("after aborted capture");

    // arm then an immediate TRIGGER write: the capture keeps the settings of the arm
    write_register(ADDRESS_COMMAND, COMMAND_ARM, OKAY, "");
    axi_write(ADDRESS_TRIGGER, 32'h0000_0000, 4'hF, response);
    check(response == SLVERR, "TRIGGER write right after ARM refused");
    read_register(ADDRESS_TRIGGER, value);
    check(value[15:0] == trigger_setting[15:0], $sformatf("TRIGGER unchanged (0x%08h)", value));
    expect_irq_status(IRQ_REFUSED, "TRIGGER write right after ARM");
    sample_step(8);
    push_stream(0);
    wait_captured("trigger write after arm");
    wait_samples_drained();
    measure_and_stream("trigger write after arm");

    // arm then an immediate clk_axi reset, before the sample domain has copied the settings
    write_register(ADDRESS_COMMAND, COMMAND_ARM, OKAY, "");
    reset_axi(AXI_RESET_MINIMUM);
    release_quiet_axi();
    write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL, OKAY, "");
    read_register(ADDRESS_TRIGGER, value);
    check(value[15:0] != trigger_setting[15:0],
          $sformatf("TRIGGER back to its reset value 0x%04h after the clk_axi reset", value[15:0]));
    push_stream(0);
    wait_captured("axi reset after arm");
    wait_samples_drained();
    configure(1'b1);
    measure_and_stream("axi reset after arm");

    // the capture starts within three clk_sample cycles of ARM: the trigger comes on the fourth
    arm("early trigger");
    push_stream_from(trigger_index - 3, 0);
    wait_record_samples(random_range(300, 3800));
    read_status(status);
    check(status[STATUS_ARMED] && int'(status[28:16]) <= record_samples_driven
          && int'(status[28:16]) + 8 >= record_samples_driven,
          $sformatf("FILL %0d follows the %0d record samples driven", status[28:16], record_samples_driven));
    wait_captured("early trigger");
    wait_samples_drained();
    measure_and_stream("early trigger");

    // DISARM over the completion of a capture: either the capture or the DISARM wins, never both
    errors_before = error_count;
    disarm_won = 0;
    for (int offset = 0; offset <= 8; offset++) begin
      write_register(ADDRESS_COMMAND, COMMAND_ARM, OKAY, "");
      push_stream_from(trigger_index - 3, 0);
      wait_record_samples(RECORD_LENGTH - 8 + offset);
      axi_write(ADDRESS_COMMAND, COMMAND_DISARM, 4'hF, response);
      if (response == OKAY) begin
        disarm_won++;
      end
      axi_step(20);
      read_status(status);
      read_register(ADDRESS_IRQ_STATUS, value);
      quiet_check(response == OKAY && !status[STATUS_RECORD] && !status[STATUS_ARMED] && value[3:0] == 4'h0
                  || response == SLVERR && status[STATUS_RECORD] && value[3:0] == (IRQ_CAPTURED[3:0] | IRQ_REFUSED[3:0]),
                  $sformatf("DISARM %0d cycles after the last sample: %s, STATUS 0x%08h, IRQ_STATUS 0x%0h", offset,
                            response_name(response), status, value));
      $display("DISARM %0d samples before the last record sample: %s", 8 - offset, response_name(response));
      clear_all_events();
      wait_samples_drained();
      axi_step(10);
    end
    check(error_count == errors_before && disarm_won > 0 && disarm_won < 9,
          $sformatf("DISARM over the end of a capture: DISARM won %0d of 9, the capture the rest", disarm_won));

    // a trigger mask of four bits finds the same trigger sample with a value that differs in the others
    masked_setting = {16'h0, trigger_setting[15:12], 4'h0, trigger_setting[7:4], ~trigger_setting[3:0]};
    masked_index = -1;
    for (int index = 0; index < stream_word_count && masked_index < 0; index++) begin
      if (tag_matches(stream_words[index][31:0], masked_setting)) begin
        masked_index = index;
      end
    end
    check(masked_index == trigger_index && trigger_setting[15:12] != 4'h0,
          $sformatf("case allows a partial trigger mask 0x%04h", masked_setting[15:0]));
    if (masked_index == trigger_index) begin
      saved_setting = trigger_setting;
      trigger_setting = masked_setting;
      write_register(ADDRESS_TRIGGER, masked_setting, OKAY, "");
      arm("partial mask");
      sample_step(8);
      push_stream(20);
      wait_captured("partial mask");
      wait_samples_drained();
      measure_and_stream("partial mask");
      trigger_setting = saved_setting;
      write_register(ADDRESS_TRIGGER, saved_setting, OKAY, "");
    end

    // tag decoys, full mask
    // Each decoy differs from the trigger value in one masked bit alone and comes before the trigger sample.
    check(trigger_setting[15:8] == 8'hFF, $sformatf("case triggers on all eight tag bits (TRIGGER 0x%04h)",
                                                    trigger_setting[15:0]));
    arm("tag decoys");
    sample_step(8);
    push_tag_decoys(trigger_setting[7:0], trigger_setting[15:8]);
    push_stream(0);
    wait_captured("tag decoys");
    wait_samples_drained();

    // tag decoys, low nibble mask
    // The trigger sample differs from the value in every unmasked bit, so each mask bit decides as well.
    masked_setting = {16'h0, 8'h0F, ~trigger_setting[7:4], trigger_setting[3:0]};
    masked_index = -1;
    for (int index = 0; index < stream_word_count && masked_index < 0; index++) begin
      if (tag_matches(stream_words[index][31:0], masked_setting)) begin
        masked_index = index;
      end
    end
    check(masked_index == trigger_index, $sformatf("case allows the trigger mask 0x%04h", masked_setting[15:0]));
    if (masked_index == trigger_index) begin
      saved_setting = trigger_setting;
      trigger_setting = masked_setting;
      write_register(ADDRESS_TRIGGER, masked_setting, OKAY, "");
      arm("low nibble decoys");
      sample_step(8);
      push_tag_decoys(masked_setting[7:0], masked_setting[15:8]);
      push_stream(0);
      wait_captured("low nibble decoys");
      wait_samples_drained();
      trigger_setting = saved_setting;
      write_register(ADDRESS_TRIGGER, saved_setting, OKAY, "");
    end

    // disarm drops the capture
    arm("disarm");
    write_register(ADDRESS_COMMAND, COMMAND_DISARM, OKAY, "DISARM while armed");
    sample_step(8);
    push_stream(0);
    wait_samples_drained();
    read_status(status);
    read_register(ADDRESS_IRQ_STATUS, value);
    check(!status[STATUS_ARMED] && !status[STATUS_RECORD] && value[3:0] == 4'h0,
          $sformatf("no capture after DISARM (STATUS 0x%08h, IRQ 0x%0h)", status, value));

    // re-arm right after DISARM, with clk_sample running and then stopped at each cycle of the ARM crossing
    errors_before = error_count;
    for (int disarm_delay = 0; disarm_delay <= 3; disarm_delay++) begin
      for (int retry_delay = 0; retry_delay <= 2; retry_delay++) begin
        rearm_point(disarm_delay, retry_delay, -1);
      end
    end
    for (int stop_cycles = 0; stop_cycles <= 20; stop_cycles++) begin
      rearm_point(stop_cycles % 2, stop_cycles % 3, stop_cycles);
    end
    write_register(ADDRESS_TRIGGER, trigger_setting, OKAY, "");
    check(error_count == errors_before,
          "re-arm after an immediate DISARM: refused while clk_sample is stopped, each capture on the new TRIGGER");

    // rst_sample_n at the capture's completion and around DISARM
    test_capture_completion(1'b0);
  endtask

  // the unit registers from SLICER_SCALE on keep 32 bits, except TIMING_GAIN with its 18 bits of fields
  function automatic logic [31:0] unit_field_mask(input int index);
    if (index == 2) begin
      return 32'h0003_FFFF;
    end
    return 32'hFFFF_FFFF;
  endfunction

  // register access rules, refusals and collisions
  task automatic test_axi();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] old_value;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [11:0] addresses[];
    logic [31:0] data[];
    logic [1:0] responses[];
    logic [31:0] read_data[];
    logic [11:0] unmapped[13];
    longint handshake_distance;
    logic [11:0] read_only[6];
    int coefficient_count;
    int model_coefficients;
    bit prefix;
    int errors_before;
    int pass_cycles;
    longint start_cycle;
    logic [31:0] events;
    load_case("workload");
    if (!case_ready) begin
      return;
    end

    // fixed values
    read_register(ADDRESS_ID, value);
    check(value == ID_VALUE, $sformatf("ID reads 0x%08h", value));
    read_register(ADDRESS_COMMAND, value);
    check(value == 32'h0, "COMMAND reads 0");
    write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL, OKAY, "");
    write_register(ADDRESS_COMMAND, 32'h0, OKAY, "COMMAND write of 0");
    expect_irq_status(0, "COMMAND write of 0 raises no event");

    // commands refused from idle
    write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL, OKAY, "");
    expect_refused(COMMAND_START, "START with no record");
    expect_refused(COMMAND_DISARM, "DISARM when not armed");
    expect_refused(COMMAND_ARM | COMMAND_DISARM, "ARM with DISARM");
    expect_refused(COMMAND_ARM | COMMAND_START, "ARM with START");
    expect_refused(COMMAND_ARM | COMMAND_START | COMMAND_DISARM, "three command bits");
    expect_status(STATUS_ARMED, 1'b0, "refused commands leave the capture unarmed");

    // interrupt masking
    write_register(ADDRESS_IRQ_ENABLE, 32'h0, OKAY, "");
    write_register(ADDRESS_COMMAND, COMMAND_START, SLVERR, "");
    axi_step(4);
    read_register(ADDRESS_IRQ_STATUS, value);
    check(value[3:0] == IRQ_REFUSED[3:0] && irq === 1'b0, "REFUSED recorded while masked, irq low");
    write_register(ADDRESS_IRQ_ENABLE, IRQ_REFUSED, OKAY, "");
    check(irq === 1'b1, "irq high by the response of the IRQ_ENABLE write");
    write_register(ADDRESS_IRQ_STATUS, IRQ_DONE | IRQ_CAPTURED | IRQ_ABORTED, OKAY, "");
    read_register(ADDRESS_IRQ_STATUS, value);
    check(value[3:0] == IRQ_REFUSED[3:0] && irq === 1'b1, "writing other IRQ_STATUS bits keeps REFUSED");
    write_register(ADDRESS_IRQ_STATUS, IRQ_REFUSED, OKAY, "");
    check(irq === 1'b0, "irq low by the response of the write that clears REFUSED");
    read_register(ADDRESS_IRQ_STATUS, value);
    check(value[3:0] == 4'h0, "writing one clears REFUSED");
    write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL, OKAY, "");

    // read-write fields; bits outside the fields read 0, unit registers keep all 32 bits
    errors_before = error_count;
    write_register(ADDRESS_MODE, 32'hFFFF_FFFF, OKAY, "");
    read_register(ADDRESS_MODE, value);
    quiet_check(value == 32'h0000_0013, $sformatf("MODE keeps bits 4, 1 and 0, and bit 5 reads 0 (0x%08h)", value));
    write_register(ADDRESS_MODE, 32'hFFFF_FFCC, OKAY, "");
    read_register(ADDRESS_MODE, value);
    quiet_check(value == 32'h0, $sformatf("MODE stores nothing else (0x%08h)", value));
    write_register(ADDRESS_TRIGGER, 32'hFFFF_C3A5, OKAY, "");
    read_register(ADDRESS_TRIGGER, value);
    quiet_check(value == 32'h0000_C3A5, $sformatf("TRIGGER keeps bits 15 to 0 (0x%08h)", value));
    write_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFF5, OKAY, "");
    read_register(ADDRESS_IRQ_ENABLE, value);
    quiet_check(value == 32'h0000_0015, $sformatf("IRQ_ENABLE keeps bits 4 to 0 (0x%08h)", value));
    write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL, OKAY, "");
    write_register(ADDRESS_MF_COEF, 32'hFFFF_8001, OKAY, "");
    read_register(ADDRESS_MF_COEF, value);
    quiet_check(value == 32'h0000_8001, $sformatf("MF_COEF[0] keeps bits 15 to 0 (0x%08h)", value));
    for (int index = 0; index < 6; index++) begin
      write_register(ADDRESS_SLICER_SCALE + 12'(4 * index), 32'hA5C3_5A3C ^ (32'h1111_1111 * index), OKAY, "");
    end
    for (int index = 0; index < 6; index++) begin
      read_register(ADDRESS_SLICER_SCALE + 12'(4 * index), value);
      quiet_check(value == ((32'hA5C3_5A3C ^ (32'h1111_1111 * index)) & unit_field_mask(index)),
                  $sformatf("register 0x%03h keeps its bits (0x%08h)", ADDRESS_SLICER_SCALE + 12'(4 * index), value));
    end
    check(error_count == errors_before, "register fields as specified");

    // partial strobes
    write_register(ADDRESS_MODE, 32'h0000_0011, OKAY, "");
    errors_before = error_count;
    for (int strobe = 0; strobe < 15; strobe++) begin
      axi_write(ADDRESS_MODE, 32'h0000_0022, strobe[3:0], response);
      quiet_check(response == SLVERR, $sformatf("write with wstrb 0x%0h answers SLVERR", strobe));
    end
    read_register(ADDRESS_MODE, value);
    quiet_check((value & 32'h33) == 32'h11, $sformatf("MODE unchanged by partial strobes (0x%08h)", value));
    check(error_count == errors_before, "partial wstrb writes refused and ignored");

    // unmapped addresses
    unmapped = '{12'h034, 12'h038, 12'h03C, 12'h074, 12'h0FC, 12'h128, 12'h200, 12'h414, 12'h818, 12'hFFC, 12'h015,
                 12'h016, 12'h01B};
    errors_before = error_count;
    read_register(ADDRESS_EQ_STEP, previous);
    foreach (unmapped[index]) begin
      axi_read(unmapped[index], value, response);
      quiet_check(value == 32'h0 && response == SLVERR, $sformatf("read of unmapped 0x%03h gives 0 and SLVERR",
                                                                   unmapped[index]));
      axi_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, response);
      quiet_check(response == SLVERR, $sformatf("write to unmapped 0x%03h answers SLVERR", unmapped[index]));
    end
    read_register(ADDRESS_EQ_STEP, value);
    quiet_check(value == previous, "EQ_STEP unchanged by unmapped writes");
    read_register(ADDRESS_MODE, value);
    quiet_check((value & 32'h33) == 32'h11, "MODE unchanged by unmapped writes");
    read_register(ADDRESS_TRIGGER, value);
    quiet_check(value[15:0] == 16'hC3A5, "TRIGGER unchanged by unmapped writes");
    check(error_count == errors_before, "unmapped and unaligned addresses read 0 with SLVERR and ignore writes");

    // read-only registers
    read_only = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_EVM, ADDRESS_SYMBOL_COUNT, ADDRESS_PASS_CYCLES,
                  ADDRESS_CARRIER_FREQ_EST};
    errors_before = error_count;
    foreach (read_only[index]) begin
      read_register(read_only[index], previous);
      axi_write(read_only[index], ~previous, 4'hF, response);
      read_register(read_only[index], value);
      quiet_check(response == SLVERR && value == previous,
                  $sformatf("write to read-only 0x%03h answers SLVERR and changes nothing", read_only[index]));
    end
    check(error_count == errors_before, "read-only registers refuse writes");
    expect_irq_status(0, "decode errors do not set REFUSED");

    // coefficient slots beyond the filter read 0
    errors_before = error_count;
    for (int index = 0; index < 13; index++) begin
      write_register(ADDRESS_MF_COEF + 12'(4 * index), 32'h0000_1100 + 32'(index), OKAY, "");
    end
    coefficient_count = 0;
    prefix = 1'b1;
    for (int index = 0; index < 13; index++) begin
      read_register(ADDRESS_MF_COEF + 12'(4 * index), value);
      if (value[15:0] == 16'h1100 + 16'(index) && prefix) begin
        coefficient_count++;
      end else begin
        prefix = 1'b0;
        quiet_check(value == 32'h0, $sformatf("MF_COEF[%0d] beyond the filter reads 0 (0x%08h)", index, value));
      end
    end
    model_coefficients = 0;
    for (int index = 0; index < register_write_count; index++) begin
      if (register_words[index * 2][11:0] >= ADDRESS_MF_COEF && register_words[index * 2][11:0] < 12'h074) begin
        model_coefficients++;
      end
    end
    check(error_count == errors_before && coefficient_count >= 7 && coefficient_count <= 13
          && (model_coefficients == 0 || model_coefficients == coefficient_count),
          $sformatf("%0d coefficient registers, the rest read 0 (model writes %0d)", coefficient_count,
                    model_coefficients));

    // write and read of one register at once
    write_register(ADDRESS_TRIGGER, 32'h0000_1234, OKAY, "");
    fork
      axi_write(ADDRESS_TRIGGER, 32'h0000_5678, 4'hF, response);
      axi_read(ADDRESS_TRIGGER, value, read_response);
    join
    handshake_distance = write_handshake_axi_cycle - read_handshake_axi_cycle;
    read_register(ADDRESS_TRIGGER, old_value);
    check(response == OKAY && read_response == OKAY && value[15:0] == 16'h1234 && old_value[15:0] == 16'h5678
          && handshake_distance == 0,
          $sformatf("write and read of TRIGGER in one cycle: the read gives the old 0x%04h, then 0x%04h",
                    value[15:0], old_value[15:0]));

    // address and data apart
    axi_write_skewed(ADDRESS_TRIGGER, 32'h0000_0A0B, 4'hF, 0, 3, response);
    read_register(ADDRESS_TRIGGER, value);
    check(response == OKAY && value[15:0] == 16'h0A0B, "write with data three cycles after its address");
    axi_write_skewed(ADDRESS_TRIGGER, 32'h0000_0C0D, 4'hF, 3, 0, response);
    read_register(ADDRESS_TRIGGER, value);
    check(response == OKAY && value[15:0] == 16'h0C0D, "write with address three cycles after its data");

    // back-to-back writes and reads
    addresses = new[9];
    data = new[9];
    for (int index = 0; index < 9; index++) begin
      addresses[index] = ADDRESS_MF_COEF + 12'(4 * (index % 7));
      data[index] = 32'h0000_2200 + 32'(index);
    end
    addresses[8] = ADDRESS_TRIGGER;
    axi_write_sequence(addresses, data, responses);
    axi_read_sequence(addresses, read_data, responses);
    errors_before = error_count;
    for (int index = 0; index < 9; index++) begin
      quiet_check(responses[index] == OKAY, "back-to-back read answered OKAY");
    end
    quiet_check(read_data[0][15:0] == 16'h2207 && read_data[1][15:0] == 16'h2201 && read_data[6][15:0] == 16'h2206
                && read_data[7][15:0] == 16'h2207 && read_data[8][15:0] == 16'h2208, "back-to-back writes all landed, the later one last");
    check(error_count == errors_before, "back-to-back writes and reads");

    // back-to-back commands are each taken once
    addresses = new[3];
    data = new[3];
    addresses = '{ADDRESS_COMMAND, ADDRESS_COMMAND, ADDRESS_COMMAND};
    data = '{COMMAND_ARM, COMMAND_DISARM, COMMAND_ARM};
    axi_write_sequence(addresses, data, responses);
    read_status(status);
    read_register(ADDRESS_IRQ_STATUS, value);
    check(responses[0] == OKAY && responses[1] == OKAY
          && (responses[2] == OKAY && status[STATUS_ARMED] && value[3:0] == 4'h0
              || responses[2] == SLVERR && !status[STATUS_ARMED] && value[3:0] == IRQ_REFUSED[3:0]),
          $sformatf("ARM, DISARM, ARM back to back: accepted, accepted, %s with the STATUS to match",
                    response_name(responses[2])));
    clear_all_events();
    if (!status[STATUS_ARMED]) begin
      arm_after_reset("back-to-back");
    end
    data = '{COMMAND_ARM, COMMAND_DISARM, COMMAND_DISARM};
    axi_write_sequence(addresses, data, responses);
    read_status(status);
    check(responses[0] == SLVERR && responses[1] == OKAY && responses[2] == SLVERR && !status[STATUS_ARMED],
          "ARM, DISARM, DISARM back to back while armed: refused, accepted, refused");
    expect_irq_status(IRQ_REFUSED, "back-to-back refusals");
    axi_step(10);

    // armed: START, ARM and TRIGGER refused
    configure(1'b1);
    arm("axi");
    expect_refused(COMMAND_START, "START while armed");
    expect_refused(COMMAND_ARM, "ARM while armed");
    write_register(ADDRESS_TRIGGER, 32'h0, SLVERR, "TRIGGER write while armed");
    expect_irq_status(IRQ_REFUSED, "TRIGGER write while armed");
    sample_step(8);
    push_stream(0);
    wait_captured("axi");
    wait_samples_drained();

    // busy: configuration and commands refused, results cleared
    start_measurement("axi busy", start_cycle);
    read_status(status);
    check(status[STATUS_BUSY] && !status[STATUS_DONE], $sformatf("BUSY after START (STATUS 0x%08h)", status));
    read_register(ADDRESS_SYMBOL_COUNT, value);
    read_register(ADDRESS_EVM, previous);
    check(value == 32'h0 && previous == 32'h0, "results cleared at START");
    errors_before = error_count;
    read_register(ADDRESS_MODE, previous);
    axi_write(ADDRESS_MODE, previous ^ 32'h0000_0003, 4'hF, response);
    read_register(ADDRESS_MODE, value);
    quiet_check(response == SLVERR && value == previous, "MODE write while busy refused");
    read_register(ADDRESS_IRQ_STATUS, events);
    quiet_check(events[3:0] == IRQ_REFUSED[3:0], "MODE write while busy sets REFUSED");
    clear_all_events();
    read_register(ADDRESS_SLICER_SCALE, previous);
    axi_write(ADDRESS_SLICER_SCALE, ~previous, 4'hF, response);
    read_register(ADDRESS_SLICER_SCALE, value);
    quiet_check(response == SLVERR && value == previous, "SLICER_SCALE write while busy refused");
    read_register(ADDRESS_IRQ_STATUS, events);
    quiet_check(events[3:0] == IRQ_REFUSED[3:0], "SLICER_SCALE write while busy sets REFUSED");
    clear_all_events();
    read_register(ADDRESS_MF_COEF, previous);
    axi_write(ADDRESS_MF_COEF, previous ^ 32'h0000_0101, 4'hF, response);
    read_register(ADDRESS_MF_COEF, value);
    quiet_check(response == SLVERR && value == previous, "MF_COEF write while busy refused");
    read_register(ADDRESS_IRQ_STATUS, events);
    quiet_check(events[3:0] == IRQ_REFUSED[3:0], "MF_COEF write while busy sets REFUSED");
    clear_all_events();
    read_register(ADDRESS_TRIGGER, previous);
    axi_write(ADDRESS_TRIGGER, previous ^ 32'h0000_00FF, 4'hF, response);
    read_register(ADDRESS_TRIGGER, value);
    quiet_check(response == SLVERR && value == previous, "TRIGGER write while busy refused");
    read_register(ADDRESS_IRQ_STATUS, events);
    quiet_check(events[3:0] == IRQ_REFUSED[3:0], "TRIGGER write while busy sets REFUSED");
    clear_all_events();
    check(error_count == errors_before, "configuration writes while busy refused and ignored");
    clear_all_events();
    expect_refused(COMMAND_ARM, "ARM while busy");
    expect_refused(COMMAND_START, "START while busy");
    expect_refused(COMMAND_DISARM, "DISARM while busy");
    write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL, OKAY, "IRQ_ENABLE write while busy");
    finish_measurement("axi busy", start_cycle, pass_cycles);
    collect_stream("axi busy", 20000);

    // start values of the loops
    // A record of zeros gives both loops a zero error, so the estimates must return TIMING_STEP and CARRIER_FREQ
    // as written. The second pair complements the first in all bits of CARRIER_FREQ and in bits 29 to 0 of
    // TIMING_STEP, as far as steps of 8.0 to 12.0 samples allow.
    zero_record_measurement(32'h9A5A_A5A5, 32'h5A5A_A5A5);
    zero_record_measurement(32'hA5A5_5A5A, 32'hA5A5_5A5A);
    test_limit();
  endtask

  task automatic zero_record_measurement(input logic [31:0] timing_step, input logic [31:0] carrier_frequency);
    string label;
    longint start_cycle;
    logic [31:0] value;
    logic [31:0] estimate;
    int count;
    int nonzero;
    int wrong_last;
    int waited;
    int taken;
    logic [32:0] beat;
    label = $sformatf("zero record with TIMING_STEP 0x%08h", timing_step);
    write_register(ADDRESS_TIMING_STEP, timing_step, OKAY, "");
    write_register(ADDRESS_CARRIER_FREQ, carrier_frequency, OKAY, "");

    // capture
    arm(label);
    sample_step(8);
    record_samples_driven = 0;
    repeat (16) sample_queue.push_back(pretrigger_sample());
    sample_queue.push_back({2'b11, trigger_setting[7:0], 24'h0});
    repeat (RECORD_LENGTH - 1) sample_queue.push_back({2'b11, 32'h0});
    repeat (16) sample_queue.push_back({2'b01, 32'h0});
    wait_captured(label);
    wait_samples_drained();

    // measurement
    start_measurement(label, start_cycle);
    wait_irq(MEASUREMENT_TIMEOUT_CORE / 2, {label, " measurement"});
    expect_irq_status(IRQ_DONE, {label, " measurement"});
    read_register(ADDRESS_TIMING_STEP_EST, estimate);
    read_register(ADDRESS_CARRIER_FREQ_EST, value);
    check(estimate == timing_step && value == carrier_frequency,
          $sformatf("%s: TIMING_STEP_EST 0x%08h and CARRIER_FREQ_EST 0x%08h keep the start values", label, estimate,
                    value));

    // stream of zero symbols
    read_register(ADDRESS_SYMBOL_COUNT, value);
    count = int'(value[9:0]);
    waited = 0;
    while (beat_queue.size() < count && waited < 20000) begin
      core_step(1);
      waited++;
    end
    nonzero = 0;
    wrong_last = 0;
    taken = 0;
    for (int index = 0; index < count && beat_queue.size() > 0; index++) begin
      beat = beat_queue.pop_front();
      taken++;
      if (beat[31:0] !== 32'h0) begin
        nonzero++;
      end
      if (beat[32] !== (index == count - 1)) begin
        wrong_last++;
      end
    end
    check(count > 0 && taken == count && beat_queue.size() == 0 && nonzero == 0 && wrong_last == 0,
          $sformatf("%s: stream sends SYMBOL_COUNT %0d zero symbols (got %0d, %0d nonzero, %0d with sym_tlast wrong)",
                    label, count, taken, nonzero, wrong_last));
  endtask

  // EVM limit test of release 1.1
  // START is always accepted on one phase of clk_axi and DONE follows it by a fixed count, so every measurement
  // of one record ends on the same clk_axi edge after its START response. The first measurement finds that edge,
  // and the later ones place their requests on it.
  // A START whose handshake is two clk_axi edges before the interrupt reaches the core before DONE, so the race
  // starts there with a refusal.
  localparam int LIMIT_START_FIRST_OFFSET = -2;
  localparam int LIMIT_START_ATTEMPTS = 4;

  logic [31:0] limit_evm = '0;
  int limit_pass_cycles = 0;
  longint limit_start_core = 0;
  longint limit_start_axi = 0;
  longint limit_end_core = 0;
  longint limit_end_axi = 0;
  int limit_failing = 0;
  longint done_first_edge = 64'h7FFF_FFFF;
  longint clear_last_edge = -1;

  task automatic wait_axi_edge(input longint target);
    quiet_check(axi_cycles <= target, $sformatf("bench reaches clk_axi edge %0d in time (at %0d)", target, axi_cycles));
    while (axi_cycles < target) begin
      axi_step(1);
    end
  endtask

  task automatic limit_start(input string label);
    start_measurement(label, limit_start_core);
    limit_start_axi = axi_cycles;
  endtask

  // the reference measurement: its interrupt edge, PASS_CYCLES and EVM
  task automatic limit_reference(input string label);
    logic [31:0] value;
    limit_start(label);
    wait_irq(MEASUREMENT_TIMEOUT_CORE / 2, {label, " measurement"});
    limit_end_core = irq_rise_core_cycle - limit_start_core;
    limit_end_axi = irq_rise_axi_cycle - limit_start_axi;
    expect_irq_status(IRQ_DONE, {label, ": DONE without OVER_LIMIT"});
    read_register(ADDRESS_PASS_CYCLES, value);
    limit_pass_cycles = int'(value);
    limit_finish(label, 1'b0);
    read_register(ADDRESS_EVM, limit_evm);
    check(limit_evm > 32'h0 && limit_evm < 32'hFFFF,
          $sformatf("%s: EVM 0x%04h (%0.2f%%), interrupt %0d clk_axi edges after the START response, PASS_CYCLES %0d",
                    label, limit_evm, 100.0 * real'(limit_evm) / 65536.0, limit_end_axi, limit_pass_cycles));
  endtask

  // STATUS, results and PASS_CYCLES after DONE; the caller checks the events
  task automatic limit_finish(input string label, input bit over);
    logic [31:0] status;
    logic [31:0] value;
    read_status(status);
    check(status[STATUS_DONE] && !status[STATUS_BUSY] && status[STATUS_OVER_LIMIT] == over,
          $sformatf("%s: STATUS 0x%08h has DONE and OVER_LIMIT %0d", label, status, over));
    compare_results(label);
    read_register(ADDRESS_PASS_CYCLES, value);
    check(int'(value) == limit_pass_cycles, $sformatf("%s: PASS_CYCLES %0d as with the limit at 0", label, value));
  endtask

  task automatic expect_end_edge(input string label);
    check(irq_rise_axi_cycle - limit_start_axi == limit_end_axi,
          $sformatf("%s: interrupt %0d clk_axi edges after the START response, as with the limit at 0", label,
                    irq_rise_axi_cycle - limit_start_axi));
  endtask

  // STATUS read back to back over the end of a measurement, one read every five clk_axi edges. Each failing
  // measurement starts one edge later than the one before, so five of them read STATUS on every edge around DONE.
  task automatic watch_status(input string label, input bit over);
    logic [31:0] status;
    longint read_edge;
    int reads;
    int together;
    bit done_seen;
    wait_axi_edge(limit_start_axi + limit_end_axi - 20 + (over ? limit_failing % 5 : 0) - 4);
    reads = 0;
    together = 0;
    done_seen = 1'b0;
    while (!done_seen && reads < 12) begin
      read_status(status);
      read_edge = read_handshake_axi_cycle + 1 - limit_start_axi;
      reads++;
      if (status[STATUS_OVER_LIMIT] == (over && status[STATUS_DONE])) begin
        together++;
      end
      done_seen = status[STATUS_DONE];
      if (over && done_seen && read_edge < done_first_edge) begin
        done_first_edge = read_edge;
      end
      if (over && !done_seen && read_edge > clear_last_edge) begin
        clear_last_edge = read_edge;
      end
    end
    check(done_seen && reads > 1 && together == reads,
          $sformatf("%s: %0d STATUS reads to clk_axi edge %0d show OVER_LIMIT %0d with DONE", label, reads, read_edge,
                    over));
    if (over) begin
      limit_failing++;
    end
  endtask

  // compare, interrupt, refusals and the requests that meet, on one record
  task automatic test_limit();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] status_before;
    logic [31:0] events_before;
    logic [31:0] patterns[3];
    logic [11:0] unaligned[3];
    logic [1:0] response;
    logic [1:0] unaligned_response;
    longint end_edge;
    int errors_before;
    int rises;
    int offset;
    int refused;
    bit accepted;
    string label;
    load_case("large_offset");
    if (!case_ready) begin
      return;
    end

    // register field
    read_register(ADDRESS_EVM_LIMIT, value);
    check(value == 32'h0, $sformatf("EVM_LIMIT reads its reset value 0 (0x%08h)", value));
    errors_before = error_count;
    patterns = '{32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'hA5A5_5A5A};
    foreach (patterns[index]) begin
      write_register(ADDRESS_EVM_LIMIT, patterns[index], OKAY, "");
      read_register(ADDRESS_EVM_LIMIT, value);
      quiet_check(value == {16'h0, patterns[index][15:0]},
                  $sformatf("EVM_LIMIT written with 0x%08h reads 0x%08h", patterns[index], value));
    end
    check(error_count == errors_before, "EVM_LIMIT keeps bits 15 to 0, and bits 31 to 16 read 0");

    // decode errors
    errors_before = error_count;
    for (int strobe = 0; strobe < 15; strobe++) begin
      axi_write(ADDRESS_EVM_LIMIT, 32'h0000_1234, strobe[3:0], response);
      quiet_check(response == SLVERR, $sformatf("EVM_LIMIT write with wstrb 0x%0h answers SLVERR", strobe));
    end
    unaligned = '{12'h125, 12'h126, 12'h127};
    foreach (unaligned[index]) begin
      axi_write(unaligned[index], 32'h0000_1234, 4'hF, response);
      quiet_check(response == SLVERR, $sformatf("write to unaligned 0x%03h answers SLVERR", unaligned[index]));
      axi_read(unaligned[index], value, response);
      quiet_check(value == 32'h0 && response == SLVERR,
                  $sformatf("read of unaligned 0x%03h gives 0 and SLVERR", unaligned[index]));
    end
    read_register(ADDRESS_EVM_LIMIT, value);
    quiet_check(value == 32'h0000_5A5A, $sformatf("EVM_LIMIT unchanged by the refused writes (0x%08h)", value));
    check(error_count == errors_before, "EVM_LIMIT writes with partial strobes or unaligned addresses change nothing");
    expect_irq_status(0, "EVM_LIMIT decode errors do not set REFUSED");

    // capture, with the limit written while armed
    configure(1'b0);
    write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL | IRQ_OVER_LIMIT, OKAY, "");
    arm("limit");
    write_register(ADDRESS_EVM_LIMIT, 32'h0, OKAY, "EVM_LIMIT write while ARMED");
    expect_irq_status(0, "EVM_LIMIT write while ARMED raises no event");
    sample_step(8);
    push_stream(0);
    wait_captured("limit");
    wait_samples_drained();

    // limit 0 tests nothing, whatever the EVM
    limit_reference("limit 0");

    // limit equal to the EVM passes; a write while BUSY is refused and the old limit is compared
    write_register(ADDRESS_EVM_LIMIT, limit_evm, OKAY, "");
    write_register(ADDRESS_IRQ_ENABLE, IRQ_DONE, OKAY, "");
    limit_start("limit equal");
    write_register(ADDRESS_EVM_LIMIT, limit_evm - 1, SLVERR, "EVM_LIMIT write while BUSY");
    expect_irq_status(IRQ_REFUSED, "EVM_LIMIT write while BUSY sets REFUSED");
    read_register(ADDRESS_EVM_LIMIT, value);
    check(value == limit_evm, $sformatf("EVM_LIMIT unchanged by the refused write (0x%08h)", value));

    // decode errors while BUSY, which are no refusals
    axi_write(ADDRESS_EVM_LIMIT, limit_evm - 1, 4'h7, response);
    axi_write(12'h126, limit_evm - 1, 4'hF, unaligned_response);
    check(response == SLVERR && unaligned_response == SLVERR,
          "EVM_LIMIT partial strobe and unaligned writes while BUSY answer SLVERR");
    expect_irq_status(0, "EVM_LIMIT decode errors while BUSY do not set REFUSED");
    watch_status("limit equal", 1'b0);
    wait_irq(MEASUREMENT_TIMEOUT_CORE / 2, "limit equal measurement");
    expect_end_edge("limit equal");
    read_status(status_before);
    read_register(ADDRESS_IRQ_STATUS, events_before);
    write_register(ADDRESS_EVM_LIMIT, 32'hFFFF_0000 | (limit_evm - 1), OKAY, "EVM_LIMIT write after DONE");
    read_status(status);
    read_register(ADDRESS_IRQ_STATUS, events);
    read_register(ADDRESS_EVM_LIMIT, value);
    check(status == status_before && events == events_before && value == limit_evm - 1,
          $sformatf("EVM_LIMIT write after DONE: STATUS 0x%08h and IRQ_STATUS 0x%0h unchanged, EVM_LIMIT 0x%08h",
                    status, events, value));
    expect_irq_status(IRQ_DONE, "limit equal, compared with the old limit: DONE without OVER_LIMIT");
    limit_finish("limit equal", 1'b0);

    // limit one below fails, and OVER_LIMIT alone raises irq on DONE's edge
    write_register(ADDRESS_IRQ_ENABLE, IRQ_OVER_LIMIT, OKAY, "");
    limit_start("limit below");
    watch_status("limit below", 1'b1);
    wait_irq(MEASUREMENT_TIMEOUT_CORE / 2, "limit below measurement");
    expect_end_edge("limit below, IRQ_ENABLE bit 4 alone");
    read_status(status_before);
    read_register(ADDRESS_IRQ_STATUS, events_before);
    check(events_before[4:0] == 5'(IRQ_DONE | IRQ_OVER_LIMIT),
          $sformatf("limit below: IRQ_STATUS 0x%0h has DONE and OVER_LIMIT", events_before));
    write_register(ADDRESS_EVM_LIMIT, 32'h0, OKAY, "");
    write_register(ADDRESS_EVM_LIMIT, limit_evm + 1, OKAY, "");
    read_status(status);
    read_register(ADDRESS_IRQ_STATUS, events);
    check(status == status_before && events == events_before,
          $sformatf("EVM_LIMIT writes of 0 and one above after a failure keep STATUS 0x%08h and IRQ_STATUS 0x%0h",
                    status, events));

    // enable and clear of bit 4
    write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL & ~IRQ_DONE, OKAY, "");
    check(irq === 1'b0, "irq low by the response of the write clearing IRQ_ENABLE bit 4");
    write_register(ADDRESS_IRQ_ENABLE, IRQ_OVER_LIMIT, OKAY, "");
    check(irq === 1'b1, "irq high by the response of the write setting IRQ_ENABLE bit 4");
    write_register(ADDRESS_IRQ_STATUS, IRQ_ALL, OKAY, "");
    read_register(ADDRESS_IRQ_STATUS, events);
    check(events[4:0] == 5'(IRQ_OVER_LIMIT) && irq === 1'b1,
          $sformatf("writing IRQ_STATUS bits 3 to 0 keeps OVER_LIMIT and irq (0x%0h)", events));
    write_register(ADDRESS_IRQ_STATUS, IRQ_OVER_LIMIT, OKAY, "");
    check(irq === 1'b0, "irq low by the response of the write clearing OVER_LIMIT");
    expect_irq_status(0, "writing 1 to bit 4 clears OVER_LIMIT");
    limit_finish("limit below", 1'b1);

    // limit one above passes, with no interrupt from bit 4 alone
    rises = irq_rises;
    limit_start("limit above");
    read_status(status);
    check(status[STATUS_BUSY] && !status[STATUS_DONE] && !status[STATUS_OVER_LIMIT],
          $sformatf("START clears DONE and OVER_LIMIT (STATUS 0x%08h)", status));
    watch_status("limit above", 1'b0);
    wait_axi_edge(limit_start_axi + limit_end_axi + 4);
    check(irq_rises == rises && irq === 1'b0, "limit above: no interrupt with IRQ_ENABLE bit 4 alone");
    expect_irq_status(IRQ_DONE, "limit above: DONE without OVER_LIMIT");
    limit_finish("limit above", 1'b0);
    write_register(ADDRESS_EVM_LIMIT, limit_evm - 1, OKAY, "");

    // OVER_LIMIT and a write clearing it on one edge
    limit_start("clear on the event");
    end_edge = limit_start_axi + limit_end_axi;
    fork
      watch_status("clear on the event", 1'b1);
      begin
        wait_axi_edge(end_edge - 4);
        axi_write(ADDRESS_IRQ_STATUS, IRQ_OVER_LIMIT, 4'hF, response);
      end
    join
    read_register(ADDRESS_IRQ_STATUS, events);
    check(write_handshake_axi_cycle + 1 == end_edge && irq_rise_axi_cycle == end_edge
          && events[4:0] == 5'(IRQ_DONE | IRQ_OVER_LIMIT),
          $sformatf("OVER_LIMIT set by the event on the edge of a write clearing it: the bit stays set (0x%0h)",
                    events));
    write_register(ADDRESS_IRQ_STATUS, IRQ_OVER_LIMIT, OKAY, "");
    expect_irq_status(IRQ_DONE, "a write one transfer later clears OVER_LIMIT");
    limit_finish("clear on the event", 1'b1);

    // OVER_LIMIT and the write enabling it on one edge
    write_register(ADDRESS_IRQ_ENABLE, 32'h0, OKAY, "");
    rises = irq_rises;
    limit_start("enable on the event");
    end_edge = limit_start_axi + limit_end_axi;
    fork
      watch_status("enable on the event", 1'b1);
      begin
        wait_axi_edge(end_edge - 4);
        axi_write(ADDRESS_IRQ_ENABLE, IRQ_OVER_LIMIT, 4'hF, response);
      end
    join
    check(write_handshake_axi_cycle + 1 == end_edge && irq_rises == rises + 1 && irq_rise_axi_cycle == end_edge,
          "OVER_LIMIT set by the event on the edge of the write setting IRQ_ENABLE bit 4: irq rises on that edge");
    expect_irq_status(IRQ_DONE | IRQ_OVER_LIMIT, "enable on the event: DONE and OVER_LIMIT");
    limit_finish("enable on the event", 1'b1);

    // START written one clk_axi cycle later at each end until the first that is accepted
    accepted = 1'b0;
    refused = 0;
    offset = LIMIT_START_FIRST_OFFSET;
    label = $sformatf("race %0d", offset);
    limit_start(label);
    while (!accepted && refused < LIMIT_START_ATTEMPTS) begin
      end_edge = limit_start_axi + limit_end_axi;
      label = $sformatf("race %0d", offset);

      // the first attempt must be refused, so DONE stays for the reads
      fork
        begin
          if (refused == 0) begin
            watch_status(label, 1'b1);
          end
        end
        begin
          wait_axi_edge(end_edge + offset - 3);
          axi_write(ADDRESS_COMMAND, COMMAND_START, 4'hF, response);
        end
      join
      if (response == OKAY) begin
        accepted = 1'b1;
        limit_start_core = core_cycles;
        limit_start_axi = axi_cycles;
        read_status(status);
        read_register(ADDRESS_IRQ_STATUS, events);
        check(refused > 0 && status[STATUS_BUSY] && !status[STATUS_DONE] && !status[STATUS_OVER_LIMIT]
              && irq_rise_axi_cycle == end_edge && events[4:0] == 5'(IRQ_DONE | IRQ_OVER_LIMIT),
              $sformatf("%s: first START accepted, STATUS 0x%08h without DONE and OVER_LIMIT, IRQ_STATUS 0x%0h",
                        label, status, events));
        clear_all_events();
      end else begin
        refused++;
        wait_irq(MEASUREMENT_TIMEOUT_CORE / 2, {label, " measurement"});
        expect_end_edge(label);
        expect_irq_status(IRQ_DONE | IRQ_OVER_LIMIT | IRQ_REFUSED, {label, ": START before the end refused"});
        limit_finish(label, 1'b1);
        offset++;
        limit_start($sformatf("race %0d", offset));
      end
    end
    check(accepted, "a START after the end accepted");
    watch_status("after the first START", 1'b1);
    wait_irq(MEASUREMENT_TIMEOUT_CORE / 2, "after the first START measurement");
    expect_end_edge("after the first START");
    expect_irq_status(IRQ_DONE | IRQ_OVER_LIMIT, "after the first START: DONE and OVER_LIMIT");
    limit_finish("after the first START", 1'b1);

    // the reads of all failing measurements together
    check(clear_last_edge + 1 == done_first_edge,
          $sformatf("STATUS read on each clk_axi edge: the first with DONE (edge %0d) has OVER_LIMIT, edge %0d neither",
                    done_first_edge, clear_last_edge));
  endtask

  // each reset alone around the end of a failing measurement
  // E is the clk_core edge that ends the fit. For this record it is a clk_axi edge, and the clk_axi edge that
  // follows it 0.19 ns later already sees DONE and raises the interrupt, so E is one clk_core edge before the
  // monitor's count. One clk_axi cycle stretched to three clk_core cycles in pass 1 moves every later clk_axi
  // edge by one clk_core edge and puts E between two of them. No other stimulus reaches that phase.
  localparam int LIMIT_SLIP_CYCLE = 2000;

  longint limit_fit_core = 0;
  longint axi_edge_core = 0;

  always @(posedge clk_axi) begin
    axi_edge_core = core_cycles;
  end

  task automatic core_step_to(input longint cycle);
    while (core_cycles < cycle) begin
      @(posedge clk_core);
      #(drive_delay_ns);
    end
  endtask

  task automatic limit_start_phase(input string label, input bit between);
    limit_start(label);
    if (between) begin
      core_step_to(limit_start_core + LIMIT_SLIP_CYCLE);
      axi_slip = 1'b1;
    end
  endtask

  // steps to 1 ns after edge E + offset and tells whether E is a clk_axi edge
  task automatic step_to_fit_offset(input int offset, output bit fit_on_axi);
    core_step_to(limit_start_core + limit_fit_core + offset);
    fit_on_axi = (limit_start_core + limit_fit_core - axi_edge_core) % 2 == 0;
  endtask

  function automatic string phase_name(input bit between);
    return between ? "E between clk_axi edges" : "E on a clk_axi edge";
  endfunction

  task automatic test_limit_resets();
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] value;
    logic [31:0] enable;
    logic [31:0] expected_events;
    logic [1:0] response;
    logic [1:0] read_response;
    longint release_cycle;
    int axi_offsets[4];
    bit axi_between[4];
    bit axi_kept[4];
    int core_offsets[6];
    bit core_between[6];
    logic [4:0] core_events[6];
    bit fit_on_axi;
    bit kept;
    string label;
    string outcome;
    load_case("large_offset");
    if (!case_ready) begin
      return;
    end
    clear_all_events();
    configure(1'b0);
    write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL | IRQ_OVER_LIMIT, OKAY, "");
    write_register(ADDRESS_EVM_LIMIT, 32'h0, OKAY, "");
    capture("limit resets", 0);
    limit_reference("limit resets reference");
    limit_fit_core = limit_end_core - 1;
    write_register(ADDRESS_EVM_LIMIT, limit_evm - 1, OKAY, "");

    // the stretched clk_axi cycle changes nothing
    limit_start_phase("other phase", 1'b1);
    step_to_fit_offset(-10, fit_on_axi);
    check(!fit_on_axi, "other phase: E falls between two clk_axi edges after the stretched cycle");
    wait_irq(MEASUREMENT_TIMEOUT_CORE / 2, "other phase measurement");
    expect_irq_status(IRQ_DONE | IRQ_OVER_LIMIT, "other phase: DONE and OVER_LIMIT");
    limit_finish("other phase", 1'b1);

    // clk_sample reset over the end changes nothing
    limit_start("sample reset at the end");
    core_step_until(limit_start_core + limit_end_core - 40);
    rst_sample_n = 1'b0;
    core_step_until(limit_start_core + limit_end_core + 20);
    rst_sample_n = 1'b1;
    wait_irq(MEASUREMENT_TIMEOUT_CORE / 2, "sample reset at the end measurement");
    expect_end_edge("sample reset at the end");
    expect_irq_status(IRQ_DONE | IRQ_OVER_LIMIT, "sample reset at the end: DONE and OVER_LIMIT");
    limit_finish("sample reset at the end", 1'b1);
    expect_status(STATUS_RECORD, 1'b1, "sample reset at the end: the record stays complete");

    // clk_axi reset: the port falls 1 ns after edge E + offset, just inside and just outside the window
    axi_offsets = '{-5, -4, -4, -3};
    axi_between = '{1'b0, 1'b0, 1'b1, 1'b1};
    axi_kept = '{1'b0, 1'b1, 1'b0, 1'b1};
    foreach (axi_offsets[point]) begin
      label = $sformatf("clk_axi reset at E%0d, %s", axi_offsets[point], phase_name(axi_between[point]));
      limit_start_phase(label, axi_between[point]);
      step_to_fit_offset(axi_offsets[point], fit_on_axi);
      rst_axi_n = 1'b0;
      axi_resets++;
      axi_quiet = 1'b1;
      axi_step(2);
      fork
        begin
          axi_step(4);
          rst_axi_n = 1'b1;
          release_cycle = axi_cycles;
          release_quiet_axi();
        end
        begin
          axi_step(1);
          fork
            axi_write(ADDRESS_EVM_LIMIT, limit_evm + 1, 4'hF, response);
            axi_read(ADDRESS_EVM_LIMIT, value, read_response);
          join
        end
      join
      check(response == OKAY && read_response == OKAY && value == 32'h0
            && write_handshake_axi_cycle == release_cycle + 4 && read_handshake_axi_cycle == release_cycle + 4,
            $sformatf("%s: EVM_LIMIT read on the fourth edge after the release gives 0 (0x%08h)", label, value));
      core_step_until(limit_start_core + limit_end_core + 100);
      read_status(status);
      read_register(ADDRESS_IRQ_STATUS, events);
      read_register(ADDRESS_EVM_LIMIT, value);
      read_register(ADDRESS_IRQ_ENABLE, enable);
      kept = axi_kept[point];
      outcome = "aborted without DONE and OVER_LIMIT";
      if (kept) begin
        outcome = "with DONE and OVER_LIMIT";
      end

      // a completed fit is compared with the limit set at START, one below the EVM, so it fails
      check(fit_on_axi == !axi_between[point] && !status[STATUS_BUSY] && status[STATUS_RECORD]
            && status[STATUS_DONE] == kept && status[STATUS_OVER_LIMIT] == kept && events[4:0] == 5'h0
            && value == limit_evm + 1 && enable == 32'h0,
            $sformatf("%s: STATUS 0x%08h %s, IRQ_STATUS 0x%0h, EVM_LIMIT from the write after it", label, status,
                      outcome, events[4:0]));
      configure(1'b0);
      write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL | IRQ_OVER_LIMIT, OKAY, "");
      write_register(ADDRESS_EVM_LIMIT, limit_evm - 1, OKAY, "");
    end

    // clk_core reset: the port falls 1 ns after edge E + offset, and the core's flops are cleared on E + offset + 3
    // Each phase has one offset that reports DONE, OVER_LIMIT and ABORTED together, and the points sit on it and
    // on either side of it.
    core_offsets = '{-3, -2, -1, -2, -1, 0};
    core_between = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
    core_events = '{5'(IRQ_ABORTED), 5'(IRQ_ABORTED | IRQ_DONE | IRQ_OVER_LIMIT), 5'(IRQ_DONE | IRQ_OVER_LIMIT),
                    5'(IRQ_ABORTED), 5'(IRQ_ABORTED | IRQ_DONE | IRQ_OVER_LIMIT), 5'(IRQ_DONE | IRQ_OVER_LIMIT)};
    foreach (core_offsets[point]) begin
      label = $sformatf("core reset at E%0d, clear on E%s, %s", core_offsets[point],
                        core_offsets[point] == -3 ? "" : $sformatf("+%0d", core_offsets[point] + 3),
                        phase_name(core_between[point]));
      if (point > 0) begin
        arm_after_reset(label);
        sample_step(8);
        push_stream(0);
        wait_captured(label);
        wait_samples_drained();
      end
      limit_start_phase(label, core_between[point]);
      step_to_fit_offset(core_offsets[point], fit_on_axi);
      rst_core_n = 1'b0;
      core_quiet = 1'b1;

      // released between two clk_axi edges, with the STATUS read's data taken on the next one
      fork
        begin
          axi_step(CORE_RESET_MINIMUM);
          core_step(1);
          rst_core_n = 1'b1;
          release_cycle = axi_cycles;
          release_quiet_core();
        end
        begin
          axi_step(CORE_RESET_MINIMUM - 3);
          axi_read(ADDRESS_STATUS, status, read_response);
        end
      join
      check(read_handshake_axi_cycle == release_cycle && status[STATUS_CORE_IN_RESET] && !status[STATUS_DONE]
            && !status[STATUS_OVER_LIMIT],
            $sformatf("%s: STATUS 0x%08h read one clk_core edge after the release, CORE_IN_RESET alone", label,
                      status));
      axi_step(10);
      read_status(status);
      read_register(ADDRESS_IRQ_STATUS, events);
      read_register(ADDRESS_EVM_LIMIT, value);
      check(!status[STATUS_DONE] && !status[STATUS_OVER_LIMIT] && !status[STATUS_CORE_IN_RESET]
            && value == limit_evm - 1,
            $sformatf("%s: STATUS 0x%08h without DONE and OVER_LIMIT, EVM_LIMIT unchanged", label, status));
      expected_events = 32'(core_events[point]);
      check(fit_on_axi == !core_between[point] && events[4:0] == expected_events[4:0],
            $sformatf("%s: IRQ_STATUS 0x%0h, expected 0x%0h", label, events[4:0], expected_events[4:0]));
      clear_all_events();
    end
  endtask

  // capture completion and rst_sample_n
  // The sample domain writes sample 4,095 one clk_sample edge after edge k takes it, and the core takes in
  // the completion on the next clk_core edge. Each record starts on a clk_sample edge at one phase of
  // clk_core, so that this clk_core edge follows the write by COMPLETION_LEAD_NS in every capture and each
  // offset of the sweep meets the completion at the same point.
  localparam int COMPLETION_LAST_OFFSET_NS = 30;
  localparam int COMPLETION_START_AT_ONCE_NS = 20;
  localparam real COMPLETION_LEAD_NS = 0.5;
  localparam real COMPLETION_PHASE_BAND_NS = 0.3;

  longint completion_restarts = 0;

  // Writes of the capture banks, which this bench, looking only at the ports, does not count. The gating
  // bench, a copy of this one, binds a checker into the design and returns its counts here.
  function automatic longint capture_bank_writes();
    return -1;
  endfunction

  function automatic longint capture_record_writes();
    return -1;
  endfunction

  // offsets whose kept record is measured
  function automatic bit completion_measured(input int offset_ns);
    return offset_ns == 17 || offset_ns == 23 || offset_ns == COMPLETION_LAST_OFFSET_NS;
  endfunction

  task automatic wait_sample_phase(input real phase_ns, input string label);
    real phase;
    int waited;
    bit found;
    waited = 0;
    found = 1'b0;
    while (!found && waited < 400) begin
      @(posedge clk_sample);
      phase = $realtime - core_rise_time;
      found = phase >= phase_ns && phase < phase_ns + COMPLETION_PHASE_BAND_NS;
      waited++;
    end
    quiet_check(found, $sformatf("%s: a clk_sample edge %0.2f ns after a clk_core edge", label, phase_ns));
  endtask

  // clk_core phase of the edge before the record
  // The write of sample 4,095 comes 4,098 clk_sample periods after that edge.
  function automatic real completion_phase();
    real phase;
    phase = core_rise_period - COMPLETION_LEAD_NS - (4098.0 * sample_period_ns
            - core_rise_period * $floor(4098.0 * sample_period_ns / core_rise_period));
    while (phase < 0.0) begin
      phase += core_rise_period;
    end
    return phase;
  endfunction

  task automatic completion_point(input int offset_ns);
    string label;
    real lead;
    longint writes_before;
    longint record_writes_before;
    longint start_cycle;
    logic [31:0] status;
    logic [31:0] value;
    int pass_cycles;
    bit seen;
    bit kept;
    label = $sformatf("rst_sample_n %0d ns after edge k", offset_ns);

    // arm, then the record from the trigger sample on, full-scale samples after it
    full_scale_fill = 1'b0;
    arm(label);
    sample_step(8);
    wait_sample_phase(completion_phase(), label);
    #(3 * drive_delay_ns);
    writes_before = capture_bank_writes();
    record_writes_before = capture_record_writes();
    record_samples_driven = 0;
    for (int index = 0; index < RECORD_LENGTH; index++) begin
      sample_queue.push_back({2'b11, stream_words[trigger_index + index][31:0]});
    end
    full_scale_fill = 1'b1;

    // edge k takes sample 4,095
    while (record_samples_driven < RECORD_LENGTH) begin
      @(posedge clk_sample);
      #(2 * drive_delay_ns);
    end
    @(posedge clk_sample);
    lead = core_rise_period - ($realtime + sample_period_ns - core_rise_time
           - core_rise_period * $floor(($realtime + sample_period_ns - core_rise_time) / core_rise_period));

    // reset at the offset for its minimum length, and START at once after CAPTURED at one offset
    fork
      begin
        #(real'(offset_ns));
        rst_sample_n = 1'b0;
        #(SAMPLE_RESET_MINIMUM * sample_period_ns);
        rst_sample_n = 1'b1;
      end
      begin
        if (offset_ns == COMPLETION_START_AT_ONCE_NS) begin
          wait_irq_within(20, seen);
          if (seen) begin
            start_measurement(label, start_cycle);
          end
          check(seen, $sformatf("%s: CAPTURED in the reset, START written at once", label));
        end
      end
    join
    sample_step(4);

    // either the record is kept or the capture starts again
    read_status(status);
    read_register(ADDRESS_IRQ_STATUS, value);
    kept = status[STATUS_RECORD];
    if (kept) begin
      quiet_check(!status[STATUS_ARMED] && value[3:0] == IRQ_CAPTURED[3:0],
                  $sformatf("%s: record kept, not ARMED, CAPTURED (STATUS 0x%08h, IRQ_STATUS 0x%0h)", label, status,
                            value));
    end else begin
      completion_restarts++;
      quiet_check(status[STATUS_ARMED] && value[3:0] == 4'h0,
                  $sformatf("%s: capture restarted, ARMED, no event (STATUS 0x%08h, IRQ_STATUS 0x%0h)", label, status,
                            value));
    end
    if (value[4:0] != 5'h0) begin
      clear_irq_status({27'h0, value[4:0]});
    end
    if (kept) begin
      $display("%s: lead %0.2f ns, record kept", label, lead);
    end else begin
      $display("%s: lead %0.2f ns, capture restarted", label, lead);
    end

    // a restarted capture takes 4,096 of the full-scale samples and completes
    if (!kept) begin
      write_register(ADDRESS_COMMAND, COMMAND_START, SLVERR, "");
      expect_irq_status(IRQ_REFUSED, {label, ": START on the restarted capture refused"});
      wait_irq_within(RECORD_LENGTH * 2, seen);
      read_status(status);
      read_register(ADDRESS_IRQ_STATUS, value);
      quiet_check(seen && status[STATUS_RECORD] && !status[STATUS_ARMED] && value[3:0] == IRQ_CAPTURED[3:0],
                  $sformatf("%s: restarted capture completes (STATUS 0x%08h, IRQ_STATUS 0x%0h)", label, status, value));
      clear_all_events();
    end

    // a kept record is never written again
    sample_step(200);
    if (writes_before >= 0) begin
      quiet_check(capture_record_writes() == record_writes_before,
                  $sformatf("%s: no capture bank written while RECORD is 1 (%0d writes)", label,
                            capture_record_writes() - record_writes_before));
      quiet_check(capture_bank_writes() >= writes_before + RECORD_LENGTH,
                  $sformatf("%s: bank check sees the record's writes (%0d)", label,
                            capture_bank_writes() - writes_before));
    end
    full_scale_fill = 1'b0;

    // measurement of a kept record
    if (offset_ns == COMPLETION_START_AT_ONCE_NS && kept && seen) begin
      finish_measurement(label, start_cycle, pass_cycles);
      collect_stream(label, 20000);
    end else if (completion_measured(offset_ns) || offset_ns == COMPLETION_START_AT_ONCE_NS) begin
      check(kept, $sformatf("%s: record kept for the measurement", label));
      if (kept) begin
        measure_and_stream(label);
      end
    end
  endtask

  // DISARM with rst_sample_n around its acceptance
  // The reset falls offset_cycles clk_core cycles after a clk_axi edge. The DISARM write is queued half a
  // clk_axi cycle later and has its handshake six or seven cycles on, so the sweep puts the fall from three
  // clk_axi edges before the handshake to seven after it. The arm level crosses in two clk_sample edges after
  // the later of the DISARM response and the release, so from the third edge on no bank may be written.
  task automatic disarm_reset_point(input int offset_cycles);
    string label;
    longint writes_before;
    longint fall_edge;
    longint rise_edge;
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0] response;
    label = $sformatf("rst_sample_n %0d clk_core cycles into DISARM", offset_cycles);

    // a capture in progress
    full_scale_fill = 1'b0;
    arm(label);
    sample_step(8);
    full_scale_fill = 1'b1;
    sample_step(100);

    // DISARM and the reset
    axi_step(1);
    fork
      axi_write(ADDRESS_COMMAND, COMMAND_DISARM, 4'hF, response);
      begin
        core_step(offset_cycles);
        rst_sample_n = 1'b0;
        fall_edge = axi_cycles;
        #(SAMPLE_RESET_MINIMUM * sample_period_ns);
        rst_sample_n = 1'b1;
        rise_edge = axi_cycles;
      end
    join
    $display("%s: reset from clk_axi edge %0d to %0d after the DISARM handshake", label,
             fall_edge - write_handshake_axi_cycle, rise_edge - write_handshake_axi_cycle);
    repeat (2) @(posedge clk_sample);
    #(drive_delay_ns);

    // no write from then on, no record and no event
    writes_before = capture_bank_writes();
    sample_step(200);
    read_status(status);
    read_register(ADDRESS_IRQ_STATUS, value);
    quiet_check(response == OKAY, $sformatf("%s: DISARM %s", label, response_name(response)));
    if (writes_before >= 0) begin
      quiet_check(capture_bank_writes() == writes_before,
                  $sformatf("%s: no capture bank written after the DISARM and the release (%0d writes)", label,
                            capture_bank_writes() - writes_before));
    end
    quiet_check(!status[STATUS_ARMED] && !status[STATUS_RECORD] && value[3:0] == 4'h0,
                $sformatf("%s: not ARMED, no record, no event (STATUS 0x%08h, IRQ_STATUS 0x%0h)", label, status,
                          value));
    clear_all_events();
    full_scale_fill = 1'b0;
    axi_step(10);
  endtask

  // The full sweep takes every offset. The capture run takes the offsets around the completion and a few
  // more, so that the bench's runs stay short.
  function automatic bit completion_offset(input bit full, input int offset_ns);
    return full || offset_ns == 0 || offset_ns == 8 || (offset_ns >= 15 && offset_ns <= 25)
           || offset_ns == COMPLETION_LAST_OFFSET_NS;
  endfunction

  task automatic test_capture_completion(input bit full);
    int errors_before;
    int points;
    load_case("workload");
    if (!case_ready) begin
      return;
    end
    configure(1'b1);

    // TAG_MASK 0, so the first valid sample after the capture starts is sample 0
    write_register(ADDRESS_TRIGGER, 32'h0, OKAY, "TRIGGER with TAG_MASK 0");

    // rst_sample_n over the capture completion
    errors_before = error_count;
    points = 0;
    for (int offset_ns = 0; offset_ns <= COMPLETION_LAST_OFFSET_NS; offset_ns++) begin
      if (completion_offset(full, offset_ns)) begin
        completion_point(offset_ns);
        points++;
      end
    end
    check(error_count == errors_before && completion_restarts > 0 && completion_restarts < points,
          $sformatf("rst_sample_n over the capture completion: record kept or capture restarted, %0d restarts of %0d",
                    completion_restarts, points));

    // rst_sample_n around DISARM
    errors_before = error_count;
    for (int offset_cycles = 0; offset_cycles <= 20; offset_cycles++) begin
      if (full || offset_cycles % 4 == 0) begin
        disarm_reset_point(offset_cycles);
      end
    end
    check(error_count == errors_before, "rst_sample_n around DISARM: no capture bank written after DISARM");

    // the workload record with its own trigger
    write_register(ADDRESS_TRIGGER, trigger_setting, OKAY, "");
    capture("after the DISARM resets", 0);
    measure_and_stream("after the DISARM resets");
  endtask

  // The longest measurement has four passes of at most 819 pairs, 4,095 samples at the low-rate step of
  // 5.0, in eight-cycle slots (26,208 cycles), the 116 cycles of read latency, fill and drain that the
  // 16,500-cycle figure leaves, and the fitter's 14N + 875 cycles at N = 512 (8,043 cycles), 34,367 cycles
  // in all. The bound adds 33 cycles for the START and interrupt crossings.
  localparam int DONE_BOUND_CYCLES = 34400;

  // records at both ends of the timing loop's range, compared with the model
  task automatic test_timing_range();
    case_run("rate_6p05", 0, READY_ALWAYS);
    case_run("rate_11p9", 0, READY_ALWAYS);
    case_run("large_shifts", 0, READY_ALWAYS, DONE_BOUND_CYCLES);
  endtask

  // main; each test has its own process
  bit tests_may_start = 1'b0;

  initial begin
    #0.01;
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    ready_random_state = ready_random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    reset_all();
    monitors_on = 1'b1;
    tests_may_start = 1'b1;
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "modulation") begin
      test_modulation();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "offsets") begin
      test_offsets();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "seams") begin
      test_seams();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "open_records") begin
      test_open_records();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "channel") begin
      test_channel();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "slow_rate") begin
      test_slow_rate();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "phase_start") begin
      test_phase_start();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "phases") begin
      test_phases();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "capture") begin
      test_capture();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "axi") begin
      test_axi();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name != "workload"
        && test_name != "modulation"
        && test_name != "offsets"
        && test_name != "seams"
        && test_name != "open_records"
        && test_name != "channel"
        && test_name != "slow_rate"
        && test_name != "phase_start"
        && test_name != "backpressure"
        && test_name != "phases"
        && test_name != "resets"
        && test_name != "reset_sweep"
        && test_name != "capture"
        && test_name != "axi") begin
      check(1'b0, $sformatf("known test name %s", test_name));
      finish_run();
    end
  end

  // watchdog, about twice each run's simulated time
  initial begin
    #0.02;
    case (test_name)
      "workload": watchdog_us = 1500.0;
      "modulation": watchdog_us = 2500.0;
      "offsets": watchdog_us = 4500.0;
      "seams": watchdog_us = 4000.0;
      "open_records": watchdog_us = 1000.0;
      "channel": watchdog_us = 1500.0;
      "slow_rate": watchdog_us = 2500.0;
      "phase_start": watchdog_us = 1500.0;
      "backpressure": watchdog_us = 2500.0;
      "phases": watchdog_us = 4500.0;
      "resets": watchdog_us = 6000.0;
      "reset_sweep": watchdog_us = 2500.0;
      "capture": watchdog_us = 9000.0;
      "axi": watchdog_us = 5500.0;
      default: watchdog_us = 100.0;
    endcase
    #(watchdog_us * 1000.0);
    fatal($sformatf("watchdog of %0.0f us", watchdog_us));
  end

endmodule
