Release 3.1, trials
===================

Each trial ran the flow at eight threads in a folder of its own on a loaded
machine, and was judged at placement, the tree or global route. None was
routed. The databases were not kept. Slack is at the slow corner in ``func``
with the kit's Liberty, revision 0.1.4, on estimated wires.

Run adders_1: the carrier loop's prefix adders
----------------------------------------------

Commit ``e44d439`` moved the carrier loop's phase sum, frequency integrator
and rewound frequency word into prefix adders, with synthesis as in release
3.0. It synthesized to 69,236 cells at a starting utilization of 52.8%. At
placement the carrier loop's worst path into ``octant`` went from +0.001 ns in
release 3.0 to +1.821 ns, and the carrier class left the table of the 216
endpoints below +0.3 ns::

   class              unit                           worst  count  worst path
   arithmetic         u_lms_equalizer               -0.227     40  u_lms_equalizer.fir_x_q[1]_reg/Q -> ...fir_product_qi[20]_reg/D
   arithmetic         u_farrow_interpolator         -0.216     14  ...horner[0].mu[1]_reg/Q -> ...horner[0].product_low[20]_reg/D
   arithmetic         u_lsq_fitter                  -0.140    102  u_lsq_fitter.state[1]_reg/Q -> u_lsq_fitter.accumulator[34]_reg/D
   arithmetic         u_matched_filter              -0.078     19  ...lanes[1].coefficient_low[2]_reg/Q -> ...lanes[1].product_low[21]_reg/D
   sram read          u_symbol_store                -0.041     32  u_symbol_buffer.u_sram/A_DOUT[0] -> u_symbol_store.fit_data[0]_reg/D
   timing loop        u_timing_recovery              0.102      9  u_timing_recovery.frequency[22]_reg/Q -> ...phase_low[4]_reg/D

The tree stage then ended at -0.275 ns (release 3.0: -0.076 ns at the same
stage), on the equalizer's tap word into its products, and global route at
-0.854 ns (release 3.0: -1.017 ns), on the fitter's partial product::

   tree stage     final | 3 | 28 | 136 | 0 | 37 | +0.0% | -0.275 | -1.9 | -0.7 | 4 | u_lms_equalizer.fir_w_q\[23\]_reg/D
   global route   final | 44 | 1164 | 0 | 0 | 716 | +0.1% | -0.854 | -97.8 | -40.7 | 144 | u_lsq_fitter.partial_high\[23\]_reg/D

The review took these figures as the case that the budget's other classes had
nothing behind them (:doc:`../doc/design_review`, row L1). The cause was found
in synthesis: every prefix adder came out as a chain of 30 to 38 cells,
because the generic optimization pass ahead of the Liberty mapping rewrote
each carry tree for area.

Run adders_2: carry trees kept as Kogge-Stone trees
---------------------------------------------------

Commit ``f99edc3`` left the prefix adders out of that pass. The twelve adders
kept their Kogge-Stone trees at 11 to 15 cells of depth and 1.2 to 1.4 ns at
the slow corner without wires, but their area doubled to 46,915 um2. The
design synthesized to 71,246 cells and the floorplan read::

   standard cells 940296 um2, macros 1284921 um2
   starting utilization 53.3%

That lies outside 51% to 53% on release 3.0's fixed outline, so the run was
stopped in the scan stage.

Run adders_3: Brent-Kung trees
------------------------------

Commit ``725afcc`` made the prefix adder a Brent-Kung tree, proved equal to a
plain sum at every width that the RTL uses. The twelve adders took 25,852 um2
at 18 to 20 cells of depth and 1.6 to 1.85 ns, and the design 68,828 cells.
Commit ``11ec074`` added the timing loop's four prefix adders, and adders_3 ran
the flow of commit ``93d0a82``, which holds both. It synthesized to 69,043
cells and read::

   standard cells 921737 um2, macros 1284921 um2
   starting utilization 52.9%

It was stopped during placement when the release run started on the same RTL
and flow, since both would have given the same result.

.. list-table:: Trials
   :header-rows: 1

   * - Run
     - Commit
     - Cells
     - Starting utilization
     - Reached
     - Worst slack
   * - adders_1
     - ``e44d439``
     - 69,236
     - 52.8%
     - global route
     - -0.275 ns after the tree, -0.854 ns at global route
   * - adders_2
     - ``f99edc3``
     - 71,246
     - 53.3%
     - scan, stopped
     - n/a
   * - adders_3
     - ``93d0a82``
     - 69,043
     - 52.9%
     - placement, stopped
     - n/a

Run channels_1: the SRAM channels blocked
-----------------------------------------

The release run showed the equalizer's final sum strung through the channels
between the SRAM rows (:doc:`release_3_1`). Run channels_1 placed commit
``2f2ceee`` with the soft blockage over the strip between the second and
third rows made hard, and a partial blockage of 40% density over the pin
channel between the first and second rows. Detailed placement then failed::

   [INFO DPL-0034] Detailed placement failed on the following 1275 instances:
   [INFO DPL-0035]  u_lms_equalizer.ring_q\[15\]_reg
   [INFO DPL-0035]  u_capture_read.bank_value\[142\]_reg

The log lists the first 1,001 of them: 529 are the SRAM wrappers' pin
buffers of banks 0 to 5, 128 the capture read's bank registers and 19 the
equalizer's tap ring. These belong beside the bank pins, so a 40% density in
the pin channel is too little for them, and the detailed placer could not
move them the 500 sites to room. The next trial keeps the pin channel open to
the capture path and keeps the equalizer out with a placement region below
the macros, or a blockage that spares the pins' own cells. The floorplan
change was not committed.

Run channels_2: a region for the equalizer
------------------------------------------

Run channels_2 put the equalizer's cells into a group over the whole logic
band below the macros, a region of type ``INCLUSIVE``. Only 1,503 cells joined
it, since the flat netlist keeps the unit's name on its registers alone. The
global placer then took the region's area out of the top level's as if it
were a fence::

   [INFO GPL-0017] Fixed instances area:       3647161.728 um^2
   [INFO GPL-0019] Utilization:                   248.326 %
   [ERROR GPL-0301] Utilization 248.326 % exceeds 100%.

and the run was stopped. A region for the equalizer must be a fence sized for
the equalizer's cells, with its combinational cells found through its
registers' cones, which no run has tried.

Run buffer_1: the symbol buffer into the logic band
---------------------------------------------------

The equalizer writes its symbols into the symbol buffer, whose macro stands at
the east end of the third row beside the strip, so run buffer_1 placed commit
``2f2ceee`` with that macro moved down the east edge to the middle of the
logic band (y = 317.5 um). Placement then held more of the equalizer's 1,504
registers above y = 1,040 um, among the SRAM rows and their channels, 360
against 269 in run ``release_3_1``, and read worse::

   release_3_1   151 endpoints below +0.3 ns, worst -0.337 ns (equalizer)
   buffer_1      186 endpoints below +0.3 ns, worst -0.442 ns (fitter), equalizer -0.382 ns

So the symbol buffer is not what draws the equalizer into the channels, and
the floorplan change was not committed.

Not run
-------

No trial reached detailed routing. The adders' delays come from the mapped
netlists without wires (``make adder-depth``), not from a placed design.
