module qam_analyzer #(
  parameter int TAPS = 13
) (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        clk_sample,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        rst_sample_n,
  // sample input, clk_sample
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [7:0]  smp_tag,
  // symbol stream, clk_core
  output logic [31:0] sym_tdata,
  output logic        sym_tvalid,
  output logic        sym_tlast,
  input  logic        sym_tready,
  // AXI4-Lite slave, clk_axi
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,
  // scan, stitched after placement
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_reset_n;
  logic core_port_reset_n;
  logic axi_reset_n;
  logic axi_port_reset_n;
  logic sample_reset_n;

  // capture
  logic        arm;
  logic [7:0]  trigger_value;
  logic [7:0]  trigger_mask;
  logic        capture_acknowledge;
  logic        capture_done;
  logic [12:0] write_pointer_gray;
  logic [7:0]  bank_write;
  logic [8:0]  bank_write_address;
  logic [31:0] bank_write_data;
  logic [7:0]  bank_read;
  logic [8:0]  bank_read_address;
  logic [7:0][31:0] bank_read_data;
  logic        armed;
  logic        record;
  logic        handshake_idle;
  logic        captured;
  logic [12:0] fill;
  logic        arm_accept;
  logic        disarm_accept;

  // commands and events
  logic        command_toggle;
  logic [2:0]  command;
  logic        command_acknowledge;
  logic        command_accepted;
  logic        captured_toggle;
  logic        captured_seen;
  logic        done_toggle;
  logic        done_seen;

  // sequence
  logic        read_start;
  logic        read_stop;
  logic        read_done;
  logic        clear;
  logic        pass_start;
  logic [1:0]  pass_number;
  logic        busy;
  logic        done;
  logic [23:0] pass_cycles;
  logic [31:0] timing_step_result;
  logic [31:0] carrier_frequency_result;

  // configuration
  logic [31:0] config_mode;
  logic [1:0]  config_order;
  logic        config_stream_enable;
  logic [7:0]  config_tag_value;
  logic [7:0]  config_tag_mask;
  logic [31:0] config_slicer_scale;
  logic [31:0] config_timing_step;
  logic [31:0] config_timing_gain;
  logic [31:0] config_carrier_freq;
  logic [31:0] config_carrier_gain;
  logic [31:0] config_eq_step;
  logic [13*16-1:0] config_coefficients;

  // datapath
  logic        sample_valid;
  logic        sample_first;
  logic        sample_last;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_hold;
  logic        step_request;
  logic [1:0]  step_pass;
  logic        step_seam;
  logic        step_final;
  logic        low_rate;
  logic        step_ended;
  logic        step_valid;
  logic [31:0] step_value;
  logic [40:0] pass_phase;
  logic [40:0] pair_position;
  logic [1:0]  seam_folds;
  logic        pair_valid;
  logic [13:0] pair_on_i;
  logic [13:0] pair_on_q;
  logic        pair_on_whole;
  logic [13:0] pair_mid_i;
  logic [13:0] pair_mid_q;
  logic        pair_mid_whole;
  logic        pair_real;
  logic        pair_last;
  logic [1:0]  pair_pass;
  logic [9:0]  pair_index;
  logic        symbol_valid;
  logic [15:0] symbol_i;
  logic [15:0] symbol_q;
  logic        symbol_first;
  logic        symbol_last;
  logic        symbol_whole;
  logic [1:0]  symbol_pass;
  logic [9:0]  symbol_index;
  logic [15:0] symbol_mid_i;
  logic [15:0] symbol_mid_q;
  logic [31:0] timing_step_estimate;
  logic        rotated_valid;
  logic [15:0] rotated_i;
  logic [15:0] rotated_q;
  logic        rotated_first;
  logic        rotated_last;
  logic        rotated_whole;
  logic [1:0]  rotated_pass;
  logic        equalized_valid;
  logic [15:0] equalized_i;
  logic [15:0] equalized_q;
  logic        equalized_store;
  logic        equalized_last;
  logic [1:0]  equalized_pass;
  logic [31:0] carrier_frequency_estimate;

  // symbol store and fitter
  logic        store_enable;
  logic        store_write;
  logic [9:0]  stored_count;
  logic        stream_start;
  logic        streaming;
  logic        fit_start;
  logic        fit_done;
  logic        fit_read;
  logic [8:0]  fit_address;
  logic [31:0] fit_data;
  logic        fit_data_valid;
  logic [31:0] result_evm;
  logic [15:0] config_evm_limit;
  logic        over_limit;
  logic [31:0] result_offset_i;
  logic [31:0] result_offset_q;
  logic [31:0] result_gain_imbalance;
  logic [31:0] result_quadrature_error;
  logic        buffer_read;
  logic        buffer_write;
  logic [8:0]  buffer_address;
  logic [31:0] buffer_write_data;
  logic [31:0] buffer_read_data;

  assign scan_out = 8'd0;

  assign config_mode = {26'd0, 1'b0, config_stream_enable, 2'd0, config_order};

  // datapath configuration held in clk_core
  // The registers are written only while no measurement runs, so one core
  // stage here takes the half-period clk_axi to clk_core paths out of the
  // datapath's deep logic without changing what it computes. They load one
  // core cycle after each configuration write or reset, which gives them the
  // values that a copy taken every cycle would hold.
  logic        held_load;
  logic [31:0] held_mode;
  logic [31:0] held_slicer_scale;
  logic [31:0] held_timing_step;
  logic [31:0] held_timing_gain;
  logic [31:0] held_carrier_freq;
  logic [31:0] held_carrier_gain;
  logic [31:0] held_eq_step;
  logic [13*16-1:0] held_coefficients;

  always_ff @(posedge clk_core) begin
    if (held_load) begin
      held_mode <= config_mode;
      held_slicer_scale <= config_slicer_scale;
      held_timing_step <= config_timing_step;
      held_timing_gain <= config_timing_gain;
      held_carrier_freq <= config_carrier_freq;
      held_carrier_gain <= config_carrier_gain;
      held_eq_step <= config_eq_step;
      held_coefficients <= config_coefficients;
    end
  end

  // unit clocks
  // Each datapath unit has a gate of its own at the root of its subtree, so
  // that the unit's clock stops between measurements and, for the
  // equalizer, in passes 1 and 2, whose output nothing reads.
  logic front_clock_enable;
  logic equalizer_clock_enable;
  logic fitter_clock_enable;
  logic fitter_active;
  logic interpolator_clock;
  logic filter_clock;
  logic timing_clock;
  logic carrier_clock;
  logic equalizer_clock;
  logic fitter_clock;

  clock_gate u_interpolator_clock_gate (
    .clock       (clk_core),
    .enable      (front_clock_enable),
    .test_enable (scan_en),
    .gated_clock (interpolator_clock)
  );

  clock_gate u_filter_clock_gate (
    .clock       (clk_core),
    .enable      (front_clock_enable),
    .test_enable (scan_en),
    .gated_clock (filter_clock)
  );

  clock_gate u_timing_clock_gate (
    .clock       (clk_core),
    .enable      (front_clock_enable),
    .test_enable (scan_en),
    .gated_clock (timing_clock)
  );

  clock_gate u_carrier_clock_gate (
    .clock       (clk_core),
    .enable      (front_clock_enable),
    .test_enable (scan_en),
    .gated_clock (carrier_clock)
  );

  clock_gate u_equalizer_clock_gate (
    .clock       (clk_core),
    .enable      (equalizer_clock_enable),
    .test_enable (scan_en),
    .gated_clock (equalizer_clock)
  );

  clock_gate u_fitter_clock_gate (
    .clock       (clk_core),
    .enable      (fitter_clock_enable),
    .test_enable (scan_en),
    .gated_clock (fitter_clock)
  );

  // no work reaches a stopped unit
  always_ff @(posedge clk_core) begin
    if (core_reset_n && !equalizer_clock_enable) begin
      assert (!(rotated_valid && rotated_pass[1]));
    end
    if (core_reset_n && !front_clock_enable) begin
      assert (!(sample_valid || read_start || pass_start || clear));
    end
    if (core_reset_n && !fitter_clock_enable) begin
      assert (!(fit_start || fit_data_valid || clear));
    end
    if (core_reset_n && axi_reset_n && held_load) begin
      assert (!busy);
    end
  end

  // reset synchronizers
  // The synchronous resets clear the logic of clk_core and clk_axi, so a flop
  // that the other domain reads changes only on a clock edge. The asynchronous
  // ones clear the port handshakes at once.
  reset_sync #(
    .ASYNCHRONOUS (1'b0)
  ) u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_n)
  );

  reset_sync #(
    .ASYNCHRONOUS (1'b1)
  ) u_core_port_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_port_reset_n)
  );

  reset_sync #(
    .ASYNCHRONOUS (1'b0)
  ) u_axi_reset (
    .clk       (clk_axi),
    .rst_in_n  (rst_axi_n),
    .scan_mode (scan_mode),
    .rst_n     (axi_reset_n)
  );

  reset_sync #(
    .ASYNCHRONOUS (1'b1)
  ) u_axi_port_reset (
    .clk       (clk_axi),
    .rst_in_n  (rst_axi_n),
    .scan_mode (scan_mode),
    .rst_n     (axi_port_reset_n)
  );

  reset_sync #(
    .ASYNCHRONOUS (1'b1)
  ) u_sample_reset (
    .clk       (clk_sample),
    .rst_in_n  (rst_sample_n),
    .scan_mode (scan_mode),
    .rst_n     (sample_reset_n)
  );

  // register interface
  axil_registers #(
    .TAPS (TAPS)
  ) u_axil_registers (
    .clk                     (clk_axi),
    .rst_n                   (axi_reset_n),
    .port_rst_n              (axi_port_reset_n),
    .s_axil_awaddr           (s_axil_awaddr),
    .s_axil_awvalid          (s_axil_awvalid),
    .s_axil_awready          (s_axil_awready),
    .s_axil_wdata            (s_axil_wdata),
    .s_axil_wstrb            (s_axil_wstrb),
    .s_axil_wvalid           (s_axil_wvalid),
    .s_axil_wready           (s_axil_wready),
    .s_axil_bresp            (s_axil_bresp),
    .s_axil_bvalid           (s_axil_bvalid),
    .s_axil_bready           (s_axil_bready),
    .s_axil_araddr           (s_axil_araddr),
    .s_axil_arvalid          (s_axil_arvalid),
    .s_axil_arready          (s_axil_arready),
    .s_axil_rdata            (s_axil_rdata),
    .s_axil_rresp            (s_axil_rresp),
    .s_axil_rvalid           (s_axil_rvalid),
    .s_axil_rready           (s_axil_rready),
    .irq                     (irq),
    .command_toggle          (command_toggle),
    .command                 (command),
    .command_acknowledge     (command_acknowledge),
    .command_accepted        (command_accepted),
    .captured_toggle         (captured_toggle),
    .captured_seen           (captured_seen),
    .done_toggle             (done_toggle),
    .done_seen               (done_seen),
    .core_in_reset           (!core_reset_n),
    .core_armed              (armed),
    .core_record             (record),
    .core_busy               (busy),
    .core_done               (done),
    .core_over_limit         (over_limit),
    .core_streaming          (streaming),
    .core_fill               (fill),
    .config_order            (config_order),
    .config_stream_enable    (config_stream_enable),
    .config_tag_value        (config_tag_value),
    .config_tag_mask         (config_tag_mask),
    .config_slicer_scale     (config_slicer_scale),
    .config_timing_step      (config_timing_step),
    .config_timing_gain      (config_timing_gain),
    .config_carrier_freq     (config_carrier_freq),
    .config_carrier_gain     (config_carrier_gain),
    .config_eq_step          (config_eq_step),
    .config_evm_limit        (config_evm_limit),
    .config_coefficients     (config_coefficients),
    .config_written          (held_load),
    .result_evm              (result_evm),
    .result_offset_i         (result_offset_i),
    .result_offset_q         (result_offset_q),
    .result_gain_imbalance   (result_gain_imbalance),
    .result_quadrature_error (result_quadrature_error),
    .result_symbol_count     (stored_count),
    .result_pass_cycles      (pass_cycles),
    .result_timing_step      (timing_step_result),
    .result_carrier_freq     (carrier_frequency_result)
  );

  // measurement control
  pass_sequencer u_pass_sequencer (
    .clk                        (clk_core),
    .rst_n                      (core_reset_n),
    .axi_in_reset               (!axi_reset_n),
    .command_toggle             (command_toggle),
    .command                    (command),
    .command_acknowledge        (command_acknowledge),
    .command_accepted           (command_accepted),
    .captured_toggle            (captured_toggle),
    .captured_seen              (captured_seen),
    .done_toggle                (done_toggle),
    .done_seen                  (done_seen),
    .armed                      (armed),
    .record                     (record),
    .handshake_idle             (handshake_idle),
    .captured                   (captured),
    .arm_accept                 (arm_accept),
    .disarm_accept              (disarm_accept),
    .read_start                 (read_start),
    .read_stop                  (read_stop),
    .read_done                  (read_done),
    .clear                      (clear),
    .pass_start                 (pass_start),
    .pass_number                (pass_number),
    .equalized_valid            (equalized_valid),
    .equalized_last             (equalized_last),
    .equalized_pass             (equalized_pass),
    .timing_step_estimate       (timing_step_estimate),
    .carrier_frequency_estimate (carrier_frequency_estimate),
    .stream_enable              (config_stream_enable),
    .store_enable               (store_enable),
    .store_write                (store_write),
    .streaming                  (streaming),
    .stream_start               (stream_start),
    .fit_start                  (fit_start),
    .fit_done                   (fit_done),
    .fitter_active              (fitter_active),
    .held_load                  (held_load),
    .front_clock_enable         (front_clock_enable),
    .equalizer_clock_enable     (equalizer_clock_enable),
    .fitter_clock_enable        (fitter_clock_enable),
    .busy                       (busy),
    .done                       (done),
    .pass_cycles                (pass_cycles),
    .timing_step_result         (timing_step_result),
    .carrier_frequency_result   (carrier_frequency_result),
    .evm                        (result_evm),
    .evm_limit                  (config_evm_limit),
    .stored_count               (stored_count),
    .over_limit                 (over_limit)
  );

  // capture write, clk_sample
  capture_write u_capture_write (
    .clk                 (clk_sample),
    .rst_n               (sample_reset_n),
    .arm                 (arm),
    .trigger_value       (trigger_value),
    .trigger_mask        (trigger_mask),
    .smp_valid           (smp_valid),
    .smp_i               (smp_i),
    .smp_q               (smp_q),
    .smp_tag             (smp_tag),
    .bank_write          (bank_write),
    .bank_address        (bank_write_address),
    .bank_data           (bank_write_data),
    .capture_acknowledge (capture_acknowledge),
    .capture_done        (capture_done),
    .write_pointer_gray  (write_pointer_gray)
  );

  // capture banks
  sram_2p_512x32 u_bank0 (
    .write_clock   (clk_sample),
    .write_enable  (bank_write[0]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_clock    (clk_core),
    .read_enable   (bank_read[0]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[0])
  );

  sram_2p_512x32 u_bank1 (
    .write_clock   (clk_sample),
    .write_enable  (bank_write[1]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_clock    (clk_core),
    .read_enable   (bank_read[1]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[1])
  );

  sram_2p_512x32 u_bank2 (
    .write_clock   (clk_sample),
    .write_enable  (bank_write[2]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_clock    (clk_core),
    .read_enable   (bank_read[2]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[2])
  );

  sram_2p_512x32 u_bank3 (
    .write_clock   (clk_sample),
    .write_enable  (bank_write[3]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_clock    (clk_core),
    .read_enable   (bank_read[3]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[3])
  );

  sram_2p_512x32 u_bank4 (
    .write_clock   (clk_sample),
    .write_enable  (bank_write[4]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_clock    (clk_core),
    .read_enable   (bank_read[4]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[4])
  );

  sram_2p_512x32 u_bank5 (
    .write_clock   (clk_sample),
    .write_enable  (bank_write[5]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_clock    (clk_core),
    .read_enable   (bank_read[5]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[5])
  );

  sram_2p_512x32 u_bank6 (
    .write_clock   (clk_sample),
    .write_enable  (bank_write[6]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_clock    (clk_core),
    .read_enable   (bank_read[6]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[6])
  );

  sram_2p_512x32 u_bank7 (
    .write_clock   (clk_sample),
    .write_enable  (bank_write[7]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_clock    (clk_core),
    .read_enable   (bank_read[7]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[7])
  );

  // capture read, clk_core
  capture_read u_capture_read (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .arm_accept          (arm_accept),
    .disarm_accept       (disarm_accept),
    .trigger_value_in    (config_tag_value),
    .trigger_mask_in     (config_tag_mask),
    .arm                 (arm),
    .trigger_value       (trigger_value),
    .trigger_mask        (trigger_mask),
    .capture_acknowledge (capture_acknowledge),
    .capture_done        (capture_done),
    .write_pointer_gray  (write_pointer_gray),
    .armed               (armed),
    .record              (record),
    .handshake_idle      (handshake_idle),
    .captured            (captured),
    .fill                (fill),
    .read_start          (read_start),
    .read_reverse        (!pass_number[0]),
    .read_stop           (read_stop),
    .read_done           (read_done),
    .sample_hold         (sample_hold),
    .sample_valid        (sample_valid),
    .sample_first        (sample_first),
    .sample_last         (sample_last),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .bank_read           (bank_read),
    .bank_address        (bank_read_address),
    .bank_data           (bank_read_data)
  );

  // front end
  farrow_interpolator #(
    .TAPS (TAPS)
  ) u_farrow_interpolator (
    .clk            (interpolator_clock),
    .rst_n          (core_reset_n),
    .clear          (clear),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_first   (sample_first),
    .sample_last    (sample_last),
    .sample_hold    (sample_hold),
    .pass_start     (pass_start),
    .pass_number    (pass_number),
    .step_request   (step_request),
    .step_pass      (step_pass),
    .step_seam      (step_seam),
    .step_final     (step_final),
    .step_ended     (step_ended),
    .step_valid     (step_valid),
    .step_value     (step_value),
    .pass_phase     (pass_phase),
    .pair_position  (pair_position),
    .low_rate       (low_rate),
    .pair_valid     (pair_valid),
    .pair_on_i      (pair_on_i),
    .pair_on_q      (pair_on_q),
    .pair_on_whole  (pair_on_whole),
    .pair_mid_i     (pair_mid_i),
    .pair_mid_q     (pair_mid_q),
    .pair_mid_whole (pair_mid_whole),
    .pair_real      (pair_real),
    .pair_last      (pair_last),
    .pair_pass      (pair_pass),
    .pair_index     (pair_index)
  );

  matched_filter #(
    .TAPS (TAPS)
  ) u_matched_filter (
    .clk                 (filter_clock),
    .rst_n               (core_reset_n),
    .clear               (clear),
    .config_coefficients (held_coefficients),
    .pair_valid          (pair_valid),
    .pair_on_i           (pair_on_i),
    .pair_on_q           (pair_on_q),
    .pair_on_whole       (pair_on_whole),
    .pair_mid_i          (pair_mid_i),
    .pair_mid_q          (pair_mid_q),
    .pair_mid_whole      (pair_mid_whole),
    .pair_real           (pair_real),
    .pair_last           (pair_last),
    .pair_pass           (pair_pass),
    .pair_index          (pair_index),
    .symbol_valid        (symbol_valid),
    .symbol_i            (symbol_i),
    .symbol_q            (symbol_q),
    .symbol_first        (symbol_first),
    .symbol_last         (symbol_last),
    .symbol_whole        (symbol_whole),
    .symbol_pass         (symbol_pass),
    .symbol_index        (symbol_index),
    .symbol_mid_i        (symbol_mid_i),
    .symbol_mid_q        (symbol_mid_q)
  );

  timing_recovery #(
    .TAPS (TAPS)
  ) u_timing_recovery (
    .clk                  (timing_clock),
    .rst_n                (core_reset_n),
    .clear                (clear),
    .config_timing_step   (held_timing_step),
    .config_timing_gain   (held_timing_gain),
    .symbol_valid         (symbol_valid),
    .symbol_i             (symbol_i),
    .symbol_q             (symbol_q),
    .symbol_mid_i         (symbol_mid_i),
    .symbol_mid_q         (symbol_mid_q),
    .symbol_whole         (symbol_whole),
    .symbol_pass          (symbol_pass),
    .symbol_index         (symbol_index),
    .step_request         (step_request),
    .step_pass            (step_pass),
    .step_seam            (step_seam),
    .step_final           (step_final),
    .step_ended           (step_ended),
    .step_valid           (step_valid),
    .step_value           (step_value),
    .pair_position        (pair_position),
    .pass_phase           (pass_phase),
    .seam_folds           (seam_folds),
    .low_rate             (low_rate),
    .timing_step_estimate (timing_step_estimate)
  );

  // back end
  carrier_loop u_carrier_loop (
    .clk                        (carrier_clock),
    .rst_n                      (core_reset_n),
    .clear                      (clear),
    .config_mode                (held_mode),
    .config_slicer_scale        (held_slicer_scale),
    .config_carrier_freq        (held_carrier_freq),
    .config_carrier_gain        (held_carrier_gain),
    .symbol_valid               (symbol_valid),
    .symbol_i                   (symbol_i),
    .symbol_q                   (symbol_q),
    .symbol_first               (symbol_first),
    .symbol_last                (symbol_last),
    .symbol_whole               (symbol_whole),
    .symbol_pass                (symbol_pass),
    .seam_folds                 (seam_folds),
    .rotated_valid              (rotated_valid),
    .rotated_i                  (rotated_i),
    .rotated_q                  (rotated_q),
    .rotated_first              (rotated_first),
    .rotated_last               (rotated_last),
    .rotated_whole              (rotated_whole),
    .rotated_pass               (rotated_pass),
    .carrier_frequency_estimate (carrier_frequency_estimate)
  );

  lms_equalizer u_lms_equalizer (
    .clk                 (equalizer_clock),
    .rst_n               (core_reset_n),
    .clear               (clear),
    .config_mode         (held_mode),
    .config_slicer_scale (held_slicer_scale),
    .config_eq_step      (held_eq_step),
    .rotated_valid       (rotated_valid),
    .rotated_i           (rotated_i),
    .rotated_q           (rotated_q),
    .rotated_first       (rotated_first),
    .rotated_last        (rotated_last),
    .rotated_whole       (rotated_whole),
    .rotated_pass        (rotated_pass),
    .equalized_valid     (equalized_valid),
    .equalized_i         (equalized_i),
    .equalized_q         (equalized_q),
    .equalized_store     (equalized_store),
    .equalized_last      (equalized_last),
    .equalized_pass      (equalized_pass)
  );

  // fitter
  lsq_fitter u_lsq_fitter (
    .clk                     (fitter_clock),
    .rst_n                   (core_reset_n),
    .clear                   (clear),
    .config_mode             (held_mode),
    .config_slicer_scale     (held_slicer_scale),
    .fit_start               (fit_start),
    .fit_done                (fit_done),
    .active                  (fitter_active),
    .fit_read                (fit_read),
    .fit_address             (fit_address),
    .fit_data                (fit_data),
    .fit_data_valid          (fit_data_valid),
    .stored_count            (stored_count),
    .result_evm              (result_evm),
    .result_offset_i         (result_offset_i),
    .result_offset_q         (result_offset_q),
    .result_gain_imbalance   (result_gain_imbalance),
    .result_quadrature_error (result_quadrature_error)
  );

  // symbol buffer
  symbol_store u_symbol_store (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .port_rst_n        (core_port_reset_n),
    .clear             (clear),
    .store_enable      (store_enable),
    .equalized_valid   (equalized_valid),
    .equalized_store   (equalized_store),
    .equalized_i       (equalized_i),
    .equalized_q       (equalized_q),
    .store_write       (store_write),
    .stored_count      (stored_count),
    .fit_read          (fit_read),
    .fit_address       (fit_address),
    .fit_data          (fit_data),
    .fit_data_valid    (fit_data_valid),
    .stream_start      (stream_start),
    .streaming         (streaming),
    .sym_tdata         (sym_tdata),
    .sym_tvalid        (sym_tvalid),
    .sym_tlast         (sym_tlast),
    .sym_tready        (sym_tready),
    .memory_read       (buffer_read),
    .memory_write      (buffer_write),
    .memory_address    (buffer_address),
    .memory_write_data (buffer_write_data),
    .memory_read_data  (buffer_read_data)
  );

  sram_1p_512x32 u_symbol_buffer (
    .clk          (clk_core),
    .read_enable  (buffer_read),
    .write_enable (buffer_write),
    .address      (buffer_address),
    .write_data   (buffer_write_data),
    .read_data    (buffer_read_data)
  );

endmodule
