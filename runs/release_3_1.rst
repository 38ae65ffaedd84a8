Run release_3_1: release 3.1's release run
==========================================

Run ``release_3_1`` is one ``make release`` of commit ``27e0f68``, started at
15:09 in a clean clone with the locked limits beside it, an empty build folder
and an empty ``HOME``, at eight threads on eight cores (``taskset -c 0-7``),
with no commit taken during it. The machine ran three rebuilds of earlier
releases beside it at the lowest priority.

It stopped at 16:34 in the clock ECO stage, the third ECO stage, whose setup
repair ended on a tool error before the views, the own checks and the
sign-off could run::

   0* | ... | -0.425 | -3.4 | -3.4 | 17 | u_lms_equalizer.output_q\[21\]_reg/D
   1* | ... | -0.425 | -3.4 | -3.4 | 17 | u_lms_equalizer.output_q\[21\]_reg/D
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place14190/X' and net 'net14190'
   at grid (2314800, 1364400): found route to 1 pins, expected 2
   make: *** [Makefile:214: release] Error 2

Release 3.1 is therefore not signed off. The picture is the database after
the second ECO stage, drawn by ``flow/picture.tcl``.

.. image:: release_3_1.png
   :width: 480

Stages
------

Synthesis gave 69,221 cells and the floorplan a starting utilization of 52.9%.
The stages read as follows at the slow corner in ``func`` on revision 0.1.4,
against the first release run of release 3.1 (:doc:`candidate_3_1`) and
release 3.0::

   stage                    release_3_0   candidate_3_1   release_3_1
   tree stage                  -0.08          -0.01          -0.09
   global route                -1.02          -0.86          -0.60
   routed, extracted           -0.738         -0.147         -0.72
   after the first ECO            -             -            -0.81
   after the second ECO        -0.243           -            -0.425

The detailed route left no violation and 4,047,520 um of wire. Global route
improved on both earlier runs, but the routed block was 0.57 ns worse than
the first release run's, and every one of its worst endpoints lay in the
equalizer's final sum (``output_q``).

Cause
-----

The equalizer's final sum runs from the FIR product registers through the
six-to-two compression and the prefix adder into ``output_q``. On the routed
database of this run its cells lie in the channels between the SRAM rows, not
in the logic band below them. The product register sits in the pin channel
between the first and second rows of banks (y = 1,361 um), and the
compression cells along the 60 um strip between the second and third rows
(y = 1,043 to 1,051 um), strung east and west over 400 um::

   u_lms_equalizer.fir_product_qi[18]_reg/Q    2374.6   1360.8 sg13g2_sdfrbpq_2   69.5 fF
   _086081_/Y                                  2099.5   1360.8 sg13g2_nor2_2     151.5 fF
   _086094_/Y                                  2094.7   1050.8 sg13g2_nand2b_1     1.7 fF
   _086125_/Y                                  2147.0   1047.1 sg13g2_xnor2_1     61.1 fF
   _086130_/Y                                  2490.2   1047.1 sg13g2_xnor2_1     68.6 fF
   _096058_/X                                  2310.7   1043.3 sg13g2_xor2_1     147.7 fF

The wire from the product register down to the compression crosses the
second row of banks. The strip carries a soft blockage, which keeps only the
global placer out. The pin channel carries none, since the capture read's bank
registers belong beside the bank pins. Release 3.0 and the first release run
had the same path, a product register in the pin channel at y = 1,361 and
1,418 um and the compression in the strip at y = 1,047 to 1,051 um, with one
wire of 0.19 and 0.17 pF across the row of banks. This run has four long
wires on it. The ECO
stages' buffers on long wires (``flow/eco.tcl``) split 11 and then 7 nets but
cannot move the cells, so the path stayed long.

Fix for the next run
--------------------

