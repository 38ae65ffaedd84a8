Release 1.0
===========

Run ``release_1`` built release 1.0 of the block from commit ``9e43e0e`` in a
clean clone of ``main``, with an empty build folder and an empty ``HOME``, by
``make release``. That target runs every stage from synthesis to the hand-off
views, the project's own checks, and the sign-off command under its release
bars, which also compare the figures with ``runs/signoff.csv`` as recorded by
``route_5``. The run took 3 hours 19 minutes on cores 8 to 14 at 8 threads,
and ended ``SIGNOFF PASS``. The layout is shown below.

.. image:: release_1.png
   :width: 600

Changes since route_5
---------------------

Two commits changed what the flow builds. ``11d7387`` gives every signal pin of
the LEF abstract its antenna gate or diffusion area, summed from the kit's
cell and SRAM abstracts over what the port's net reaches in the block, so that
the chip's router can judge the wires it joins to the block. ``9e43e0e``
changes the order in which both ECO scripts read their inputs, for the reason
below.

The review script had read the hold at the AXI4-Lite input
``s_axil_awaddr[3]`` at the fast corner as -0.019 ns, where the sign-off read
+0.011 ns, and route_5 left that difference untraced. Timing the route_5
database by hand with each Liberty and each set of parasitics in turn showed
two causes. The first is in the flow. The port budgets count from the register
at the mean clock arrival, which the SDC picks with the sign-off command's
``at_mean_arrival`` when it is read. Both ECO scripts read the SDC before the
extracted parasitics, so the pick came from unannotated delays and named
``u_axil_registers.read_word[1]_reg``, whose clock arrives 0.078 ns later at
the fast corner than that of ``u_axil_registers.config_eq_step[28]_reg``, the
register picked on extracted delays. Hold repair then saw +0.059 ns on the path
and left it. The ECO scripts now read the parasitics first.

The second cause is the library. The sign-off command reads its reference
flow's copy of the standard-cell Liberty, revision 0.1.3, and the flow and the
review script read the kit's own, revision 0.1.4. The newer revision gives the
input pins a range of capacitance, and on the same database and parasitics it
put the path 0.030 ns later.

.. list-table:: Hold at ``s_axil_awaddr[3]`` to ``coefficient_index[1]_reg``, fast corner, route_5 database, ns
   :header-rows: 1

   * - Liberty
     - Sign-off's parasitics
     - Flow's parasitics
   * - sign-off's copy, revision 0.1.3
     - +0.011
     - +0.011
   * - kit, revision 0.1.4
     - -0.019
     - -0.019

With the order fixed, the second ECO pass found 8 hold misses against 5 in
route_5 and inserted 7 buffers against 4. The stages before the ECO were not
changed, and their results equal route_5's.

Own checks and sign-off
-----------------------

::

   func slow: pass: clk_core skew 0.539 ns, limit 0.600
   func slow: pass: clk_core insertion 2.678 ns, limit 2.700
   func slow: pass: clk_axi skew 0.396 ns, limit 0.600
   RM_IHPSG13_2P_1024x32_c2_bm_bist is absent from 22 files
   pass: no TopMetal2 shape and no TM2.bR pair
   pass: starting utilization 51.9%, target 52% within 1 point (final 59.2%)
   pass: every chain flushed over 2456 cycles
   pass: no control output unknown from reset on
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  slack        39 of 39 items passed, 392 s
   PASS  drc          3 of 3 items passed, 1934 s
   PASS  rtl          7 of 7 items passed, 2360 s
   PASS  faults       2 of 2 items passed, 206 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_pass_cycles=16428 synth_cells=64537 die_area_um2=4.2695e+06 core_area_um2=4.1753e+06 cell_area_um2=1.1859e+06 wire_length_um=3.7995e+06 power_mw=57.595 period_ns=8.51 setup_slack_ns=0.21324 hold_slack_ns=0.065481 timed_endpoints=40650 exceptions=10 excepted_endpoints=9740 max_delays_ns=8.51
   SIGNOFF PASS qam_analyzer: 30 passed; not applicable: lock, frozen, rebuilt, levels
   own checks exit 0, signoff exit 0

``lock`` had nothing to compare because a clean clone has no locked limits
beside it. The committed limits file equals the locked one. The release bars
refuse ``--record``, so ``runs/signoff.csv`` still holds route_5's figures,
and ``record`` found every figure of this run within its 2% of them.

.. list-table:: route_5 against release_1
   :header-rows: 1

   * - figure
     - route_5
     - release_1
   * - sign-off verdict
     - ``SIGNOFF PASS``, 29 checks, recorded
     - ``SIGNOFF PASS``, 30 checks, release bars
   * - worst setup (slow), worst hold (fast) (ns)
     - +0.213, +0.011
     - +0.213, +0.065
   * - AXI input hold, fast, sign-off and review script (ns)
     - +0.011, -0.019
     - +0.149, +0.121
   * - worst setup and hold with the kit's Liberty, by hand (ns)
     - +0.162, -0.019
     - +0.162, +0.046
   * - ``clk_core`` insertion and skew, slow (ns)
     - 2.678, 0.539
     - 2.678, 0.539
   * - ``clk_axi`` skew, slow (ns)
     - 0.419
     - 0.396
   * - placed cells, cell area (um2)
     - 78,214, 1,185,848
     - 78,216, 1,185,892
   * - power at the workload, typical (mW)
     - 57.60
     - 57.60
   * - static IR drop, VDD
     - 0.47%
     - 0.47%
   * - nets routed again by the ECO
     - 299, 41 and 27
     - 295, 47 and 27

A clean ``make release`` of ``11d7387``, the commit before the ECO change, ran
beside it on cores 0 to 7 and also ended ``SIGNOFF PASS qam_analyzer: 30
passed``, with every figure equal to route_5's, so the flow repeats exactly at
8 threads. It is not the release.

Not run or not settled
----------------------

DRC ran without the kit's extra rule sets and density rules, as a release of
over 10,000 cells does. The figures with the kit's Liberty come from OpenSTA
run by hand on this database and the sign-off's parasitics, and no project
check holds them. The model comparison (``make compare-models``) ran in this
run's build folder after the release. The tree step's estimate still comes out
0.42 ns short of the routed tree, and only the clock ECO corrects it.
