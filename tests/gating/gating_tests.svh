  // result addresses that the locked bench takes from the case files
  localparam logic [11:0] ADDRESS_OFFSET_I = 12'h104;
  localparam logic [11:0] ADDRESS_OFFSET_Q = 12'h108;
  localparam logic [11:0] ADDRESS_GAIN_IMBALANCE = 12'h10C;
  localparam logic [11:0] ADDRESS_QUADRATURE_ERROR = 12'h110;

  // a START follows DONE by this much and more, so that every unit tail is over
  localparam int GATE_SETTLED_CYCLES = 300;

  // The fit runs from about 16,450 to 24,300 cycles after START, so it has ended 8,000 cycles after an abort
  // in it.
  localparam int GATE_FIT_END_CYCLES = 8000;

  function automatic bit gate_test_known(input string name);
    return name == "gate_abort" || name == "gate_start_after_done" || name == "gate_core_reset"
           || name == "gate_config" || name == "gate_zero" || name == "gate_stream_wait" || name == "gate_fit_abort"
           || name == "gate_random" || name == "gate_capture_completion";
  endfunction

  // about twice each run's simulated time
  function automatic real gate_watchdog_us(input string name);
    case (name)
      "gate_abort": return 10000.0;
      "gate_start_after_done": return 10000.0;
      "gate_core_reset": return 5000.0;
      "gate_config": return 6000.0;
      "gate_zero": return 3000.0;
      "gate_stream_wait": return 3000.0;
      "gate_fit_abort": return 12000.0;
      "gate_random": return 8000.0;
      "gate_capture_completion": return 10000.0;
      default: return 100.0;
    endcase
  endfunction

  // accepted START
  // The tests look inside the design only at signals that release 1.1 has under the same name, so that the
  // bench builds on both.
  longint gate_accept_cycle = 0;

  always @(posedge clk_core) begin
    if (dut.u_pass_sequencer.start_accept === 1'b1) begin
      gate_accept_cycle = core_cycles;
    end
  end

  // every result and status register, back to back
  // A test reads them after each measurement that it completes, so that the port comparison with release 1.1
  // sees the results that the test does not check.
  int gate_read_cycles = 0;
  logic [31:0] gate_status = '0;
  logic [31:0] gate_events = '0;
  logic [31:0] gate_evm = '0;
  logic [31:0] gate_symbol_count = '0;

  task automatic gate_read_all(input string label);
    logic [11:0] addresses[];
    logic [31:0] data[];
    logic [1:0] responses[];
    longint first_cycle;
    int refused;
    addresses = '{ADDRESS_STATUS, ADDRESS_IRQ_STATUS, ADDRESS_EVM, ADDRESS_OFFSET_I, ADDRESS_OFFSET_Q,
                  ADDRESS_GAIN_IMBALANCE, ADDRESS_QUADRATURE_ERROR, ADDRESS_SYMBOL_COUNT, ADDRESS_PASS_CYCLES,
                  ADDRESS_TIMING_STEP_EST, ADDRESS_CARRIER_FREQ_EST, ADDRESS_EVM_LIMIT};
    first_cycle = core_cycles;
    axi_read_sequence(addresses, data, responses);
    gate_read_cycles = int'(core_cycles - first_cycle);
    refused = 0;
    foreach (responses[index]) begin
      if (responses[index] != OKAY) begin
        refused++;
      end
    end
    check(refused == 0, $sformatf("%s: %0d result and status registers read", label, addresses.size()));
    gate_status = data[0];
    gate_events = data[1];
    gate_evm = data[2];
    gate_symbol_count = data[7];
    $display("GATE %s: STATUS %08h IRQ_STATUS %08h EVM %08h OFFSET %08h %08h GAIN %08h QUADRATURE %08h", label,
             data[0], data[1], data[2], data[3], data[4], data[5], data[6]);
    $display("GATE %s: SYMBOL_COUNT %0d PASS_CYCLES %0d ESTIMATES %08h %08h EVM_LIMIT %08h", label, data[7], data[8],
             data[9], data[10], data[11]);
  endtask

  task automatic gate_wait_idle(input string label);
    int waited;
    waited = 0;
    core_step(4);
    while (dut.busy === 1'b1 && waited < MEASUREMENT_TIMEOUT_CORE) begin
      core_step(1);
      waited++;
    end
    check(dut.busy === 1'b0, $sformatf("%s: BUSY falls", label));
  endtask

  task automatic gate_start(input string label);
    logic [1:0] response;
    axi_write(ADDRESS_COMMAND, COMMAND_START, 4'hF, response);
    check(response == OKAY, $sformatf("%s: START accepted", label));
  endtask

  task automatic gate_wait_done_rise(input string label, output longint at);
    int waited;
    waited = 0;
    while (dut.done === 1'b1 && waited < MEASUREMENT_TIMEOUT_CORE) begin
      @(posedge clk_core);
      waited++;
    end
    while (dut.done !== 1'b1 && waited < MEASUREMENT_TIMEOUT_CORE) begin
      @(posedge clk_core);
      waited++;
    end
    at = core_cycles;
    check(dut.done === 1'b1, $sformatf("%s: DONE rises", label));
  endtask

  // the stream of the last measurement ends, and its words are not compared
  task automatic gate_drop_stream();
    core_step(3000);
    beat_queue.delete();
  endtask

  // a measurement against the model, then every register
  task automatic gate_measure(input string label);
    clear_all_events();
    measure_and_stream(label);
    gate_read_all(label);
  endtask

  // rst_axi_n alone at points of the measurement, then START again at once on the reset configuration
  // The points fall in the equalizer's launch tail, just after it stops, in passes 2 to 4, in the drain and in
  // the fit.
  task automatic gate_test_abort();
    int offsets[] = '{50, 200, 257, 300, 4500, 8200, 8300, 12400, 16380, 16440, 17500, 20000};
    int fit_offsets[] = '{17000, 19800, 22000};
    string label;
    load_case("workload");
    if (!case_ready) begin
      return;
    end
    configure(1'b1);
    capture("abort", 0);
    foreach (offsets[index]) begin
      label = $sformatf("abort at %0d", offsets[index]);
      gate_start(label);
      core_step(offsets[index]);
      $display("GATE %s: state %0d, pass %0d", label, dut.u_pass_sequencer.state, dut.pass_number);
      reset_axi(AXI_RESET_MINIMUM);
      release_quiet_axi();
      gate_start({label, " restart"});
      gate_wait_idle({label, " restart"});
      gate_read_all({label, " restart"});
      gate_drop_stream();
      clear_all_events();
      configure(1'b1);
    end

    // rst_axi_n in the fit's first read-back, its first solve and its residual read-back, with the fit left to end
    // The fitter finishes an aborted fit and writes its results. Once the tails are over, only the fitter's
    // active flag keeps its clock running, and a configuration write would restart the tails, so the registers
    // are read before the configuration is written again.
    foreach (fit_offsets[index]) begin
      label = $sformatf("abort in the fit at %0d", fit_offsets[index]);
      gate_start(label);
      core_step(fit_offsets[index]);
      $display("GATE %s: state %0d, fitter state %0d", label, dut.u_pass_sequencer.state, dut.u_lsq_fitter.state);
      reset_axi(AXI_RESET_MINIMUM);
      release_quiet_axi();
      core_step(GATE_FIT_END_CYCLES);
      gate_read_all(label);
      gate_drop_stream();
      clear_all_events();
      configure(1'b1);
    end
    gate_measure("after the aborts");
  endtask

  // START accepted at chosen distances after DONE, across the end of the fitter's tail
  // Each target has its own base measurement, started after every tail. When the target leaves no time to read
  // the base's registers first (1 and 100), the START clears its results unread. The measurement that the
  // target starts is always read.
  task automatic gate_test_start_after_done();
    int targets[] = '{1, 100, 248, 250, 252, 254, 256, 258, 260, 300, 2000};
    longint issue_before;
    longint done_at;
    longint issue_at;
    int latency;
    string label;
    load_case("workload");
    if (!case_ready) begin
      return;
    end
    configure(1'b1);
    capture("start after done", 0);
    gate_measure("first");
    foreach (targets[index]) begin
      label = $sformatf("target %0d", targets[index]);
      core_step(GATE_SETTLED_CYCLES);
      beat_queue.delete();

      // base, and the START's latency from the bench's step to the core
      issue_before = core_cycles;
      gate_start({label, " base"});
      latency = int'(gate_accept_cycle - issue_before);
      gate_wait_done_rise({label, " base"}, done_at);
      issue_at = done_at + longint'(targets[index] - latency);
      if (issue_at - core_cycles > longint'(gate_read_cycles + 4)) begin
        gate_read_all({label, " base"});
      end
      if (issue_at > core_cycles) begin
        core_step(int'(issue_at - core_cycles));
      end

      // the measurement under test
      gate_start(label);
      $display("GATE %s: START accepted %0d cycles after DONE", label, gate_accept_cycle - done_at);
      gate_wait_done_rise(label, done_at);
      gate_read_all(label);
    end
    gate_drop_stream();
    gate_measure("after the sweep");
  endtask

  // rst_core_n alone at points of the measurement, then a new capture on the same configuration
  task automatic gate_test_core_reset();
    int offsets[] = '{3, 100, 260, 5000, 8200, 16300, 16440, 17000, 22000};
    longint done_at;
    string label;
    load_case("workload");
    if (!case_ready) begin
      return;
    end
    configure(1'b1);
    capture("core reset", 0);
    foreach (offsets[index]) begin
      label = $sformatf("core reset at %0d", offsets[index]);
      gate_start(label);
      core_step(offsets[index]);
      $display("GATE %s: state %0d, pass %0d", label, dut.u_pass_sequencer.state, dut.pass_number);
      reset_core(CORE_RESET_MINIMUM);
      release_quiet_core();
      core_step(random_range(0, 400));
      clear_all_events();
      beat_queue.delete();
      arm_after_reset(label);
      sample_step(8);
      push_stream(0);
      wait_captured(label);
      wait_samples_drained();
    end
    gate_measure("after the core resets");

    // the same inside the fitter's tail, once the registers are read
    label = "core reset after DONE";
    clear_all_events();
    gate_start(label);
    gate_wait_done_rise(label, done_at);
    gate_read_all(label);
    $display("GATE %s: rst_core_n falls %0d cycles after DONE", label, core_cycles - done_at);
    reset_core(CORE_RESET_MINIMUM);
    release_quiet_core();
    clear_all_events();
    beat_queue.delete();
    arm_after_reset(label);
    sample_step(8);
    push_stream(0);
    wait_captured(label);
    wait_samples_drained();
    gate_measure("after the core reset after DONE");
  endtask

  // configuration writes inside the fitter's tail and after it, in a core reset and during a capture
  task automatic gate_test_config();
    int offsets[] = '{0, 20, 100, 250, 600};
    logic [31:0] scale;
    logic [31:0] coefficient;
    longint done_at;
    string label;
    load_case("workload");
    if (!case_ready) begin
      return;
    end
    configure(1'b1);
    capture("config", 0);
    read_register(ADDRESS_SLICER_SCALE, scale);
    read_register(ADDRESS_MF_COEF + 12'd12, coefficient);
    gate_measure("config first");
    foreach (offsets[index]) begin
      label = $sformatf("configuration at %0d", offsets[index]);
      gate_start({label, " base"});
      gate_wait_done_rise({label, " base"}, done_at);
      core_step(offsets[index]);
      $display("GATE %s: written %0d cycles after DONE", label, core_cycles - done_at);
      write_register(ADDRESS_SLICER_SCALE, scale ^ 32'h5, OKAY, "");
      write_register(ADDRESS_MF_COEF + 12'd12, coefficient ^ 32'h10, OKAY, "");
      gate_read_all({label, " base"});

      // measured on the changed configuration, then restored
      gate_start(label);
      gate_wait_done_rise(label, done_at);
      gate_read_all(label);
      write_register(ADDRESS_SLICER_SCALE, scale, OKAY, "");
      write_register(ADDRESS_MF_COEF + 12'd12, coefficient, OKAY, "");
      gate_drop_stream();
      clear_all_events();
    end
    gate_measure("configuration restored");

    // writes while the core is in reset
    rst_core_n = 1'b0;
    core_quiet = 1'b1;
    axi_step(6);
    write_register(ADDRESS_SLICER_SCALE, scale ^ 32'h3, OKAY, "");
    write_register(ADDRESS_SLICER_SCALE, scale, OKAY, "");
    axi_step(2);
    rst_core_n = 1'b1;
    release_quiet_core();
    clear_all_events();
    arm_after_reset("configuration in core reset");
    sample_step(8);
    push_stream(0);

    // a write while the capture runs
    sample_step(500);
    write_register(ADDRESS_EQ_STEP, 32'h0, OKAY, "");
    wait_captured("configuration in core reset");
    wait_samples_drained();
    configure(1'b1);
    gate_measure("after the writes in reset and capture");
  endtask

  // measurements that store no symbol, made by holding the equalizer's store flag low
  // SYMBOL_COUNT 0 makes the fitter end in the cycle of its start, with its active flag never set.
  task automatic gate_test_zero();
    load_case("workload");
    if (!case_ready) begin
      return;
    end
    configure(1'b1);
    capture("zero", 0);
    force dut.u_lms_equalizer.equalized_store = 1'b0;
    gate_start("no stored symbol");
    gate_wait_idle("no stored symbol");
    gate_read_all("no stored symbol");
    gate_check_empty("no stored symbol");
    release dut.u_lms_equalizer.equalized_store;

    // again, with the flag held from pass 1 on
    core_step(GATE_SETTLED_CYCLES);
    gate_start("no stored symbol again");
    core_step(100);
    force dut.u_lms_equalizer.equalized_store = 1'b0;
    gate_wait_idle("no stored symbol again");
    gate_read_all("no stored symbol again");
    gate_check_empty("no stored symbol again");
    release dut.u_lms_equalizer.equalized_store;
    gate_measure("after the empty measurements");
    gate_test_zero_limit();
  endtask

  // EVM_LIMIT at its reset value 0 tests nothing
  task automatic gate_check_empty(input string label);
    check(gate_symbol_count == 32'h0 && gate_evm == 32'h0 && gate_status[STATUS_DONE]
          && !gate_status[STATUS_OVER_LIMIT] && gate_events[0] && !gate_events[4],
          $sformatf("%s: SYMBOL_COUNT %0d, EVM 0x%08h, STATUS 0x%08h, IRQ_STATUS 0x%0h, DONE without OVER_LIMIT",
                    label, gate_symbol_count, gate_evm, gate_status, gate_events));
  endtask

  // limit test of measurements that store no symbol
  // Release 2.1 fails such a measurement under any EVM_LIMIT but 0. Releases up to 2.0 read ID 0x514D_0001 and
  // pass it with its EVM of 0, so the expectation follows the ID and the reference release of the port comparison
  // meets its own. A limit of 0xFFFF leaves the count as the only cause of a failure.
  int gate_empty_end = 0;
  longint gate_empty_done_first = 64'h7FFF_FFFF;
  longint gate_empty_clear_last = -1;

  task automatic gate_test_zero_limit();
    logic [31:0] value;
    logic [31:0] status;
    bit fails;
    string label;
    string outcome;
    read_register(ADDRESS_ID, value);
    fails = value != 32'h514D_0001;
    outcome = fails ? "fails" : "passes";
    $display("GATE ID 0x%08h: a measurement without symbols %s a non-zero EVM_LIMIT", value, outcome);
    force dut.u_lms_equalizer.equalized_store = 1'b0;

    // limit 0, and the edge of DONE's interrupt
    label = "no stored symbol, EVM_LIMIT 0";
    write_register(ADDRESS_IRQ_ENABLE, IRQ_DONE | IRQ_OVER_LIMIT, OKAY, "");
    core_step(GATE_SETTLED_CYCLES);
    clear_all_events();
    limit_start(label);
    wait_irq(MEASUREMENT_TIMEOUT_CORE / 2, {label, " measurement"});
    gate_empty_end = int'(irq_rise_axi_cycle - limit_start_axi);
    expect_irq_status(IRQ_DONE, {label, ": DONE without OVER_LIMIT"});
    read_status(status);
    check(status[STATUS_DONE] && !status[STATUS_OVER_LIMIT],
          $sformatf("%s: STATUS 0x%08h has DONE without OVER_LIMIT, interrupt %0d clk_axi edges after START",
                    label, status, gate_empty_end));

    // limit 0xFFFF, STATUS read over the end, one edge later in each measurement
    for (int shift = 0; shift < 5; shift++) begin
      gate_empty_measure($sformatf("no stored symbol, EVM_LIMIT 0xFFFF, shift %0d", shift), fails, shift, shift == 4);
    end
    check(gate_empty_done_first == gate_empty_clear_last + 1,
          $sformatf("no stored symbol: STATUS read on each edge, DONE first on edge %0d, after edge %0d without it",
                    gate_empty_done_first, gate_empty_clear_last));

    // a measurement with symbols under the same limit passes
    release dut.u_lms_equalizer.equalized_store;
    write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL | IRQ_OVER_LIMIT, OKAY, "");
    core_step(GATE_SETTLED_CYCLES);
    gate_measure("stored symbols, EVM_LIMIT 0xFFFF");
  endtask

  // One measurement without symbols, with IRQ_ENABLE bit 4 alone. STATUS reads every five clk_axi edges must show
  // OVER_LIMIT exactly with DONE, and irq must rise on the edge of DONE's interrupt. The last one checks that irq
  // follows IRQ_ENABLE bit 4 and IRQ_STATUS bit 4.
  task automatic gate_empty_measure(input string label, input bit fails, input int shift, input bit last);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] evm;
    longint read_edge;
    int rises_before;
    int reads;
    int together;
    bit done_seen;
    write_register(ADDRESS_EVM_LIMIT, 32'h0000_FFFF, OKAY, "");
    write_register(ADDRESS_IRQ_ENABLE, IRQ_OVER_LIMIT, OKAY, "");
    core_step(GATE_SETTLED_CYCLES);
    clear_all_events();
    rises_before = irq_rises;
    limit_start(label);
    wait_axi_edge(limit_start_axi + gate_empty_end - 24 + shift);
    reads = 0;
    together = 0;
    done_seen = 1'b0;
    while (!done_seen && reads < 12) begin
      read_status(status);
      read_edge = read_handshake_axi_cycle + 1 - limit_start_axi;
      reads++;
      if (status[STATUS_OVER_LIMIT] == (fails && status[STATUS_DONE])) begin
        together++;
      end
      done_seen = status[STATUS_DONE];
      if (done_seen && read_edge < gate_empty_done_first) begin
        gate_empty_done_first = read_edge;
      end
      if (!done_seen && read_edge > gate_empty_clear_last) begin
        gate_empty_clear_last = read_edge;
      end
    end
    check(done_seen && reads > 1 && together == reads,
          $sformatf("%s: %0d STATUS reads to clk_axi edge %0d show OVER_LIMIT %0d with DONE", label, reads, read_edge,
                    fails));

    // the interrupt of IRQ_ENABLE bit 4
    while (axi_cycles < limit_start_axi + gate_empty_end + 8) begin
      axi_step(1);
    end
    if (fails) begin
      check(irq === 1'b1 && irq_rises == rises_before + 1 && irq_rise_axi_cycle - limit_start_axi == gate_empty_end,
            $sformatf("%s: irq rises %0d clk_axi edges after the START response, on DONE's edge", label,
                      irq_rise_axi_cycle - limit_start_axi));
    end else begin
      check(irq === 1'b0 && irq_rises == rises_before, $sformatf("%s: irq stays low", label));
    end
    read_register(ADDRESS_SYMBOL_COUNT, value);
    read_register(ADDRESS_EVM, evm);
    check(value == 32'h0 && evm == 32'h0, $sformatf("%s: SYMBOL_COUNT %0d and EVM 0x%08h read 0", label, value, evm));
    if (last) begin
      write_register(ADDRESS_IRQ_ENABLE, 32'h0, OKAY, "");
      check(irq === 1'b0, $sformatf("%s: irq low with IRQ_ENABLE 0", label));
      write_register(ADDRESS_IRQ_ENABLE, IRQ_OVER_LIMIT, OKAY, "");
      check(irq === fails, $sformatf("%s: irq %0d with IRQ_ENABLE bit 4 set again", label, fails));
      write_register(ADDRESS_IRQ_STATUS, IRQ_OVER_LIMIT, OKAY, "");
      check(irq === 1'b0, $sformatf("%s: irq low after writing 1 to IRQ_STATUS bit 4", label));
      expect_irq_status(IRQ_DONE, {label, ": DONE left after clearing OVER_LIMIT"});
    end else begin
      expect_irq_status(fails ? IRQ_DONE | IRQ_OVER_LIMIT : IRQ_DONE, {label, ": DONE and OVER_LIMIT as tested"});
    end
  endtask

  // pass 4 held far beyond every tail by a stream that is not taken
  task automatic gate_test_stream_wait();
    longint start_cycle;
    int cycles;
    load_case("workload");
    if (!case_ready) begin
      return;
    end
    configure(1'b1);
    capture("stream wait", 0);
    ready_mode = READY_NEVER;
    measure("held", cycles);
    gate_read_all("held");
    start_measurement("waiting", start_cycle);
    core_step(40000);
    ready_mode = READY_RANDOM;
    finish_measurement("waiting", start_cycle, cycles);
    gate_read_all("waiting");
    core_step(20000);
    ready_mode = READY_ALWAYS;
    beat_queue.delete();
    gate_measure("after the long wait");
  endtask

  // rst_axi_n at each cycle of the fitter's read slot, and START at once
  // The fitter keeps reading through an AXI reset, and the START's clear meets reads in flight.
  task automatic gate_test_fit_abort();
    string label;
    load_case("workload");
    if (!case_ready) begin
      return;
    end
    configure(1'b1);
    capture("fit abort", 0);
    for (int slot = 0; slot < 16; slot++) begin
      label = $sformatf("fit abort %0d", slot);
      gate_start(label);
      while (dut.u_lsq_fitter.state !== 2'd1) begin
        @(posedge clk_core);
      end
      repeat (100 + slot) @(posedge clk_core);
      #(drive_delay_ns);
      reset_axi(AXI_RESET_MINIMUM);
      release_quiet_axi();
      gate_start({label, " restart"});
      gate_wait_idle({label, " restart"});
      gate_read_all({label, " restart"});
      gate_drop_stream();
      clear_all_events();
      configure(1'b1);
    end
    gate_measure("after the fit aborts");
  endtask

  // random mix of the above, from the bench's seed
  task automatic gate_test_random();
    logic [1:0] response;
    int kind;
    int offset;
    string label;
    load_case("workload");
    if (!case_ready) begin
      return;
    end
    configure(1'b1);
    capture("random", 0);
    for (int round = 0; round < 14; round++) begin
      kind = random_range(0, 3);
      offset = random_range(0, 24000);
      label = $sformatf("round %0d", round);
      $display("GATE %s: kind %0d at %0d", label, kind, offset);
      gate_start(label);
      core_step(offset);
      case (kind)
        0: begin
          reset_axi(random_range(AXI_RESET_MINIMUM, 12));
          release_quiet_axi();
          if (random_range(0, 1) == 1) begin
            axi_write(ADDRESS_COMMAND, COMMAND_START, 4'hF, response);
          end
          gate_wait_idle(label);
          configure(1'b1);
        end
        1: begin
          reset_core(random_range(CORE_RESET_MINIMUM, 20));
          release_quiet_core();
          clear_all_events();
          arm_after_reset(label);
          sample_step(8);
          push_stream(0);
          wait_captured(label);
          wait_samples_drained();
        end
        2: begin
          gate_wait_idle(label);
          core_step(random_range(0, 600));
          write_register(ADDRESS_TIMING_GAIN, random_word() & 32'h3FFFF, OKAY, "");
        end
        default: begin
          gate_wait_idle(label);
          core_step(random_range(0, 400));
        end
      endcase
      gate_read_all(label);
      clear_all_events();
      core_step(2);
      beat_queue.delete();
    end
    gate_wait_idle("random end");
    configure(1'b1);
    gate_drop_stream();
    gate_measure("after the random rounds");
  endtask

  // each test has its own process, so that each compiles to a function of its own
  initial begin
    wait (tests_may_start);
    if (test_name == "gate_abort") begin
      gate_test_abort();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "gate_start_after_done") begin
      gate_test_start_after_done();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "gate_core_reset") begin
      gate_test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "gate_config") begin
      gate_test_config();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "gate_zero") begin
      gate_test_zero();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "gate_stream_wait") begin
      gate_test_stream_wait();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "gate_fit_abort") begin
      gate_test_fit_abort();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "gate_random") begin
      gate_test_random();
      finish_run();
    end
  end

  // rst_sample_n at every offset over the capture's completion and around DISARM, with every bank write
  // counted
  initial begin
    wait (tests_may_start);
    if (test_name == "gate_capture_completion") begin
      test_capture_completion(1'b1);
      finish_run();
    end
  end
