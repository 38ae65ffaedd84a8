First full sign-off run
=======================

Run ``route_3`` took the frozen RTL (commit ``62033c2``) from synthesis through
placement (``place_4``), scan stitching, the clock tree, global and detailed
routing, fill and an ECO on the extracted layout to GDS, and then through the
project's own checks and a full ``signoff run`` in both modes at every corner.
It was made by commit ``aab0977`` and the flow settings it names. The layout
is shown below.

.. image:: route_3.png
   :width: 600

Clock tree
----------

The clock gates now get a buffer beside them when their tree driver is more
than 100 um away (96 of them), so that the long net into a gate is a tree net
on Metal4 and Metal5 rather than a leaf net on Metal2 and Metal3. The gated
branch that was 0.4 ns late in ``route_2`` is gone, and the skew of
``clk_core`` at the slow corner fell from 0.831 ns to 0.505 ns. The insertion
delay still misses its limit.

::

   [INFO FLW-0023] 96 clock gates farther than 100 um from their driver got a buffer beside them
   [INFO FLW-0022] trees balanced in 11 rounds to clk_core 2.3848 clk_sample 1.4250 clk_axi 2.3848
   func slow: pass: clk_core skew 0.505 ns, limit 0.600
   func slow: FAIL: clk_core insertion 2.761 ns, limit 2.700
   func fast: pass: clk_core insertion 1.238 ns, limit 2.700

.. list-table:: ``clk_core`` over every register and macro clock pin, slow corner
   :header-rows: 1

   * - Run
     - Estimated after the tree (ns)
     - Extracted (ns)
     - Skew, extracted (ns)
   * - ``route_2``
     - not measured
     - 2.045 to 2.876
     - 0.831
   * - ``route_3``
     - 2.210 to 2.610
     - 2.256 to 2.761
     - 0.505

The extracted arrivals lie about 0.15 ns above the tree step's estimate, and
the balancing step lifts every group to the latest one, so the latest group
sets the insertion delay. In this run those are the gated groups, which the
trunk taps one stage early and which now pass through the extra gate buffer
too. 156 of the 7,246 ``clk_core`` pins arrive after 2.7 ns. The fix for the
next run taps the gates' trees two trunk stages before the centroid, which
the tree step estimates at 2.154 to 2.477 ns.

Routing and ECO
---------------

Global routing ended with no overflow (Metal2 48%, Metal3 49%, Metal4 and
Metal5 13%). Repair there left -0.32 ns of setup (TNS -5.46 ns) and +0.04 ns
of hold. Detailed routing converged to no violation, and three rounds of
antenna repair took 130 nets to none.

The ECO reads the extracted parasitics of the routed block, repairs, and
routes again only what it touched. Before it, the slow corner missed setup by
0.38 ns on two equalizer endpoints and hold by 0.12 ns on 139 endpoints, the
worst of them a scan-data input. It resized one cell, added hold buffers (135 cells added
or resized in all), routed 271 nets again in 7.5 minutes of detailed routing,
and left no router or antenna violation.

.. list-table:: Stages of ``route_3``, slow corner
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
   * - placement, ideal clocks
     - -0.567
     - -2.779
     - -0.648
     - n/a
   * - clock tree, repaired
     - +0.01
     - 0
     - +0.05
     - n/a
   * - global route, repaired
     - -0.32
     - -5.46
     - +0.04
     - 0
   * - routed, extracted, before the ECO
     - -0.38
     - -0.52
     - -0.12
     - 0
   * - after the ECO (sign-off)
     - met
     - 0
     - met
     - 0

Sign-off
--------

