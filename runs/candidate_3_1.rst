Run candidate_3_1: the first release run of release 3.1
========================================================

The first release run of release 3.1 started ``make release`` of commit
``5c90bb6`` at 13:54 in a clean clone, with the locked limits beside it, an
empty build folder and an empty ``HOME``, at eight threads on eight cores
(``taskset -c 0-7``). It was stopped at 15:08 during the first ECO stage,
once the routed block showed two paths that the ECO stages could not mend,
and the fixes went into the next release run. The database was kept for the
trial below.

What it reached
---------------

Synthesis gave 69,043 cells, the floorplan a starting utilization of 52.9%,
and the stages read as follows at the slow corner on the kit's revision
0.1.4::

   tree stage      worst slack max -0.01   tns max -0.02
   global route    worst slack max -0.86   tns max -31.47
   routed, extracted  0* ... -0.147 ... 5 | u_lms_equalizer.output_q\[21\]_reg/D
   first ECO, repair  final | 0 | 4 | 0 | 0 | 0 | +0.0% | -0.050 | -0.1 | -0.1 | 3 | u_matched_filter.leaf\[127\]_reg/D

Release 3.0 had read -0.08 ns, -1.02 ns and -0.738 ns at the same three
points. The detailed route left no violation and 4,033,415 um of wire.

The two paths
-------------

The equalizer's final sum missed by 0.147 ns on the routed extraction. Of its
6.7 ns, 1.9 ns went into the first three cells, a flop driving 66 fF and a
``nor2_2`` driving a 0.173 pF net in 0.94 ns, since the product registers lie
far from the sum::

   0.066    0.424    0.666    3.033 ^ u_lms_equalizer.fir_product_negated_iq[19]_reg/Q (sg13g2_sdfrbpq_1)
   0.022    0.233    0.318    3.352 v _086247_/Y (sg13g2_inv_1)
   0.173    1.121    0.942    4.293 ^ _086250_/Y (sg13g2_nor2_2)

The ECO stages only size and never buffer, so they could not mend that wire.
They now buffer each output on a path below the guard band whose net holds
over 0.08 pF of wire, halfway between its driver and its loads
(``flow/eco.tcl``, commit ``27e0f68``).

The matched filter's lane accumulator into ``leaf[127]`` missed by 0.050 ns
after the first ECO stage's repair. Its three-term 32-bit sum was a chain of
20 ``nand3`` cells, so each lane's accumulator became a three-to-two
compression and a prefix adder (commit ``0a75b6c``), proved equal to release
3.0's matched filter register for register.

Trial of the new ECO stage
--------------------------

The first ECO stage of commit ``27e0f68`` ran on this run's routed database
and its extraction in a folder of its own. It split two long nets and ended
its repair at -0.050 ns on the same lane accumulator, which the RTL change
takes out of the ECO's reach::

   [INFO FLW-0082] 2 long nets on paths below 0.025 ns split: _019541_ _019688_
          0* | ... | -0.239 | ... | 7 | u_lms_equalizer.output_q\[11\]_reg/D
       final | 0 | 4 | 0 | 0 | 0 | +0.0% | -0.050 | ... | 3 | u_matched_filter.leaf\[127\]_reg/D

The stage's view read -0.239 ns just after the split, because the new nets
have no extracted wires until they are routed, and the repair took it back to
the lane accumulator's -0.050 ns.

Not run
-------

The later ECO stages, the views, the own checks and the sign-off did not run
on this database.
