Placement after the pipelining and TAPS = 13
============================================

After the multiplier stages were pipelined, the configuration was held in
``clk_core`` and ``TAPS`` was set to 13 (see :doc:`place_1` and
:doc:`synth_1`), placement ``place_2`` came within 0.44 ns of the period. All
its failing endpoints lay in the fitter.

::

   worst setup slack -0.440 ns
   total negative setup slack -4.120 ns
   u_lsq_fitter.state[1]_reg -> u_lsq_fitter.accumulator[23]_reg  -0.440
   u_lsq_fitter.state[1]_reg -> u_lsq_fitter.fit_total[23]_reg    -0.276

In the fitter's residual pass, lane 0 took the error straight from
``fit_total`` in one cycle, through a saturation, a three-input 19-bit
subtraction, a second saturation and the operand select into the multiplier's
operand register. The fitted value and the error now each have a register
ahead of the operand select. The residual pass then takes one cycle more in
total, and no result changes. Placement ``place_3`` met the period with ideal
clocks. Its worst paths are now multiplier stages of the carrier loop and the
fitter's accumulator, and the AXI input ports against their 7.6 ns budget.

::

   worst setup slack 0.058 ns
   total negative setup slack 0.000 ns
   u_carrier_loop.operand_q[1]_reg -> u_carrier_loop.product_q[26]_reg       0.058
   u_lsq_fitter.accumulate_cycle[1]_reg -> u_lsq_fitter.accumulator[35]_reg  0.073
   s_axil_wdata[18] -> port budget                                            0.077

.. list-table:: Before and after, slow corner, ideal clocks
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Cells
     - Failing endpoints
   * - ``place_2``
     - -0.440
     - -4.12
     - 65,328
     - fitter only
   * - ``place_3``
     - +0.058
     - 0
     - 65,424
     - none

.. list-table:: Cells per unit at ``place_3``, without ABC's buffers
   :header-rows: 1

   * - Unit
     - Cells
   * - ``lms_equalizer``
     - 17,554
   * - ``matched_filter`` (13 taps)
     - 10,019
   * - ``lsq_fitter``
     - 9,201
   * - ``carrier_loop``
     - 7,623
   * - ``farrow_interpolator``
     - 6,831
   * - ``timing_recovery``
     - 5,810
   * - ``axil_registers``
     - 1,413
   * - ``capture_read``
     - 1,023
   * - the rest
     - 1,364
   * - total
     - 60,838

The standard cells take 0.893 mm2 before the scan swap and 1.005 mm2 after
it, which with 1.285 mm2 of macros gives a die of 2,531.34 x 1,687.56 um at a
starting utilization of 52.1%. Placement ends at 57%. Not judged at this
stage: clock-tree timing, which moves setup by about 0.6 ns on this kit, and
hold, which waits for the tree. The 0.06 ns margin is thin for that step.
