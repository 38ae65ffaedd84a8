Layouts of release 3.2
======================

Two runs of ``make signoff`` built the repaired RTL from synthesis, each in a
clean clone with an empty build folder at twelve threads on cores 0 to 11.
Neither reached detailed routing, so release 3.2 has no routed block and no
sign-off yet.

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
the strip. What was not tried: moving ``capture_read`` toward the west banks,
a hard blockage for the repair buffers at that corner, and the placement
density of 65% that cleared the overflow of trial te of release 3.1
(:doc:`trial_3_1`) at a cost in the equalizer's timing and the tree's
insertion delay. Each needs a run from placement, which this work did not
have time for.
