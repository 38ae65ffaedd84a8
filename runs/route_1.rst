First clock tree and global route
=================================

Placement ``place_3`` was taken through scan stitching, the clock tree and
global routing (run ``route_1``). Eight chains were stitched by location: six
on ``clk_core``, one of 431 registers on ``clk_axi`` and one of 93 registers on
``clk_sample``. ``clk_core`` got a trunk of 6 buffers over 1,507 um from the
south-west corner to (1276, 532) um, and ``clk_sample`` one of 5 buffers over
1,245 um, with the tree builder working below the trunk's taps. The trees were
then balanced by the flow's own step.

::

   [INFO FLW-0020] clk_core trunk: 6 buffers over 1507 um to (1276, 532), ... 7246 sinks
   [INFO FLW-0022] trees balanced in 11 rounds to clk_core 2.7099 clk_sample 1.5970 clk_axi 2.7099
   [INFO RSZ-0032] Inserted 491 hold buffers.
   worst slack max -0.00     (after the tree, slow corner)
   worst slack min 0.04      (after the tree, hold)
   Total ... Overflow 0 / 0 / 0
   worst slack max -0.17     (after global route and repair)
   tns max -2.14

Global routing on Metal2 to Metal5 ended with no overflow, at 48% use of
Metal2 and Metal3 and 13% of Metal4 and Metal5. Setup after global route and
repair is -0.17 ns (total -2.14 ns) and hold +0.03 ns at the slow corner.

.. list-table:: Stages of ``route_1``, slow corner
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
   * - placement, ideal clocks
     - +0.058
     - 0
     - -0.652
     - n/a
   * - clock tree, repaired
     - 0.00
     - 0.00
     - +0.04
     - n/a
   * - global route, repaired
     - -0.17
     - -2.14
     - +0.03
     - 0

The balanced insertion delay of ``clk_core`` is 2.71 ns, 0.01 ns over the
requirements' 2.7 ns, and ``report_clock_skew`` shows register arrivals from
1.20 to 2.78 ns in ``clk_core``, against the 0.6 ns skew limit. That figure
includes the clock gates' branches, and the project's own measurement over
every register and macro clock pin, at every corner, was not run on this
database. Neither was the fast corner. Detailed routing, GDS and the sign-off
run were started after this record.

Detailed routing
----------------

Detailed routing of the same database on Metal2 to Metal5 (8 threads)
converged to 0 router violations after 8 iterations, from 8,266 after the
first. An antenna repair round then rerouted the touched nets to 0 violations
again, and a second round found 6 antenna violations left.

::

   Completing 100% with 8266 violations.      (iteration 0)
   Completing 100% with 0 violations.         (iteration 7)
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 3819546 um.
   Total wire length on LAYER TopMetal1 = 0 um.
   Total wire length on LAYER TopMetal2 = 0 um.
   [INFO ANT-0002] Found 6 net violations.

No signal wire lies on TopMetal1 or TopMetal2. The third antenna round was
still running when this record was written, so the routed database, its
timing with extracted parasitics, the GDS and the sign-off run are not yet
judged.
