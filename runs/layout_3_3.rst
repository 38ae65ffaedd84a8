Layout of release 3.3
=====================

Run ``layout_3_3`` is one ``make signoff NUM_THREADS=6`` of release 3.3's
RTL, with ``--record`` added to the sign-off's flags, in ``/work/main`` with an
empty build folder. The layout stages ran from 19:47 to 22:39 on commit
``0176629``'s flow inputs, and the sign-off from 00:03 to 01:04 on commit
``4ca9eac``, whose two commits since change only a fault's command, a document
and the release rebuild targets. The flow and constraints are release 3.2's.

.. image:: layout_3_3.png
   :width: 480

Cause and fix
-------------

Release 3.3 removes the timing loop's phase register, its landing products and
the carrier loop's rewind, so a clean ``make signoff`` of commit ``0176629``
failed three record items against release 3.2's figures::

   qam_analyzer:record:cell_area_um2: 1.2135e+06, recorded as 1.2466e+06 (within 2.49e+04)
   qam_analyzer:record:excepted_endpoints: 10464, recorded as 10614 (within 0.02)
   qam_analyzer:record:timed_endpoints: 40118, recorded as 41644 (within 833)

This run built the layout of the new RTL and renewed ``runs/signoff.csv`` from
its sign-off. The same ``make signoff`` failed fault
``fitter_stops_after_abort``, whose command, the port comparison with release
3.0, caught the fault only through ``gate_abort``'s design assertion and never
printed ``traces differ``, since the comparison accepts every difference from
a measurement's first reversed read. The fault now runs ``gate_abort`` alone
with ``scripts/gating_run.sh`` and expects that assertion,
``qam_analyzer.sv:290: Assertion failed``. ``signoff run --only faults``
passed the item before this run.

Stages
------

Synthesis gave 69,662 cells. Every stage ran to its end. The first ECO stage
found -0.22 ns of setup on the routed database, the second found +0.01 ns, and
the clock ECO stage logged::

   [INFO FLW-0074] 2 cells of useful skew: sg13g2_buf_2 ahead of u_lms_equalizer.update_error_i[8]_reg/CLK, ...
   [INFO RSZ-0032] Inserted 4 hold buffers.
   [INFO FLW-0060] 9 cells added or resized

Sign-off
--------

The sign-off passed every check. The record check wrote the figures, as a
record run does, and compared none. The own checks and the correlation
passed::

   PASS  slack        39 of 39 items passed
   PASS  faults       13 of 13 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS qam_analyzer: 30 passed; not applicable: frozen, rebuilt, levels, record
   own checks exit 0, correlation exit 0, signoff exit 0
   pass: starting utilization 52.9%, target 52% within 1 point (final 59.8%)
   func slow: pass: clk_core skew 0.550 ns, limit 0.600

.. list-table:: Run layout_3_3 against release 3.2's release run
   :header-rows: 1

   * - Figure
     - release_3_2
     - layout_3_3
   * - setup, slow corner, ``func``, revision 0.1.4
     - +0.028 ns
     - +0.025 ns
   * - hold, fast corner
     - +0.050 ns
     - +0.0498 ns
   * - ``clk_core`` skew and insertion, slow corner (own check)
     - 0.597 ns, 2.627 ns
     - 0.550 ns, 2.573 ns, limits 0.600 and 2.700 ns
   * - power at the workload
     - 40.849 mW
     - 40.075 mW
   * - IR drop on VDD
     - 0.092%
     - 0.092%
   * - synthesized cells, placed cells
     - 70,206, 85,875
     - 69,662, 84,514
   * - timed and excepted endpoints
     - 41,644, 10,614
     - 40,118, 10,464
   * - utilization, starting and final (own check)
     - 53.4%, 60.6%
     - 52.9%, 59.8%
   * - faults found
     - 12 of 12
     - 13 of 13

Two runs of ``signoff run --only`` on commit ``f7b4175``, whose record is this
run's, then compared the figures of the checks that they ran. The record
check passed 5 of 5 items with ``size`` and ``slack``, and 9 of 9 with
``placement``, ``exceptions`` and ``constrained``::

   pass cell_area_um2: 1.2135e+06, recorded as 1.2135e+06 (within 2.43e+04)
   pass excepted_endpoints: 10464, recorded as 10464 (within 0.02)
   pass timed_endpoints: 40118, recorded as 40118 (within 802)

What was not run
----------------

Power, wire length and the bench's pass cycles were not compared with the
renewed record, since no full sign-off without ``--record`` has run on this
database.

No ``make release`` of release 3.3 has run, so release 3.3 has no run from
one commit in a clean clone under the release bars. The layout repeats only
at six threads.