``signoff run`` judged the ECO's database and GDS in both modes at the slow,
typical and fast corners (run folder ``build/signoff/full1``). Every check
but DRC ended. Setup, hold and every other timing check pass, and so do the
layout checks, power, IR drop, LVS, equivalence with the synthesized netlist,
the bench on the netlists, the mutants and coverage. Two of DRC's extra rule
sets were still running when the session ended, so that run has no verdict
line. A release of over 10,000 cells leaves the extra rule sets out, and the
configuration now does the same (``[decks] extra_rules = false``). The second
full run on the same database (``build/signoff/full2``) ended in 86 minutes,
found no DRC marker, and wrote ``runs/signoff.csv``::

   FAIL  drc          3 of 4 items passed, 1845 s
           fail pending/*: nothing fails under the pending row qam_analyzer:drc:*: remove the row
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   SIGNOFF FAIL qam_analyzer (not signed off): 24 passed; failed: drc, record; open: rtl, crossings, parasitics, electrical; not applicable: frozen, rebuilt, levels, faults

``drc`` and ``record`` fail there only because their pending rows, written
before the run, no longer match a failure.

.. list-table:: ``signoff run`` on ``route_3``
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv
     - pass (mutants 27 of 30 and 19 of 20)
   * - placement, macros, grid, routing, antenna
     - pass
   * - corners, slack, clocks, constrained, exceptions, sdc
     - pass (slack 39 of 39 items)
   * - power, ir
     - pass
   * - lvs
     - pass (11 of 11 items)
   * - drc
     - not ended: the main deck (front end, back end, wells) and extra rule sets 1, 2, 3 and 5 found no marker; sets 0 (wells, active, gate and fill rules) and 4 (latch-up) ran for over 150 minutes and were stopped with the session, so the command gave no verdict and wrote no ``runs/signoff.csv``
   * - structure
     - failed on two constant response bits, now listed under ``[[allow]]`` and passing
   * - crossings
     - failed for want of ``[[crossing]]`` entries; with them, one item still fails
   * - electrical
     - fails at every corner (slew, load and fanout, below)
   * - parasitics
     - fails on one net
   * - rtl
     - fails (below)

::

   FAIL  crossings    5 of 6 items passed
           fail synchroniser/rst_core_n: ... stage 1 of 2 (u_core_reset.gen_synchronous.u_sync.first_stage_reg)
           must feed one flip-flop of its own clock and nothing else, and feeds scan_out[0], ...
   FAIL  electrical   1 of 19 items passed
           fail slew/func/slow_1p08V_125C: 31 pins over; worst u_bank4.u_sram/A_ADDR[1] 0.8172 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 17 pins over; worst u_capture_write.sample_index[1]_reg/Q 388.1 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 7 pins over; worst clkbuf_0__008992_/X 16 (at most 8)
   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 1 of 78028 loaded nets have no or partial parasitics (unrouted or open?): net17007
   FAIL  rtl          4 of 6 items passed
           fail registers: 1494 of 7501 registers' next states differ from the RTL: u_axil_registers.s_axil_rdata[0], ...

The chain failure is a stitching fault. Chain 0 ends on the first stage of
the core reset's synchronizer, whose data come straight from the
``rst_core_n`` port, and the stitcher counted only data from a tie cell or
from another clock as a synchronizer input. The structure and crossing
failures that were the configuration's were re-judged with ``signoff run
--only structure,crossings`` after the entries were added.

The electrical misses are left by the ECO, which repairs timing and not
slew, load or fanout. The sample index drives the address pins of all eight
banks, and the first tree buffer below seven clock gates drives 16 loads.
``net17007`` carries nine antenna diodes from the ECO's antenna round, and
the extractor leaves some of their pins without parasitics although the
routing check finds no open.

The RTL comparison proves most registers but cannot pair 1,461 of the final
netlist's registers with the RTL's by name (flattened arrays and multiplier
product registers), leaves 541 undecided, and sees 33 next states
(``s_axil_rdata`` and one ``timing_recovery`` carry) and 11 symbol-buffer
macro inputs differ in its random runs. The equivalence proof against the
synthesized netlist and the bench on both netlists pass, so the cause lies
between the RTL and synthesis, or in the comparison's start states. It was
not found in this run.

Own checks
----------

.. list-table:: ``make backend-checks`` on ``route_3``
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass, every chain flushed over 2,478 cycles
   * - four-state reset
     - pass, no control output unknown
   * - utilization
     - pass, 59.1% against 70%
   * - clock tree
     - fails on the insertion delay at the slow corner, above; skew passes everywhere
   * - withdrawn macro
     - pass, in no netlist or view
   * - TopMetal2
     - pass, no shape

Each own check was also run once on a bad input, and each failed: the
utilization against a 50% limit (``FAIL: utilization 59.1%, limit 50%``), a
netlist that names the withdrawn macro, a GDS with two TopMetal2 shapes, the
SDC with a 0.05 ns clock slew limit (650 ``clk_core`` tree pins over at the
fast corner), a chain list with one chain a register too long
(``FAIL: chain 7, cycle 94: scan_out 0, shifted in 1``), and an RTL with a control output left without reset
(``FAIL: 213 samples with an unknown control output``).

Not done
--------

Three fixes were tried after this run and are not in the flow. Tapping the
gates' trees two trunk stages early and splitting the tree buffers of more
than eight loads brought the estimated ``clk_core`` arrivals to 2.154 to
2.477 ns after the tree, and a stitcher that also counts data from a reset
port put no chain end on a synchronizer. Global routing of that trial crashed
twice in the router's incremental pin access (``DRT-9419 Inst _064459_ not
found in insts_set_``, then a segmentation fault), so it reached no routed
database. Electrical repair on the extracted layout in the ECO was not run.
The hold margin of the ECO left 0.022 ns of hold short of its 0.05 ns margin
on one scan-data input, within the sign-off limit.
