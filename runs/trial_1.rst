Trial 1: release 2.0's first tree
=================================

Run ``trial_1`` took release 2.0's RTL at commit ``c81c622`` (the six unit
clock gates, the held configuration reloaded on writes, the SRAM wrappers'
enables) through synthesis, placement, scan and the tree stage of release 1.1,
to see what the unit gates do to the clock tree before the tree stage was
changed. It ran in a clean clone with 8 threads.

Synthesis gave 163 clock gates, the 155 that synthesis infers plus six unit
gates and two for the held copies, and the starting utilization on release
1.1's die was 52.0%. Placement ended at -0.057 ns of setup slack, as release
1.1 did on its own placement.

The tree stage of release 1.1 taps every gate one trunk stage early and
expects the tree below a gate to take about one stage. A unit gate drives
1,000 registers and the gates that synthesis infers inside its unit, so the
registers behind both gates came out far later than the rest. The stage
balanced the trees to a target of 3.45 ns and reported::

   clk_core network latency 1.32 ns (u_farrow_interpolator.horner[1].addend_wide[0][6]_reg)
   clk_core network latency 4.16 ns (u_farrow_interpolator.window_i[3][2]_reg)
   skew 2.84 ns

Global routing then began its repair at -1.961 ns of setup slack on
``u_carrier_loop.product_q[4]_reg``, a register behind two gates fed by one
behind none. The run was stopped there, since no repair recovers a tree that
misses the 2.7 ns insertion limit by 1.5 ns.

.. list-table:: Tree stage on release 2.0's placement
   :header-rows: 1

   * - Figure
     - Release 1.1's tree stage (``trial_1``)
     - Tree stage with cascaded gates (``trial_2``)
   * - ``clk_core`` latency, estimate
     - 1.32 to 4.16 ns
     - 2.171 to 2.606 ns
   * - ``clk_core`` skew, estimate
     - 2.84 ns
     - 0.436 ns
   * - setup slack at the start of global routing's repair
     - -1.961 ns
     - -0.942 ns

The tree stage now places each gate at the middle of its loads, inner gates
first, taps the large gates and the macros early on the trunk and balances
the cascaded branches with delay cells (commit ``a62219e``). Run ``trial_2``
(:doc:`release_2_0`) continued with it. The picture is the placement of
``trial_1``.

.. image:: trial_1.png
   :width: 480
