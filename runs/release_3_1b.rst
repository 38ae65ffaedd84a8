Run release_3_1b: the third attempt at 135 MHz on revision 0.1.4
==================================================================

Run ``release_3_1b`` is one ``make release`` of commit ``60107f8``, started at
19:21 in a clean clone with the locked limits beside it, an empty build folder
and an empty ``HOME``, at twelve threads on twelve cores (``taskset -c
0-11``), with no commit taken during it. It ended at 20:42. Its commit holds
the floorplan and density of run te (:doc:`trial_3_1`): no cell between the
east macros from the third row's foot to the second row's, placement at 65%
density, the clock trunk stepped every 600 um, and the clock ECO stage with
buffer removal left out and its late limit at 0.55 ns after the domain's
earliest clock pin. Its record held release 3.0's figures with release
3.1's power on revision 0.1.4 (:doc:`release_3_1`, After the run).

The sign-off failed two checks of 31::

   FAIL  slack        36 of 39 items passed
   FAIL  record       16 of 17 items passed
   SIGNOFF FAIL qam_analyzer (not signed off): 29 passed; failed: slack, record;
   not applicable: frozen, rebuilt, levels
   own checks exit 2, correlation exit 2, signoff exit 1

.. image:: release_3_1b.png
   :width: 480

Stages
------

Every stage ran to its end, and the clock ECO stage, which stopped run
``release_3_1``, ended without error. Worst setup slack at the slow corner in
``func`` on revision 0.1.4, at each stage's own view::

   stage                          release_3_1   release_3_1b
   tree stage                        -0.09          -0.10
   global route                      -0.60          -0.68
   routed, extracted                 -0.72          -0.32
   first ECO, after repair             -            -0.09
   second ECO, extracted             -0.81          -0.47
   second ECO, after repair          -0.425         -0.275
   clock ECO, after repair         stopped          -0.433
   sign-off                            -            -0.400

The routed block was 0.40 ns better than run ``release_3_1``'s, and the
equalizer's final sum was no longer among the worst endpoints. Each ECO stage
then lost most of what its repair had won once its changed nets were routed
and extracted, and the clock ECO stage ended 0.16 ns worse than the second
stage's repair.

Cause
-----

The worst paths are the equalizer's multiplier products, from a tap weight
register in the band through the multiplier into ``fir_product_negated_qq``.
The multiplier's cells lie in the pin channel east of bank 4, 550 um above
both registers, so the path runs up and back across the second and third rows
of banks, 2,427 um along its cells. The weight register's bit reaches the
channel through a chain of six buffers (1.3 ns), and a ``nand4_1`` drives
0.050 pF there for 0.86 ns::

   u_lms_equalizer.fir_w_q[1]_reg/Q     1419.4    801.4
   place19233/X                         1678.6   1379.7
   _094243_/Y  (nand4_1, 0.050 pF)      1925.3   1360.8
   long_wire_buffer30150/X              2112.0   1360.8
   u_lms_equalizer.fir_product_negated_qq[19]_reg/D   2114.4   790.0

Global placement put 1,076 cells in the east pin channel whose fanout reaches
equalizer registers alone. The blockage kept the final sum in the band, but
the multipliers took the channel above it instead. Trials tf to tk then
tried to keep them out (:doc:`trial_3_1`), and none did so at placement.

Other misses
------------

Hold at the fast corner missed by 0.030 ns at two scan inputs of the
interpolator (``horner[0].addend_sample[0][22]``), whose clock arrives late.
The clock ECO stage buffered 19 clock pins over 0.22 ns at the slow corner,
most on two long leaves of the interpolator's cascaded gates, and each such
buffer added about 0.35 ns to its branch. ``make check-clock-tree`` then read::

   clk_core       7163    2.124    2.945    0.821  u_farrow_interpolator.horner[0].addend_sample[0][18]_reg/CLK
   FAIL: clk_core skew 0.821 ns, limit 0.600
   FAIL: clk_core insertion 2.945 ns, limit 2.700

The stage's own view had read +0.051 ns of hold at the fast corner, which its
estimate of the new clock nets did not hold, so ``make correlate`` failed at
the fast corner's hold (flow +0.051 ns, sign-off -0.030 ns) and at the slow
corner's, where one scan input read +0.165 ns apart. At setup the largest gap
stayed at +0.021 ns. ``make trial-eco`` failed because two clock leaf nets
gained two wire elements each in the trial route.

Figures
-------

.. list-table:: Worst setup slack by class, slow corner, ``func``
   :header-rows: 1

   * - Class
     - Revision 0.1.4
     - Revision 0.1.3
   * - arithmetic, equalizer (products)
     - -0.400 ns, 61 endpoints below +0.5 ns
     - -0.237 ns
   * - arithmetic, interpolator
     - -0.133 ns
     - +0.181 ns
   * - arithmetic, matched filter
     - +0.006 ns
     - +0.293 ns
   * - SRAM read, symbol buffer
     - +0.006 ns
     - +0.035 ns
   * - timing loop
     - +0.150 ns
     - +0.437 ns
   * - arithmetic, fitter
     - +0.167 ns
     - +0.414 ns
   * - carrier loop
     - +0.189 ns
     - +0.488 ns

The table is ``scripts/timing_classes.tcl`` on ``12_eco.odb`` with the views'
extraction. ``make review-timing`` read::

   setup  slow  revision 0.1.3  worst slack   -0.237 ns  total negative slack    -1.289 ns
   hold   fast  revision 0.1.3  worst slack   -0.007 ns  total negative slack    -0.011 ns
   setup  slow  revision 0.1.4  worst slack   -0.400 ns  total negative slack    -3.383 ns
   hold   fast  revision 0.1.4  worst slack   -0.030 ns  total negative slack    -0.048 ns

Power at the workload was 40.975 mW, within 2% of the 40.657 mW record. The
other figures: 69,212 synthesized cells, 1,228,033 um2 of cells, 4,054,330 um
of wire, starting utilization 52.9% and final 60.2%. Every other sign-off
check passed, among them DRC, LVS, antennas, IR drop, power, clocks, corners,
gate-level simulation, mutants and the nine faults, and every other own check
passed: port comparison 20 of 20, unit equivalence, capture read proof,
adders, timing models (0 optimistic), scan shift, reset, abstract and
utilization.

Not run
-------

The run was not repeated after these misses. The database was kept in the
machine's cache only.
