Run release_3_2: release 3.2's release run
==========================================

Run ``release_3_2`` is one ``make release NUM_THREADS=6 CPUS=0-5`` of commit
``bc8d4bf``, started at 22:18 in a clean clone with the locked limits beside
it, an empty build folder and an empty ``HOME``, on six cores (``taskset -c
0-5``), with no commit taken during it. It ended at 00:45. The commit's flow
is run ``layout_3_2c``'s with the placement's density target of 65% as the
default (:doc:`layout_3_2`). ``tb/pending`` is empty.

The sign-off passed every check under the release bars. One own check failed,
the starting utilization, and the correlation passed::

   PASS  lock         3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  faults       12 of 12 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS qam_analyzer: 31 passed; not applicable: frozen, rebuilt, levels
   FAIL: starting utilization 53.4%, target 52% within 1 point (final 60.6%)
   own checks exit 2, correlation exit 0, signoff exit 0

The layout is that of run ``layout_3_2c``, pictured in :doc:`layout_3_2`.

Stages
------

Every stage ran to its end. Each database from synthesis to the clock ECO
stage (``1_synth.v`` to ``12_eco.odb``) and the final netlist are byte for
byte those of run ``layout_3_2c``, which built the same flow inputs at the
same thread count. Only the GDS's hash differs, as it did between earlier
rebuilds. The clock ECO stage logged::

   [INFO FLW-0074] 7 cells of useful skew: sg13g2_dlygate4sd1_1 ahead of u_lms_equalizer.fir_w_i[23]_reg/CLK, ...
   [INFO FLW-0077] 6 nets with a slow edge on paths below 0.025 ns split: ...
   [INFO FLW-0072] 7 clock pins over 0.22 ns at the slow corner buffered: ...
   [INFO RSZ-0032] Inserted 8 hold buffers.
   [INFO FLW-0060] 30 cells added or resized

Sign-off
--------

.. list-table:: Run release_3_2 against release 3.1's release run
   :header-rows: 1

   * - Figure
     - release_3_1d
     - release_3_2
   * - setup, slow corner, ``func``, revision 0.1.4
     - +0.043 ns
     - +0.028 ns, the symbol buffer's read
   * - hold, fast corner
     - +0.050 ns
     - +0.050 ns
   * - setup and hold on revision 0.1.3 (``make review-timing``)
     - +0.070 ns, +0.066 ns
     - +0.055 ns, +0.066 ns
   * - ``clk_core`` skew and insertion, slow corner (own check)
     - 0.578 ns, 2.602 ns
     - 0.597 ns, 2.627 ns, limits 0.600 and 2.700 ns
   * - power at the workload
     - 40.661 mW
     - 40.849 mW
   * - IR drop on VDD
     - 0.090%
     - 0.092%
   * - synthesized cells, placed cells
     - 69,212
     - 70,206, 85,875
   * - mutants caught, all and in control
     - 29 of 30, 18 of 20
     - 28 of 30, 17 of 20
   * - line and branch coverage
     - 99.3%, 98.5%
     - 99.6%, 98.7%
   * - faults found
     - 9 of 9
     - 12 of 12
   * - utilization, starting and final
     - 52.9%, 60.1%
     - 53.4%, 60.6%

DRC ran the main deck with no marker, LVS found no open or short with the
SRAM macros as the kit's black boxes, and no net breaks an antenna rule.
Gate-level simulation passed 24 of 24, the bench 17 of 17 and the RTL
comparison 7 of 7. The record passed 17 of 17 against the figures of run
``layout_3_2c``, which this run equals.

Own checks
----------

The clock tree passed at every corner. ``make correlate`` found the largest
gap +0.000 ns at the 50 worst endpoints of each corner and kind. ``make
compare-models`` passed at all six corner and mode pairs with none
optimistic and the largest pessimism 0.009 ns. The trial metal-only ECO
routed only the patch's nets, and every clock net kept its wires. The port
comparison (21 runs, 17 equal, 4 accepted after a repair acted), the
front-end unit cases (8 of 8), the unit equivalence of the carrier loop and
the matched filter, the capture read proof, the adders, scan shift, reset,
abstract, withdrawn macro and TopMetal2 checks passed. Placement put 662
spare cells.

``make check-utilization`` failed::

   synthesized: standard cells 943013 um2, macros 1284921 um2, utilization 53.4%
   FAIL: starting utilization 53.4%, target 52% within 1 point (final 60.6%)

Release 3.1's RTL synthesizes to 923,426 um2 of standard cells on the same
core, 52.9%, which leaves 4,560 um2 below the tolerance's 53.0%. The repairs
add 19,587 um2, nearly all of it in the timing recovery (78,129 um2 in
release 3.1, 96,570 um2 now, with ABC's buffers), where 244 more registers
hold the step's rooms to each limit, the phase's share of the step, the
integral part of the phase and the folded pass start. Those registers are
what met setup after run ``layout_3_2a`` missed it by 0.49 ns, and together
they come to about 12,000 um2, so even without them the starting utilization
would stay above 53.0%. The outline is fixed, so the check stays failed and
listed.

Survivors and run bench_3_2
---------------------------

The mutation check passed at 28 of 30 and 17 of 20 in control. Two of its
five survivors were new in release 3.2, and run ``layout_3_2c`` had the same.
``u_capture_read.acknowledged`` stuck at 1 lets ``arm`` fall at a DISARM
before the sample domain has acknowledged. With the clocks running the
acknowledge reaches the core within 64 ns of ARM, before the soonest DISARM
over AXI at 74 ns, so only a stopped ``clk_sample`` shows the mutant, as an
ARM accepted where the handshake must stay busy. Commit ``706cf41`` adds a
re-arm sweep to the bench's ``capture`` run, 12 points with ``clk_sample``
running and 21 with it stopped for a moment, and the fault
``arm_falls_before_acknowledge`` plants the mutant.

Run ``bench_3_2`` is ``signoff run --only bench,coverage,mutants,faults,gatesim``
of that commit on this run's database, in a clean clone::

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       13 of 13 items passed

The bench caught 29 of 30 mutants and 17 of 20 in control, the new fault
failed the ``capture`` run as it must, and the twelve runs took 21.7 s
(``rtl_simulation_s``). The other new survivor, ``settled == 3'd2`` stuck at
1 in ``timing_recovery``, forms the frequency word's candidate in every cycle
after the frequency step instead of once. Its inputs do not change from then
until the next landing, and a landing applies only once ``settled`` has
reached 4, which the RTL asserts, so no port can tell the mutant from the
design and no test can kill it. The full sign-off has not run on commit
``706cf41``, whose layout inputs equal ``bc8d4bf``'s.

Not run
-------

The run was not repeated, and it equals run ``layout_3_2c``. DRC's extra rule
sets and density rules were not run.
