Clock tree limits after extraction
==================================

Run ``route_2`` took placement ``place_3`` through the clock tree of the
current ``flow/cts.tcl`` (a ``sg13g2_buf_16`` trunk stage every 700 um, clock
gates and macro clock pins tapped one trunk stage early, ``clk_axi`` on its
own root buffer balanced to ``clk_core``), global route (0 overflow, setup
-0.15 ns, TNS -1.54 ns, hold +0.05 ns), detailed route (0 violations, 0
antenna), GDS and the hand-off views. The project's clock-tree check on the
extracted layout fails at the slow corner.

.. list-table:: Core clock, extracted, ``route_2``
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
   * - slow
     - 2.876 (limit 2.7)
     - 0.831 (limit 0.6)
   * - typical
     - 1.867
     - 0.553
   * - fast
     - 1.289
     - 0.384

The latest register, ``u_capture_read.bank_value[141]_reg``, sits behind a
clock gate on a tap tree whose leaf buffer drives four gates far apart. After
routing, the slew at the gate's clock pin is 0.30 ns and the gate takes
0.53 ns, where about 0.25 ns was estimated, because the tree was built with
Metal4 and Metal5 clock resistance while its leaves route on Metal2 and
Metal3. The next run builds and balances the tree with Metal2 and Metal3
resistance, clusters the gate taps more tightly and adds one balancing round
on extracted parasitics. Utilization is 58.9%, no shape lies on TopMetal2,
the withdrawn macro is absent from every view, and all eight chains flush in
2,478 shift cycles. Not run: the ECO, the sign-off command, and the
four-state reset simulation, which Icarus 13 cannot build because
``carrier_loop`` uses unpacked array parameters.
