Layout of release 3.4
=====================

Run ``layout_3_4`` built release 3.4's RTL from synthesis with release 3.3's
flow and constraints at six threads, in a clean clone with an empty build
folder. The stages ran from 04:07 to 06:00 on commit ``3a6d26d``. Its
sign-off failed two checks, and the clock ECO stage was changed (commit
``bade683``) and run again on a copy of that build folder from 06:25 to 06:47.
The sign-off of that database, ``make signoff NUM_THREADS=6`` with
``--record`` added to the sign-off's flags, ran from 06:47 to 07:20 on
commit ``bade683``.

.. image:: layout_3_4.png
   :width: 480

Stages
------

Synthesis gave 70,374 cells, 929,947 um2 of standard cells against release
3.3's 922,436 um2. The first ECO stage found -0.30 ns of setup on the routed
database and the second -0.26 ns, both at ``u_lms_equalizer.fir_w_q[23]``, the
equalizer's FIR weight path that earlier trials also left worst. The clock ECO
stage closed it with useful skew::

   [INFO FLW-0074] 4 cells of useful skew: sg13g2_dlygate4sd1_1 ahead of u_lms_equalizer.fir_w_q[23]_reg/CLK, ...
   [INFO FLW-0072] 7 clock pins over 0.20 ns at the slow corner buffered: {u_capture_write.sample_index[0]_reg/CLK} ...
   [INFO FLW-0060] 12 cells added or resized

Cause and fix
-------------

The first sign-off of the database failed ``clocks`` on four sample-clock pins
of ``u_capture_write``::

   fail slew/func/typ_1p20V_25C: 196.52 ps (at most 150), u_capture_write.sample_index[2]_reg/CLK; 4 of 7636 pins over

On the clock ECO stage's input these pins read 0.218 to 0.223 ns at the slow
corner. The stage buffered each clock pin over 0.22 ns, but judged every pin
again after each insertion, so once ``sample_index[0]`` and ``[1]`` had their
buffers the other four fell just under the limit, and the leaf's new wires
then took them to 0.237 to 0.268 ns. The slow to typical ratio on that leaf is
1.46, so 0.22 ns at the slow corner is 150 ps at typical, with no room. The
stage now picks the pins before any buffer goes in, at 0.20 ns, about 137 ps
at typical, and buffered seven pins. The rerun changed only that stage, and
the setup and hold figures did not move.

Sign-off
--------

The sign-off passed every check. The record check wrote the figures, as a
record run does, and compared none. The correlation passed, and of the own
checks only the starting utilization failed (below)::

   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   PASS  faults       13 of 13 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS qam_analyzer: 30 passed; not applicable: frozen, rebuilt, levels, record
   own checks exit 2, correlation exit 0, signoff exit 0
   func slow: pass: clk_core skew 0.587 ns, limit 0.600

.. list-table:: Run layout_3_4 against run layout_3_3
   :header-rows: 1

   * - Figure
     - layout_3_3
     - layout_3_4
   * - setup, slow corner, ``func``, revision 0.1.4
     - +0.025 ns
     - +0.023 ns
   * - hold, fast corner
     - +0.0498 ns
     - +0.0501 ns
   * - ``clk_core`` skew and insertion, slow corner (own check)
     - 0.550 ns, 2.573 ns
     - 0.587 ns, 2.624 ns, limits 0.600 and 2.700 ns
   * - power at the workload
     - 40.075 mW
     - 40.262 mW
   * - synthesized cells, placed cells
     - 69,662, 84,514
     - 70,365, 85,394
   * - cell area
     - 1.2135e6 um2
     - 1.2250e6 um2
   * - timed and excepted endpoints
     - 40,118, 10,464
     - 40,300, 10,500
   * - utilization, starting and final (own check)
     - 52.9%, 59.8%
     - 53.0% (fails), 60.1%
   * - faults found
     - 13 of 13
     - 13 of 13

A ``signoff run --only record,size,slack,placement,exceptions,constrained,power``
of commit ``bade683`` with this run's record, on the same database, then
compared 13 of the 15 figures and passed the record check 14 of 14::

   cell_area_um2: 1.225e+06, recorded as 1.225e+06 (within 2.45e+04)
   power_mw: 40.262, recorded as 40.262 (within 0.805)
   timed_endpoints: 40300, recorded as 40300 (within 806)

What failed or was not run
--------------------------

Wire length and the bench's pass cycles were not compared with the renewed
record, since no full sign-off without ``--record`` has run on this database.

The own check of starting utilization fails. Release 3.4's synthesis is
929,947 um2 of standard cells, 53.05% of the fixed core with the macros, and
the check holds each release to 52% within one point::

   FAIL: starting utilization 53.0%, target 52% within 1 point (final 60.1%)

The half-symbol move's sizes, accumulator and step add 7,511 um2 to the
timing loop. The outline is fixed, so the check stays failed and listed, as
release 3.2's did. It touches nothing that the chip sees.

No ``make release`` of release 3.4 has run, so release 3.4 has no run from one
commit in a clean clone under the release bars. The layout repeats only at six
threads.
