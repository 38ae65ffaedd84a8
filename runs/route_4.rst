Second full sign-off run
========================

Run ``route_4`` took the frozen RTL (commit ``62033c2``) from synthesis to
GDS again with the fixes that ``route_3`` called for, and then through the
project's own checks and a full ``signoff run`` in both modes at every
corner. It was made by commit ``d5526ea`` up to detailed routing and by commits
``7ac0f71`` and ``8288827`` for the two ECO passes, all in the flow folder
``build/flow4`` (``make FLOW_DIR=build/flow4``). The layout is shown below.

.. image:: route_4.png
   :width: 600

Synthesis and scan
------------------

The RTL comparison of ``route_3`` failed on 1,494 registers. Yosys had
recoded twelve state machines (the fitter's step selectors and state, the
pass sequencer's state and both AXI channel states), so their registers had
no partner in the RTL, and every register they steer differed from its RTL
next state in the check's random runs. Synthesis now runs with ``-nofsm``.
A trial of ``signoff run --only rtl`` on the synthesized netlist alone then
left 20 differing registers, all fed through three slicer bits (below). The
new netlist has 65,578 cells (60,963 without ABC's buffers) and 891,551 um2
of standard cells, against 65,563 cells and 893,427 um2 before, so the
outline moved by a micron (``doc/specification.rst``, Floorplan).

The stitcher now also counts data from a reset port as a synchronizer input.
Chain 0 of ``route_3`` ended on the core reset synchronizer's first stage,
whose data come straight from ``rst_core_n``. In ``route_4`` the six
``clk_core`` chains hold 1,197 registers each, ``clk_axi`` 428 and
``clk_sample`` 93, and no chain ends on a first stage.

Clock tree
----------

The trunk taps the gated groups two stages before the centroid instead of
one, and tree buffers below a clock gate that drive more than eight loads
are split west to east among ``sg13g2_buf_8`` cells (10 of them). The
balancing step reached ``clk_core`` 2.219 ns, against 2.385 ns in
``route_3``, and the gated buffers' fanout of 16 is gone.

::

   [INFO FLW-0023] 124 clock gates farther than 100 um from their driver got a buffer beside them
   [INFO FLW-0024] 10 buffers split clock nets of more than eight loads
   [INFO FLW-0022] trees balanced in 9 rounds to clk_core 2.2194524168466523 clk_sample 1.44667790625 clk_axi 2.2194524168466523
   func slow: pass: clk_core insertion 2.605 ns, limit 2.700
   func slow: pass: clk_core skew 0.538 ns, limit 0.600

Routing and ECO
---------------

Global routing no longer runs ``pin_access`` first. In the ``route_3``
trial its incremental updates crashed the repair that follows
(``DRT-9419``). Design repair there keeps a 25% slew and load margin, since
routed slews at the SRAM address pins came out a third above the estimate.
Global routing ended with no overflow (Metal2 48.7%, Metal3 48.8%, Metal4
12.1%, Metal5 12.9%). Detailed routing converged to no violation, and one
antenna round took the one antenna violation to none.

The ECO first ran as in ``route_3``, routing again only the 258 nets that it
touched. Four clock trunk nets then came out partly unconnected, with no
router marker. The sign-off ``parasitics`` check named them, and their
missing wires showed as hold misses on the sample clock. The extraction of
the block before the ECO had them whole, so the incremental detailed route
broke them. The ECO now destroys every wire after its repair and routes the
whole block from its guides (16,538 violations after the first pass, none
after the seventh, then antenna rounds of 12 and 4 diodes). That cured the
trunks, and the ``parasitics`` check passed.

One hold miss stayed. ``u_capture_write.sample_index[10]_reg`` to the
address pin ``A_ADDR[7]`` of bank 7 missed by 0.205 ns at the slow corner,
against an SRAM hold time of 0.80 ns::

   fail hold/func/slow_1p08V_125C: -0.20501 ns (at least 0), u_capture_write.sample_index[10]_reg/Q to u_bank7.u_sram/A_ADDR[7]; 1 of 15991 endpoints miss, by 0.205 ns in all

The ECO repairs hold after its own design repair has split that net, and the
new nets have only estimated parasitics then. The same script therefore runs
a second time on the extracted result of the first (``11_eco``), which saw
the miss at -0.236 ns and closed it with 21 hold buffers.

.. list-table:: Stages of ``route_4``, slow corner
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
   * - placement, ideal clocks
     - -0.292
     - -0.486
     - -0.646
     - n/a
   * - clock tree, repaired
     - +0.01
     - 0
     - +0.04
     - n/a
   * - global route, repaired
     - -0.18
     - -0.92
     - +0.03
     - 0
   * - routed, extracted, before the ECO
     - +0.07
     - 0
     - -0.06
     - 0
   * - first ECO pass, extracted
     - -0.04
     - -0.04
     - -0.24
     - 0
   * - second ECO pass (sign-off)
     - +0.162
     - 0
     - +0.063
     - 0

Sign-off
--------

``signoff run`` judged the second ECO pass's database and GDS in both modes
at the slow, typical and fast corners (run folder ``build/signoff/route_4``,
with ``--record``). The kit's extra DRC rule sets were left out, as at a
release of this size.

.. list-table:: ``signoff run`` on ``route_4``
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, mutants, gatesim, equiv
     - pass (coverage 99.2% of lines and 98.3% of branches, mutants 27 of 30 and 19 of 20)
   * - crossings
     - pass (6 of 6 items)
   * - placement, macros, grid, routing, antenna, parasitics
     - pass
   * - corners, slack, clocks, constrained, exceptions, sdc
     - pass (slack 39 of 39 items; setup +0.162 ns, hold +0.063 ns)
   * - power, ir
     - pass
   * - drc, lvs
     - pass (DRC on the main deck, LVS 11 of 11 items)
   * - electrical
     - open, 15 of 19 items pass (below)
   * - rtl
     - open, 5 of 6 items pass (below)

::

   OPEN  electrical   15 of 19 items passed, 237 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_bank1.u_sram/A_DIN[8] 0.6129 ns (at most 0.5952), u_bank4.u_sram/A_DIN[8] 0.6114 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 4 pins over; worst place12261/X 325.3 fF (at most 300), u_lms_equalizer.update_product_negated_qi[18]_reg/Q 310.7 fF (at most 300)
   PASS  slack        39 of 39 items passed, 244 s
   PASS  drc          3 of 3 items passed, 1704 s
   OPEN  rtl          5 of 6 items passed, 1897 s
           fail registers: 20 of 7843 registers' next states differ from the RTL: u_lms_equalizer.update_error_i[0], ...
           note: 15 registers of the RTL have no partner: u_lms_equalizer.cell_mask[15], u_lms_equalizer.negative_outer_point[0], u_lms_equalizer.outer_point[0], u_matched_filter.level2[0][11], ...
   figures: ... setup_slack_ns=0.16186 hold_slack_ns=0.062511 timed_endpoints=40714 ...
   SIGNOFF OPEN qam_analyzer (not signed off): 27 passed; open: rtl, electrical; not applicable: frozen, rebuilt, levels, faults, record

The electrical misses are small and at the slow corner alone. The data-input
slews of banks 1 and 4 and the loads of a placement buffer and two
equalizer product registers sit a few percent over their limits on the
sign-off extraction, while the ECO's own extraction of the same layout kept
them inside its 10% margin.

The RTL comparison now pairs every state register. Its 20 differing next
states all come through three RTL slicer bits (``cell_mask[15]``,
``outer_point[0]`` and ``negative_outer_point[0]``) that synthesis merges
with the equal bits of ``cell_centre``, so the comparison starts the RTL's
copies from other random values than their netlist partners. The other twelve RTL registers without a partner, the low bits of the
matched filter's first second-level sum, feed no differing next state.
Listing the slicer bits and those twelve
under ``[[retimed]]`` was tried on the synthesized netlist and refused,
because the check's random cycles never reach the equalizer update that they
feed::

   error run: nothing behind [[retimed]] changed in the random cycles (u_lms_equalizer.update_error_i[0], ...)

A run of the same command on the first ECO pass's database
(``build/signoff/route_4a``) ended ``SIGNOFF OPEN`` with the hold miss above,
six electrical pins and the same 20 RTL next states open.

Own checks
----------

.. list-table:: ``make backend-checks`` on ``route_4``
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass, every chain flushed over 2,458 cycles
   * - four-state reset
     - pass, no control output unknown
   * - utilization
     - pass, 58.9% against 70%
   * - clock tree
     - pass at every corner in both modes: ``clk_core`` insertion 2.605 ns slow, 1.659 ns typical and 1.125 ns fast; skew ``clk_core`` 0.538 ns, ``clk_axi`` 0.252 ns and ``clk_sample`` 0.297 ns at the slow corner
   * - withdrawn macro
     - pass, in no netlist or view
   * - TopMetal2
     - pass, no shape

.. list-table:: What changed from ``route_3``, slow corner
   :header-rows: 1

   * - Figure
     - ``route_3``
     - ``route_4``
   * - ``clk_core`` insertion delay (ns)
     - 2.761
     - 2.605
   * - ``clk_core`` skew (ns)
     - 0.505
     - 0.538
   * - RTL next states differing
     - 1,494
     - 20
   * - electrical pins over, slow corner
     - 55
     - 8
   * - nets without whole parasitics
     - 1
     - 0
   * - chains ending on a first stage
     - 1
     - 0

Not done
--------

The kit's extra DRC rule sets and its density rules were not run on
``route_4``. The cause of the broken trunk nets in the incremental ECO route
was not traced inside the router; routing the whole block again avoids it at
about 40 minutes a pass. The electrical misses have no fix in this run: a
larger design-repair margin in the ECO is the next step. Hold from
``clk_core`` to ``clk_axi`` has 0.058 ns of slack at the fast corner.
