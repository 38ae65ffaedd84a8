Layouts of release 3.2
======================

Four runs of ``make signoff`` built the repaired RTL from synthesis, each in a
clean clone with an empty build folder. The first two, at twelve threads on
cores 0 to 11, stopped before detailed routing. The last two ran side by side
at six threads each with the placement's density target raised, and the one
at 65% routed and signed off.

.. image:: layout_3_2.png
   :width: 480

The picture is the placement of run ``layout_3_2b``.

Run layout_3_2a
---------------

Commit ``8c37289`` (the same tree as ``e016012``) synthesized to 69,941
cells, 1% above release 3.1's 69,212, and placed with -0.567 ns at the slow
corner on ideal clocks. The tree stage ended at -0.49 ns, where release 3.1's
runs ended between -0.09 and -0.10 ns::

   Iter | ... |    WNS   | ... | Worst St/EnPt
   0*   |     |   -1.281 |     | u_timing_clock_gate.u_cell/GATE
   1327*|     |   -0.652 |     | u_timing_recovery.phase_step\[31\]_reg/D

All 54 of the 154 endpoints below +0.1 ns that were new lay in
``timing_recovery``. The worst, from ``frequency`` to ``phase_step``, went
through the choice of the step and then a 33-bit subtraction, which yosys maps
as a carry chain. The next, at 0.000 ns, was the pass start's fold, which
compared the folded phase with F after the choice. The run was stopped in
global route.

Commit ``c50b551`` keeps each limit less F in a register, so the request only
selects the phase's share of the step, and decides the fold on the signs of
the phase plus F, less F and less 2F, which three prefix adders form side by
side.

Run layout_3_2b
---------------

Commit ``c50b551`` synthesized to 70,215 cells and placed with -0.333 ns
(total -2.53 ns) on ideal clocks. The tree stage met setup within the repair's
reach and hold::

   worst slack max -0.02
   worst slack min 0.03
   clk_core latency 2.082 to 2.515 ns, skew 0.433 ns, 7412 clock pins

.. list-table:: Tree stage, slow corner
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - ``clk_core`` skew
   * - release_3_1c
     - -0.09 ns
     - n/a
     - n/a
   * - layout_3_2a
     - -0.49 ns
     - +0.04 ns
     - 0.653 ns
   * - layout_3_2b
     - -0.02 ns
     - +0.03 ns
     - 0.433 ns

Global route then failed. Four rounds of 50 extra iterations, between which
the router dropped the non-default rule of three clock nets, left 244 edges of
overflow, at most 3 on one edge::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          254963        125676           49.29%             1 /  2 / 49
   Metal3          462723        248431           53.69%             3 /  1 / 34
   Metal4          618947         91172           14.73%             0 /  2 / 50
   Metal5          772302        117539           15.22%             3 /  0 / 111
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 200 places that the congestion report lists, 135 have no capacity at
all. 157 lie between x = 550 and 700 um and y = 950 and 1,200 um, where the
strip between the second and third macro rows meets the west column channel
at the corners of banks 3 and 6, and 43 along the west edge beside banks 0, 3
and 6. The strip is a soft blockage that only repair
buffers may use. In the box from x = 500 to 760 um across the strip the tree
stage's design repair had placed 66 buffers for long wires, and 21 of the nets
that they drive end in ``capture_read``, the bank read data that crosses from
the west banks to the read registers. The global router had needed 14 to 15
extra iterations on release 3.1's placements, so the die had little routing
margin at that corner, and the new placement took it.

Global route alone, from the run's tree database and with congestion allowed
so that it would end, was tried with other settings. None cleared the
overflow, and each was stopped after 36 to 226 extra iterations:

.. list-table:: Global route trials on layout_3_2b's tree database
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - a
     - Metal3 reduction 0.40, Metal5 0.10 (0.50 and 0.15 in the flow)
     - still in extra iterations after 36
   * - b
     - Metal3 reduction 0.35, Metal5 0.05
     - still in extra iterations after 40
   * - c
     - clock nets on Metal3 to Metal5 (Metal4 and Metal5 in the flow)
     - still in extra iterations after 226
   * - d
     - the flow's settings
     - still in extra iterations after 221

