ECO that routes only what it changes
====================================

Run ``eco_1`` took the routed and filled database of ``route_4``
(``9_final.odb``, before its ECO) through the new ``flow/eco.tcl`` three
times: once as first written, once with the fix that the first trial called
for, and a second pass on the result of the second. The aim was an ECO that
routes again only the nets that it changes, in place of ``route_4``'s ECO,
which destroyed every wire and took about 40 minutes a pass. The trials ran
at commits ``f06a894`` and ``0a08240``, in ``build/ecotest`` and
``build/ecotest2``, with 6 and 8 threads, and each was judged by ``signoff
run --only parasitics,electrical,slack``.

Parasitics of the flow and of the sign-off
------------------------------------------

The ECO repairs against the flow's own extraction, so that was compared with
the sign-off's first. Both extract with the kit's OpenRCX rules and scale
capacitance by 1.12 at the slow corner and 0.88 at the fast one, and neither
scales resistance. On route_4's final database they agree on every net
compared:

.. list-table:: route_4, sign-off extraction against ``flow/extract.tcl``
   :header-rows: 1

   * - net
     - slow C (fF)
     - fast C (fF)
     - sum of R (ohm)
   * - ``net16540`` (``A_DIN[8]`` of banks 1 and 4)
     - 248.26 and 248.26
     - 195.06 and 195.06
     - 709.1 and 709.1
   * - ``net16546`` (``A_DIN[7]`` of banks 1 and 4)
     - 246.59 and 246.59
     - 193.75 and 193.75
     - 709.0 and 709.0
   * - ``clk_core_trunk_1``
     - 328.96 and 328.96
     - not compared
     - 1,873.4 and 1,873.4
   * - ``clk_sample_trunk_2``
     - 253.80 and 253.80
     - not compared
     - 1,604.4 and 1,604.4

OpenROAD also reports the four ``A_DIN`` slews and the loads of route_4's
pending row on that extraction. The ECO's repair did not miss them because
of its parasitics. It repaired on the extraction of the first pass, and then
routed the whole block again, which gave every net new wires.

Trial 1: kept wires, unlocked antenna legalization
--------------------------------------------------

The script keeps the wires of every net whose pins, cells and cell
positions are unchanged. It locks the unchanged cells while it legalizes,
also after antenna repair, where ``route_4``'s ECO had legalized everything.
Repair changed 147 cells, and 355 nets were routed again in all::

   [INFO FLW-0060] 147 cells added or resized
   [INFO FLW-0063] 288 nets to route again
   [INFO FLW-0064] antenna round 1: 79 nets to route again
   [INFO FLW-0065] 355 nets routed again in all

The sign-off then found the same four trunk nets cut as in ``route_4``::

   fail slow_1p08V_125C: 4 of 77570 loaded nets have no or partial parasitics (unrouted or open?):
     clk_core_trunk_1, clk_sample_trunk_0, clk_sample_trunk_1, clk_sample_trunk_2

None of the four was among the nets that the script routed again, so the
legalizer was not the cause. Their extracted networks showed where they
broke: each lost the pin of a trunk or tap buffer (``sg13g2_buf_16`` or
``sg13g2_buf_8``, placed ``FIRM``), ``clk_sample_trunk_2`` four of its six.
The extraction of the database before the ECO had all of them whole. The
nets with a non-default rule are these trunks and the two clock roots, and
``clk_core_trunk_2``, which the ECO did route again, came out whole. The
detailed router, running over the kept wires of the double-width trunk
nets, cuts them at their buffer pins and reports no marker. The router's
own cause was not traced further.

The same trial also lost electrical margin. Design repair had placed
``sg13g2_buf_1`` cells on long SRAM address and data nets, whose routed slew
then reached 2.015 ns (``u_bank4.u_sram/A_ADDR[1]``). A clock-to-AXI hold
path missed by 0.094 ns at the fast corner with the ``clk_core`` trunk cut.

Trial 2: trunks routed again
----------------------------

The ECO now drops the wires of the nets with a non-default rule before
every detailed route, and leaves ``sg13g2_buf_1`` out of its repair. The
same database then gave 354 nets routed again and whole parasitics::

   PASS  parasitics   3 of 3 items passed, 182 s
   FAIL  electrical   15 of 19 items passed, 182 s
         fail slew/func/slow_1p08V_125C: 6 pins over; worst u_bank6.u_sram/A_DIN[24] 0.6379 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_lms_equalizer.update_product_negated_iq[18]_reg/Q 327.1 fF (at most 300)
   FAIL  slack        35 of 39 items passed, 182 s
         fail hold/func/fast_1p32V_m40C: -0.068817 ns (at least 0), u_capture_write.sample_index[10]_reg/Q to u_bank7.u_sram/A_ADDR[7]

The remaining misses are those of nets that repair split. Their new parts
have no extracted parasitics and repair reads them by wire load
(``EST-0027``), so it takes them as lighter than they route. ``route_4`` met
the same SRAM address hold miss after one pass and closed it in the second,
which is why the flow runs the ECO twice.

Trial 2, second pass
--------------------

The second pass, on the extraction of the first, changed 10 cells and routed
40 nets again. Hold closed, and the parasitics stayed whole::

   [INFO FLW-0060] 10 cells added or resized
   [INFO FLW-0063] 23 nets to route again
   [INFO FLW-0065] 40 nets routed again in all
   FAIL  electrical   15 of 19 items passed, 153 s
         fail slew/func/slow_1p08V_125C: 5 pins over; worst u_bank1.u_sram/A_DIN[8] 0.6016 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place16720/X 318.5 fF (at most 300), u_symbol_buffer.u_sram/A_DOUT[0] 66.45 fF (at most 64)
   PASS  parasitics   3 of 3 items passed, 155 s
   PASS  slack        39 of 39 items passed, 155 s
   figures: period_ns=8.51 setup_slack_ns=0.13978 hold_slack_ns=0.07078

The pins left over their limits were the same in both passes, although
design repair found them with its 20% margin. Repair rebuilds a net from its
Steiner estimate, which lies below the routed wire of these long SRAM data
nets and of ``place16720``, so it judged them met and left them. The ECO now
reads the violators from OpenSTA on the extracted layout after design repair
and puts an ``sg13g2_buf_4`` halfway between each such net's driver and the
centre of its loads. On the second pass's database that split seven nets::

   [INFO FLW-0068] 9 pins over a slew or load limit, 7 nets split

That step was checked on the database alone and first runs in full in
``route_5``, whose placement also buffers the SRAM outputs at their pins and
limits wires to 400 um.

.. list-table:: Trials on route_4's routed database
   :header-rows: 1

   * - ECO
     - nets routed again
     - parasitics
     - slew and load pins over (slow)
     - worst hold (ns)
   * - route_4, whole block, two passes
     - every net
     - pass
     - 4 and 4
     - +0.063
   * - trial 1, one pass
     - 355
     - 4 trunk nets cut
     - 9 and 4
     - -0.094
   * - trial 2, one pass
     - 354
     - pass
     - 6 and 3
     - -0.069
   * - trial 2, two passes
     - 354 and 40
     - pass
     - 5 and 2
     - +0.071

The trials did not run the antenna, DRC, LVS or routing checks, and the
step that buffers the remaining nets was not routed on route_4.
