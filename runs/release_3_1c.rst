Run release_3_1c: release 3.1's release run
===========================================

Run ``release_3_1c`` is one ``make release`` of commit ``6024aa5``, started at
21:26 in a clean clone with the locked limits beside it, an empty build folder
and an empty ``HOME``, at twelve threads on twelve cores (``taskset -c
0-11``), with no commit taken during it. It ended at 23:04. Its commit places
the block as run ``release_3_1`` did, at 60% density with no blockage between
the east macros, and holds the clock ECO stage's two fixes of run
``release_3_1b``: buffer removal left out of its setup repair, and its late
limit at 0.55 ns after the domain's earliest clock pin. ``tb/pending`` lists
the 135 MHz setup item and the record's setup figure.

The sign-off failed two checks of 31 under the release bars, and the own
checks failed in ``make compare-models``::

   FAIL  slack        38 of 39 items passed
   FAIL  record       15 of 17 items passed
   SIGNOFF FAIL qam_analyzer (not signed off): 29 passed; failed: slack, record;
   not applicable: frozen, rebuilt, levels
   own checks exit 2, correlation exit 0, signoff exit 1

.. image:: release_3_1c.png
   :width: 480

Stages
------

Every stage ran to its end. Worst setup slack at the slow corner in ``func``
on revision 0.1.4, at each stage's own view::

   stage                          release_3_1   release_3_1b   release_3_1c
   tree stage                        -0.09          -0.10          -0.09
   global route                      -0.60          -0.68          -0.58
   routed, extracted                 -0.72          -0.32          -0.57
   first ECO, after repair             -            -0.09          -0.92
   second ECO, extracted             -0.81          -0.47          -0.97
   second ECO, after repair          -0.425         -0.275         -0.726
   clock ECO, extracted              -0.425 [1]     -0.680         -0.291
   clock ECO, after repair           -0.425 [1]     -0.433         -0.291
   sign-off                            -            -0.400         -0.291

.. [1] stopped in the run, and run again by hand with buffer removal left out
   (:doc:`release_3_1`, After the run)

The first two ECO stages read worse after their repair than before it, since
their view takes the nets that they split on estimates until those are
routed. The clock ECO stage's extraction of the second stage's routed result
read 0.435 ns better than that stage's own view, and the sign-off agreed with
the clock ECO stage's view at every one of its 50 worst endpoints.

Sign-off
--------

The slack check's one failed item is setup at the slow corner::

   setup/func/slow_1p08V_125C  -0.29086 ns (at least 0),
   u_lms_equalizer.fir_product_qi[18]_reg/Q to u_lms_equalizer.output_q[21]_reg/D;
   11 of 16001 endpoints miss, by 1.876 ns in all

It is on the pending list, as is the record's setup figure (-0.29086 ns
against the recorded +0.011767 ns). The record's third miss is not::

   excepted_endpoints  10620, recorded as 10616 (within 0.02)

Every other check passed: DRC, LVS, antennas, IR drop (0.090%), power
(40.651 mW), clocks, corners, parasitics, electrical, gate-level simulation
24 of 24, mutants, coverage, the RTL comparison and the nine faults.

``make review-timing`` read::

   setup  slow  revision 0.1.3  worst slack   -0.040 ns  total negative slack    -0.090 ns
   hold   fast  revision 0.1.3  worst slack   +0.069 ns  total negative slack     0.000 ns
   setup  slow  revision 0.1.4  worst slack   -0.291 ns  total negative slack    -1.876 ns
   hold   fast  revision 0.1.4  worst slack   +0.050 ns  total negative slack     0.000 ns

Own checks
----------

The clock tree passed with ``clk_core`` at 2.024 to 2.573 ns (skew 0.549 ns),
after the clock ECO stage swapped the delay cells of four of the fitter's
branches. ``make correlate`` passed, with the largest gap +0.003 ns. ``make
trial-eco`` passed: only the patch's nets were routed and every clock net
kept its wires, ``frozen`` 9 of 9. The port comparison (20 of 20), unit
equivalence, capture read proof, adders, scan shift, reset, abstract,
withdrawn macro, TopMetal2 and utilization checks passed.

``make compare-models`` failed at three of its six sessions::

   FAIL: func mode, fast corner, 2942 figures at 192 ports, largest pessimism 0.010 ns, 2 optimistic, 0 not timed
   sym_tdata[7]       min clock to output    fall    0.2   1.45434   1.45640  -0.00206  OPTIMISTIC
   FAIL: shift mode, slow corner, 2939 figures at 192 ports, largest pessimism 0.009 ns, 0 optimistic, 3 not timed
   rst_sample_n       setup                  fall   0.05  34.39030 34.39480/34.39480            FAIL, listed as untimed

The early model's minimum clock to output at the fast corner lies 2 ps above
the block's for one output at the largest load, and in ``shift`` the check's
list of untimed arcs names ``rst_sample_n``'s setup, which this database
times. The cause of neither was found during the run, and neither was seen in
run ``release_3_1b``.

After the run
-------------

Both causes were found on this database. The figure of ``sym_tdata[7]``
bends both ways between the table points 0.12 and 0.3 pF, since its output
buffer's own table turns between 0.20 and 0.21 pF, and the midpoint sample
(0.21 pF) lies above the straight line while 0.2 pF lies 3.6 ps below it. The
setup of ``rst_sample_n`` in ``shift`` ended on ``ANTENNA_184/A``, a diode that
antenna repair put on the sample domain's reset tree. The reset bound had no
end, so the diode's input counted as an endpoint of it, as did the gate inputs
that ``scan_mode`` holds constant. Their number follows the layout: the
sign-off counted 10,620 excepted endpoints here against release 3.0's 10,616,
and 10,598 on this database once the bound ends at the registers and gates. Both fixes, and the
clock ECO stage that closed the setup on this database, are in runs skew_1 to
skew_4 (:doc:`trial_3_1`).

Not run
-------

No record run of this database came before the release run, so the count of
excepted endpoints was first compared here. The run was not repeated.
