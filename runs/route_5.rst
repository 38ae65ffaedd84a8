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

RESULTS