The layer reductions cannot help where the report lists no capacity, and the
clocks' layers were not the cause either. The overflow comes from the
placement, the long bank-data wires and their repair buffers in the corner of
the strip. On release 3.1's netlist a density target of 65% had cleared the
same kind of overflow in trial te (:doc:`trial_3_1`), since the band then
keeps more of the cells that otherwise spread into the channels.

Runs layout_3_2c and layout_3_2d
--------------------------------

Commit ``ee943fa`` takes the placement's density target from
``PLACE_DENSITY``. Both runs built it from synthesis at six threads, run
``layout_3_2c`` at 65% on cores 6 to 11 and run ``layout_3_2d`` at 62% on
cores 0 to 5. Run ``layout_3_2d`` stopped in global route with overflow. Run
``layout_3_2c`` routed with no overflow after 13 extra iterations (release
3.1's placements needed 14 to 15) and went through every stage:

.. list-table:: Worst setup slack at the slow corner, each stage's own view
   :header-rows: 1

   * - Stage
     - layout_3_2c
     - release_3_1c
   * - placement, ideal clocks
     - -0.168 ns
     - n/a
   * - tree stage
     - -0.17 ns
     - -0.09 ns
   * - global route
     - -0.49 ns
     - -0.58 ns
   * - first ECO, routed and extracted
     - -1.306 ns, on ``u_lms_equalizer.output_q[5]``
     - -0.57 ns
   * - second ECO, after repair
     - -0.33 ns
     - -0.726 ns
   * - clock ECO, its own view after routing
     - +0.028 ns, on the symbol buffer's read
     - -0.291 ns

The clock ECO stage placed seven delay cells of useful skew, among them ahead
of ``u_lms_equalizer.fir_w_i[23]`` and ``output_q``, split six nets with a
slow edge and buffered seven clock pins over 0.22 ns, 30 cells added or
resized in all. Its view's worst hold at the fast corner is +0.050 ns. The
tree balanced ``clk_core`` to 2.053 to 2.641 ns at the tree stage.

.. image:: layout_3_2c.png
   :width: 480

The sign-off ran with ``--record``, so it renewed ``runs/signoff.csv`` and
its record check did not apply. It ended::

   PASS  slack        39 of 39 items passed
   PASS  faults       12 of 12 items passed
   SIGNOFF PASS qam_analyzer: 30 passed; not applicable: frozen, rebuilt, levels, record
   own checks exit 2, correlation exit 0, signoff exit 0

.. list-table:: Run layout_3_2c against release 3.1's release run
   :header-rows: 1

   * - Figure
     - release_3_1d
     - layout_3_2c
   * - setup, slow corner, ``func``
     - +0.043 ns
     - +0.028 ns, the symbol buffer's read
   * - hold, fast corner
     - +0.050 ns
     - +0.050 ns
   * - ``clk_core`` skew and insertion (project's check)
     - 0.578 ns, 2.602 ns
     - 0.597 ns, 2.627 ns, limits 0.600 and 2.700 ns
   * - power at the workload
     - 40.661 mW
     - 40.849 mW
   * - IR drop
     - 0.090%
     - 0.092%
   * - synthesized cells
     - 69,212
     - 70,206
   * - utilization, starting and final
     - 52.9%, 60.1%
     - 53.4%, 60.6%
   * - excepted endpoints
     - 10,598
     - 10,614
   * - PASS_CYCLES at the workload
     - 16,428
     - 16,428

One own check failed. ``make check-utilization`` holds the starting
utilization, the synthesized cells and macros over the fixed core, to 52%
within one point, and the repairs' 994 cells took it to 53.4%. Every other own
check passed, among them the port comparison (21 runs, 4 accepted after a
repair acted), the front-end unit cases, the unit equivalence of the carrier
loop and the matched filter, the capture read proof, the timing models and
the trial metal-only ECO, and the last ECO stage's view lay within the guard
band of the sign-off's at its 50 worst endpoints.

The run is a record run at six threads with ``PLACE_DENSITY`` set, not a
release run: no ``make release`` of one commit from an empty build folder has
run on release 3.2. Commit ``ee943fa`` with the 65% target set in the
environment equals the following commit, which makes 65% the default, in
every input of the flow, so ``make release NUM_THREADS=6`` of that commit
should build the same database. The clock skew is 3 ps under its limit.