The fix belongs to the floorplan and placement, not the ECO: the equalizer's
sum must stay in the logic band. Two ways follow from the figures, a hard
blockage over the strip between the second and third rows with a partial
blockage over the pin channel that leaves room for the capture read's
registers, or a placement region for the equalizer below the macros. Neither
was run.

Figures of the database after the second ECO stage
--------------------------------------------------

``scripts/timing_classes.tcl`` on ``11_eco.odb`` with the extraction that the
clock ECO stage read gives the worst setup slack by class at the slow corner
in ``func``.

.. list-table:: Release 3.1 after two ECO stages, slow corner, worst setup slack by class
   :header-rows: 1

   * - Class
     - Revision 0.1.4
     - Revision 0.1.3
   * - arithmetic, equalizer
     - -0.425 ns
     - -0.189 ns
   * - arithmetic, matched filter
     - +0.032 ns
     - +0.357 ns
   * - SRAM read, symbol buffer
     - +0.047 ns
     - +0.075 ns
   * - arithmetic, interpolator
     - +0.053 ns
     - +0.400 ns
   * - arithmetic, fitter
     - +0.160 ns
     - +0.463 ns
   * - carrier loop
     - +0.274 ns
     - met by over 0.5 ns
   * - timing loop
     - +0.368 ns
     - met by over 0.5 ns

Hold at the fast corner on revision 0.1.4 read +0.039 ns at a scan port, which
the clock ECO stage's hold repair had still to see, and +0.050 ns inside the
block. ``scripts/clock_tree.tcl`` on the same database at the slow corner
read::

   clk_core       7163    2.010    2.656    0.646  u_lsq_fitter.k_qi[11]_reg/CLK
   FAIL: clk_core skew 0.646 ns, limit 0.600
   pass: clk_core insertion 2.656 ns, limit 2.700
   pass: clk_axi skew 0.287 ns, limit 0.600
   pass: clk_sample skew 0.262 ns, limit 0.600

The earliest ``clk_core`` pin is the symbol buffer's macro, which the tree
clocks 0.3 ns early by design, and the latest the fitter's ``k_qi``
registers. Release 3.0 read 2.118 to 2.593 ns. The clock ECO stage swaps delay
cells only on branches over 2.68 ns, so this skew would have stayed, and it is
a second item for the next run.

Not run
-------

The clock ECO stage did not end, so no view, timing model, GDS, DRC, LVS,
power, IR drop, own check or sign-off figure of release 3.1 exists, and the
flow-to-sign-off correlation of release 3.1 (``make correlate``) has not run.
The cause of the tool error was not found. The net ``net14190`` is a
three-pin net of 9 um, a placement-stage buffer driving two gates within two
routing cells of the pin channel, and neither ECO stage split it. The clock
ECO stage, run again by hand on the same database and extraction, stopped on
the same line at the same repair iteration, and so it did with gate cloning
turned off (``-skip_gate_cloning``).

After the run
-------------

The move sequence that the clock ECO stage's setup repair printed was
``UnbufferMove SizeUpMove CloneMove``, so buffer removal was tried although
the stage leaves buffering out. Run again by hand with buffer removal left out
too (``-skip_buffer_removal``) on the same database and extraction, the stage
printed ``SizeUpMove CloneMove``, resized six cells, routed 133 nets again
and ended with no routing marker or antenna violation. Its setup repair had
not moved the equalizer's final sum (-0.425 ns at its own view). Commit
``50fd87a`` leaves buffer removal out of the flow's clock ECO stage.

The sign-off's ``power`` and ``clocks`` checks ran on that database
(``signoff run --only power,clocks``): power passed at 40.657 mW at the
workload, against release 3.0's 39.963 mW on revision 0.1.3, and clocks
passed 22 of 22 items, with the largest clock pin transition 148.02 ps at the
typical corner against 150 ps. Its power figure is the record that release
3.1's release run compares with, since release 3.0's was timed on the older
revision (commit ``60107f8``). The database is not release 3.1's, since it
came from a script that no commit held.
