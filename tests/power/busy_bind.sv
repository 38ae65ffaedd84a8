// signal order is the unit order of tests/power/busy_fraction.py
bind qam_analyzer busy_monitor #(
  .SIGNALS (19)
) u_busy_monitor (
  .clk         (clk_core),
  .state       (u_pass_sequencer.state),
  .pass_number (u_pass_sequencer.pass_number),
  .start       (u_pass_sequencer.start_accept),
  .active      ({
    |u_capture_write.bank_write,
    s_axil_awvalid | s_axil_wvalid | s_axil_arvalid | s_axil_rvalid | s_axil_bvalid,
    u_pass_sequencer.busy,
    |bank_read,
    buffer_read | buffer_write,
    u_lsq_fitter.fit_data_valid,
    u_lsq_fitter.state != 2'd0,
    u_symbol_store.store_write,
    u_symbol_store.memory_write | u_symbol_store.memory_read | u_symbol_store.sym_tvalid | u_symbol_store.skid_valid,
    u_lms_equalizer.rotated_valid,
    (|u_lms_equalizer.step) | u_lms_equalizer.equalized_valid,
    (|u_carrier_loop.stage_valid) | u_carrier_loop.rotated_valid,
    (|u_timing_recovery.gardner_stage) | u_timing_recovery.push_valid | u_timing_recovery.step_valid,
    u_matched_filter.symbol_valid,
    u_matched_filter.slot_active | u_matched_filter.tag[0][3] | u_matched_filter.tag[1][3] | u_matched_filter.tag[2][3]
      | u_matched_filter.tag[3][3] | u_matched_filter.tag[4][3] | u_matched_filter.tag[5][3] | u_matched_filter.tag[6][3]
      | u_matched_filter.symbol_valid,
    u_farrow_interpolator.pair_valid,
    u_farrow_interpolator.sample_valid | (u_farrow_interpolator.in_flight != 3'd0)
      | (u_farrow_interpolator.queue_count != 3'd0) | u_farrow_interpolator.pair_valid,
    u_capture_read.sample_valid,
    u_capture_read.reading | u_capture_read.address_valid | u_capture_read.macro_valid | u_capture_read.bank_valid
      | u_capture_read.settle_valid | u_capture_read.sample_valid
  })
);
