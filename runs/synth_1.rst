First synthesis against the cell budgets
========================================

The first synthesis of the whole block, at ``TAPS`` = 17 with Yosys's plain
multiplier and adder mapping and the flow's delay-oriented ABC script, gave
80,892 cells, 72,268 of them without ABC's buffers, against the planned
33,000. Every arithmetic unit was two to three times its budget. The
multipliers are the cause. A registered 16 x 16 product on this kit costs
1,086 cells with Booth recoding and about 1,700 without, against the 600 cells
that the plan assumed, and the 32 multipliers alone come to about 30,000
cells. Every flop costs about 50 um2, so the storage that pipelining adds is
the second cost.

.. list-table:: Cells per unit, first synthesis, without ABC's buffers
   :header-rows: 1

   * - Unit
     - Budget
     - Cells
   * - ``lms_equalizer``
     - 11,000
     - 22,293
   * - ``matched_filter``
     - 5,500
     - 13,214
   * - ``carrier_loop``
     - 5,000
     - 10,591
   * - ``lsq_fitter``
     - 3,000
     - 9,353
   * - ``farrow_interpolator``
     - 2,500
     - 6,557
   * - ``timing_recovery``
     - 1,500
     - 6,116
   * - ``axil_registers``
     - 2,000
     - 1,472
   * - ``capture_read``
     - 1,500
     - 1,040
   * - ``pass_sequencer``
     - 500
     - 406
   * - ``symbol_store``
     - 500
     - 401
   * - ``capture_write``
     - 600
     - 272

Three changes followed. Synthesis now maps multipliers with Booth recoding and
adders as Han-Carlson trees, which took the count to about 63,600 on the same
RTL. ``TAPS`` was set to 13, the shortest accepted length and so the one
nearest 33,000, which removes one filter multiplier and eight delay-line taps.
The planned size in the specification was corrected to the measured count
rather than cutting function or padding. The locked ``cells`` limit of 66,000
(twice the estimate) allows a synthesized netlist of 1.5 times that.

Timing was not judged at this run. It is in :doc:`place_1`, and the count per
unit after the later pipelining is in :doc:`place_2`.
