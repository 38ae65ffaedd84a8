Closure run
===========

Run ``route_5`` took the RTL with the four changes since the freeze
(``doc/specification.rst``, Freeze) from synthesis to GDS in a clean clone of
``main`` with an empty build folder and an empty ``HOME``, and then through
the project's own checks and a full ``signoff run --record``. It started at
commit ``0a08240``. Commits up to ``91d0d3f`` changed only the ECO script and
documents, and were pulled into the clone before the run reached its ECO, so
no stage before it had changed inputs. The first ``make`` ended in the clock
check (below). Commit ``6b2abc7`` then added the clock ECO, and a second
``make signoff`` in the same clone built only that stage and what follows it.
The content stamps and file dates rebuilt nothing else, so the result equals
a clean run of ``6b2abc7``. The layout is shown below.

.. image:: route_5.png
   :width: 600

Synthesis and placement
-----------------------

Synthesis gave 64,546 cells (60,011 without ABC's buffers) and 883,952 um2 of
standard cells, against 65,578 cells and 891,551 um2 in ``route_4``. The RTL
lost the three repeated slicer bits and the filter's unread sum bits, the
equalizer's level outputs and the carrier loop's equalized tracking. In the
fixed outline that is a starting utilization of 51.9%::

   standard cells 883952 um2, macros 1284921 um2
   die 2530.65 x 1687.10 um, core 2510.40 x 1663.20 um
   starting utilization 51.9%

Placement put a buffer at 175 SRAM outputs that drive more than one load or
a load beyond 50 um, and gave wires over 400 um repeaters. Timing after
placement was +0.030 ns setup with no negative slack.

Clock tree and routing
----------------------

The trunks and taps were built as in ``route_4``. Balancing ended at an
estimated 2.350 ns for ``clk_core`` (2.219 ns in ``route_4``)::

   [INFO FLW-0023] 105 clock gates farther than 100 um from their driver got a buffer beside them
   [INFO FLW-0024] 14 buffers split clock nets of more than eight loads
   [INFO FLW-0022] trees balanced in 11 rounds to clk_core 2.3495086425531944 clk_sample 1.4374968437500002 clk_axi 2.3495086425531944

Global routing ended with no overflow (Metal2 48.3%, Metal3 49.7%, Metal4
11.6%, Metal5 12.5%) at -0.19 ns setup and +0.03 ns hold. Detailed routing
converged to no violation. Antenna repair then took two rounds (106 and 4
violations), and with only the diodes legalized it routed 493 and 26 nets
again. On the extracted layout the block missed setup by 0.33 ns, in the
equalizer's FIR products (``u_lms_equalizer.fir_product_negated_qq[18]_reg``).

ECO
---

The two repair passes routed again only the nets that they changed and the
clock trunks::

   10_eco: [INFO FLW-0068] 1 pins over a slew or load limit, 1 nets split
   10_eco: [INFO FLW-0060] 141 cells added or resized
   10_eco: [INFO FLW-0065] 299 nets routed again in all
   11_eco: [INFO FLW-0068] 0 pins over a slew or load limit, 0 nets split
   11_eco: [INFO FLW-0060] 4 cells added or resized
   11_eco: [INFO FLW-0065] 41 nets routed again in all

A sign-off run on ``11_eco`` passed ``electrical``, ``slack`` and
``parasitics``. The project's clock check did not pass::

   func slow: FAIL: clk_core skew 0.633 ns, limit 0.600
   func slow: FAIL: clk_core insertion 2.772 ns, limit 2.700

The latest registers sat behind four capture-read clock gates, whose
branches the tree had lengthened with a balancing chain of three
``sg13g2_buf_2`` and one ``sg13g2_dlygate4sd1_1``. The delay cell alone took
0.26 ns of the 2.77. The clock ECO (``flow/eco_clock.tcl``) swaps that cell
for an ``sg13g2_buf_2`` in every ``clk_core`` branch with a register later
than 2.68 ns at the slow corner, then repairs timing and routes again what
changed::

   [INFO FLW-0071] 7 delay cells of late clk_core branches swapped for sg13g2_buf_2

A sign-off run on ``11_eco`` (``build/signoff/rel11``) also failed the
command's ``clocks`` check on one pin, ``u_capture_read.bank_read[3]_reg/CLK``
at 188.6 ps against 150 ps at the typical corner. That register hangs on a
tree net whose driver lies 600 um away. The clock ECO therefore also puts an
``sg13g2_buf_4`` beside every register clock pin over 0.22 ns at the slow
corner, about 140 ps at typical::

   [INFO FLW-0071] 7 delay cells of late clk_core branches swapped for sg13g2_buf_2
   [INFO FLW-0072] 1 clock pins over 0.22 ns at the slow corner buffered: {u_capture_read.bank_read[3]_reg/CLK}
   [INFO FLW-0060] 9 cells added or resized
   [INFO FLW-0065] 27 nets routed again in all

The first ECO pass routed 299 nets again, the second 41 and the clock ECO
27, each in about 15 to 20 minutes, against about 40 minutes a pass when
``route_4``'s ECO routed the whole block.

Own checks and sign-off
-----------------------

::

   func slow: pass: clk_core skew 0.539 ns, limit 0.600
   func slow: pass: clk_core insertion 2.678 ns, limit 2.700
   pass: starting utilization 51.9%, target 52% within 1 point (final 59.2%)
   pass: every chain flushed over 2456 cycles
   pass: no control output unknown from reset on
   pass: no TopMetal2 shape and no TM2.bR pair
   RM_IHPSG13_2P_1024x32_c2_bm_bist is absent from 22 files
   PASS  electrical   19 of 19 items passed, 309 s
   PASS  slack        39 of 39 items passed, 313 s
   PASS  clocks       22 of 22 items passed, 563 s
   PASS  drc          3 of 3 items passed, 1694 s
   PASS  rtl          7 of 7 items passed, 2217 s
   PASS  faults       2 of 2 items passed, 184 s
   figures: bench_pass_cycles=16428 synth_cells=64537 die_area_um2=4.2695e+06 core_area_um2=4.1753e+06 cell_area_um2=1.1858e+06 wire_length_um=3.7993e+06 power_mw=57.596 period_ns=8.51 setup_slack_ns=0.21326 hold_slack_ns=0.010895 timed_endpoints=40650 exceptions=10 excepted_endpoints=9740 max_delays_ns=8.51
   SIGNOFF PASS qam_analyzer: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   own checks exit 0, signoff exit 0

``lock`` was not applicable because the clone had no locked limits beside
it. The limits file in the clone equals the locked one. The ``rtl``
comparison, which failed on 20 registers in ``route_4``, passes with no
``[[retimed]]`` entry.

.. list-table:: route_4 against route_5
   :header-rows: 1

   * - figure
     - route_4
     - route_5
   * - sign-off verdict
     - ``SIGNOFF OPEN`` (electrical, rtl)
     - ``SIGNOFF PASS``
   * - worst setup, worst hold (ns)
     - +0.162, +0.063
     - +0.213, +0.011
   * - slew and load pins over their limits
     - 4 and 4
     - none
   * - differing registers in the RTL comparison
     - 20
     - none
   * - ``clk_core`` insertion and skew, slow (ns)
     - 2.605, 0.538
     - 2.678, 0.539
   * - fast hold ``clk_core`` to ``clk_axi`` (ns, review R7)
     - +0.058
     - +0.053
   * - LMS update products and taps, slow setup (ns, review R5)
     - +0.264, +2.974
     - +0.331, +2.401
   * - AXI inputs setup (slow) and hold (fast) (ns, review R10)
     - +5.542, +0.072
     - +5.267, +0.011
   * - AXI outputs and ``irq`` setup (slow) and hold (fast) (ns, review R10)
     - +7.208, +0.170
     - +7.078, +0.179
   * - nets routed again by the ECO
     - every net, twice
     - 299, 41 and 27
   * - power at the workload, typical (mW)
     - 57.4
     - 57.6
   * - static IR drop, VDD
     - 0.45%
     - 0.47%

Release bars
------------

``make release`` then ran the command under ``--release`` at commit
``d966c3f`` in the same clone, on route_5's build folder, so every stage was
up to date and only the own checks and the command ran again. The release
bars compare the figures with ``runs/signoff.csv``, which they refuse to
write, so route_5 had to record them first::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS qam_analyzer: 30 passed; not applicable: lock, frozen, rebuilt, levels
   own checks exit 0, signoff exit 0

Not run or not settled
----------------------

DRC ran without the kit's extra rule sets and density rules. The review
script reads the AXI input hold at the fast corner as -0.019 ns where the
sign-off reads +0.011 ns, and the cause was not traced. The tree step's
estimate of 2.35 ns came out 0.42 ns short of the routed tree, and the tree
step was not changed. The release bars ran on route_5's built folder, not from an empty one, so
release 1.0 from a clean checkout is still to come.
