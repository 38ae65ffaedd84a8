Release 3.1, trials
===================

Each trial ran the flow in a folder of its own, at eight threads unless its
section gives another count, and was judged at placement, the tree or global
route. None was routed but runs skew_1 to skew_4, which took a routed database
through the last ECO stage. The databases were not kept. Slack is at the slow corner in ``func``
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

Run c50: the east channels blocked
----------------------------------

Run ``release_3_1`` held 498 of the equalizer's 1,504 registers above the
logic band, 321 of them with about 6,200 other cells in the open space west of
the symbol buffer, in the east column channel and in the strip above them.
The symbol buffer is 28 um lower than the banks, so the halo leaves a row
strip above it too. The equalizer's final sum ran from the product registers
in the pin channel, through that strip, to ``output_q`` in the band, 1,923 um
along its path at placement.

Commit ``50fd87a`` made the strip a hard blockage across the die and blocked
the east column channel and the pocket. At twelve threads the final sum's
path shortened to 1,393 um and met with +1.331 ns at placement, and the
endpoints below +0.3 ns fell from 208 to 149 (equalizer -0.309 ns on its
products, against -0.385 ns). Two other things went wrong. The registers'
centroid moved to 1,395 um from the clock pin, below the 1,400 um at which
the trunk takes four buffers, and with three the trees balanced to 2.74 ns,
over the insertion limit. Commit ``4d79bde`` steps the trunk every 600 um,
which gives four buffers again, but the trees then balanced to 2.54 ns
against release_3_1's 2.38 ns, set by the interpolator's cascaded gates, whose
unit had spread over the west channel and the pin channel. Global route then
ran through two rounds of 50 extra iterations without clearing its overflow. The displaced cells had not
stayed in the band, which at 60% density had no room for them, but moved into
the pin channel (6,948 unnamed cells against 4,970) and the west channel. The
run was stopped in global route.

Runs ta, tb and tc: placement density
-------------------------------------

The band holds about 1.04 million um2 of cells, and with one site of padding
each side about 1.29 million um2 of placement area, against the 1.24 million
um2 that a 60% target gives its 2.06 million um2. Three runs at four threads
each tried a higher target.

.. list-table:: Placement density, at placement
   :header-rows: 1

   * - Run
     - Blockages
     - Target
     - Worst setup
     - Below +0.3 ns
     - Equalizer's final sum
   * - ta
     - as c50
     - 65%
     - -1.105 ns, interpolator
     - 203
     - +1.520 ns, 1,362 um
   * - tb
     - none, as release_3_1
     - 65%
     - -0.190 ns, fitter
     - 131
     - -0.020 ns, 2,119 um
   * - tc
     - as c50
     - 70%
     - -2.614 ns
     - not sorted
     - not sorted

Without blockages (tb) the equalizer's sum still ran through the strip above
the symbol buffer, so its slack at placement says little of its slack after
routing, as in release_3_1. With the strip blocked across the die (ta), the
interpolator's cells in the west column channel lay above and below it, and
its sum into ``queue`` crossed the strip four times, 2,448 um along its path.
Runs ta and tc were stopped at placement and tb in the tree stage.

Runs td and te: the east blockage alone
---------------------------------------

The blockage of run c50 was then kept east of bank 7 only, from the third
row's foot to the second row's, which takes in the pocket, the strip above
the symbol buffer and the east strip, with the east column channel beside the
second row. The strip west of bank 7 is soft again. Both runs ran at six
threads with the trunk of commit ``4d79bde``.

.. list-table:: East blockage, at placement, the tree and global route
   :header-rows: 1

   * - Run
     - Target
     - Worst setup at placement
     - Equalizer's final sum
     - Equalizer's registers above the band
     - Trees balanced to
     - Global route
   * - release_3_1
     - 60%, no blockage
     - -0.385 ns
     - -0.280 ns, 1,923 um
     - 498
     - 2.375 ns
     - no overflow, -0.582 ns
   * - td
     - 60%
     - -0.594 ns, equalizer products
     - +1.459 ns, 1,831 um
     - 219
     - 2.358 ns
     - overflow after 50 extra iterations, stopped
   * - te
     - 65%
     - -0.445 ns, interpolator products
     - +1.672 ns, 1,253 um
     - 81
     - 2.349 ns
     - no overflow, -0.679 ns, 101 endpoints

At 60% the equalizer's tap ring and products still lay in the pin channel
above bank 4, and one product path ran 3,232 um. At 65% the unnamed cells
above the band fell from 11,468 to 8,234 and global route needed 14 extra
iterations, as release_3_1's 15. Run te's worst path after global route, the
interpolator's product into ``product_high``, lies in the west column channel
across the soft strip and reads +0.237 ns on placement estimates. Commit
``60107f8`` takes run te's floorplan and density into the flow.

Runs tf to tk: the equalizer's multipliers
------------------------------------------

Run ``release_3_1b`` (:doc:`release_3_1b`) missed by 0.400 ns on the
equalizer's multiplier products, whose cells lay in the east part of the pin
channel. Six runs placed its synthesis and floorplan again at three threads,
each judged at placement.

.. list-table:: The equalizer's multipliers, at placement
   :header-rows: 1

   * - Run
     - Change from release_3_1b
     - Worst setup
     - Below +0.3 ns
     - Unnamed cells above the band
   * - release_3_1b
     - none
     - -0.445 ns, interpolator; equalizer -0.432 ns
     - 191
     - 8,234
   * - tf
     - hard blockage over the east pin channel's middle, 20 um of rows kept along each row of bank pins
     - -0.720 ns, equalizer
     - 210
     - 7,680
   * - tg
     - 70% density
     - -0.683 ns, equalizer
     - 150
     - 4,913
   * - th
     - each cell above the band moved to the centre of its nets' pins where that lies in the band
     - -0.445 ns, as release_3_1b
     - 191
     - 8,184, 65 cells moved
   * - ti
     - the equalizer's cells, found through its registers' fanin, added to a placement region in the band
     - -0.235 ns, equalizer
     - 123
     - 8,873
   * - tj
     - as ti, with the region's cells in a group of the power-domain type
     - not sorted
     - not sorted
     - not sorted
   * - tk
     - the equalizer's cells above the band moved down to their nets' pins in the band, then placed again without the initial placement
     - -3.006 ns, equalizer
     - 381
     - 10,451

In tf the multipliers left the channel's middle, but a few of their cells
stayed in the kept rows by bank 2's pins, and the path still went up to them
and back. In tg, at 70%, clusters of the multipliers stayed in the channel.
In th only 65 of 7,598 cells had their nets' centre in the band, since the
clusters' cells connect mostly to each other. The cone search of ti found the
equalizer at 21,416 cells, 1,503 of them registers and 282,292 um2, but global
placement took the region only as an area to keep other cells out of and
left 277 of the unit's registers in the pin channel. With the group of tj it
made a region of its own and stopped::

   [INFO GPL-0015] Region area:                513257.616 um^2
   [ERROR GPL-0301] Utilization 376.478 % exceeds 100%.

Run tk spread the moved cells far worse than the first placement had. None
of the six was taken into the flow.

Runs skew_1 to skew_4: useful skew in the clock ECO stage
---------------------------------------------------------

The fourth attempt left the placement alone and worked on the clock. On run
``release_3_1c``'s database the final sum's worst path launched at 2.404 ns
from ``fir_product_qi[18]`` and was captured at 2.025 ns (early derate) by
``output_q[21]``, which sits on its own clock gate's branch, so the path lost
0.263 ns to its clocks after the reconvergence credit of 0.116 ns (``make
skew-paths``). The interpolator's second Horner operand lost 0.245 ns the same
way. The paths that the capture registers launch kept 0.090 ns
(``output_q`` into ``update_error_q``) and 0.284 ns (the operand into its
products).

Each run took ``release_3_1c``'s ``11_eco.odb`` and its extracted parasitics
through the clock ECO stage alone, at twelve threads, then extracted the
result as ``flow/extract.tcl`` does and timed it. Runs skew_2 and skew_3 were
also timed by ``signoff run --only timing``.

- skew_1 gave each clk_core register whose setup slack was below the 0.025 ns
  guard band a delay cell ahead of its clock pin, one for each leaf net, where
  the paths that it launches kept more slack, less the delay, than its own,
  and the registers still clocked before the stage's late limit of 2.574 ns.
  Eight cells went in, four of them buffers where a delay cell would have been
  too late. The extracted block read -0.140 ns on the operand and -0.126 ns on
  ``output_q[13]``, two of the registers that only a buffer could serve.
- skew_2 let the skewed registers clock up to 0.58 ns after the domain's
  earliest pin, 20 ps inside the 0.6 ns limit, and tried to clock the
  operand's launch register earlier by moving it ahead of its leaf buffer. No
  register moved, since the net ahead of the leaf buffer already drove eight
  pins, the kit's fanout limit, and the move was dropped from the stage. The
  sign-off read -0.052 ns at four endpoints of 15,996 (-0.164 ns in all),
  with every other timing check passing.
- skew_3 added a ``sg13g2_buf_4`` beside each gate output on a failing path
  whose slew at the slow corner was over 0.5 ns. In skew_2, 2.5 ns of the
  final sum's 6.3 ns lay in three gates (two ``xnor2_1`` and a ``nand2_2``)
  whose outputs rose in 0.8 to 1.1 ns through 0.08 to 0.16 pF. Six nets were
  split. The sign-off read +0.043 ns of setup, on the symbol buffer's read,
  and +0.050 ns of hold at the fast corner. The stage's own view, taken before
  its new nets were routed, read -0.193 ns at the operand, which the
  sign-off timed at +0.592 ns.
- skew_4 is skew_3 with the stage's endpoint view taken after routing, on the
  stage's own extraction. Its netlist equals skew_3's, and ``make
  correlate``'s script found no gap over 0.003 ns at either corner.

.. list-table:: The clock ECO stage on release_3_1c's database
   :header-rows: 1

   * - Run
     - Cells added by the skew
     - Worst setup, slow corner
     - Hold, fast corner
     - clk_core skew
   * - ``release_3_1c``
     - none
     - -0.291 ns (sign-off)
     - +0.050 ns
     - 0.549 ns
   * - skew_1
     - 4 delay cells, 4 buffers
     - -0.140 ns (the project's timing)
     - not timed
     - not timed
   * - skew_2
     - 7 delay cells, 1 buffer
     - -0.052 ns (sign-off)
     - +0.050 ns
     - not timed
   * - skew_3 and skew_4
     - as skew_2, and 6 buffers on slow edges
     - +0.043 ns (sign-off)
     - +0.050 ns
     - 0.578 ns, the latest pin ``output_q[13]`` at 2.602 ns

Before skew_1, a check in OpenSTA alone on the routed database, with a delay
cell ahead of every ``output_q``, ``update_error_q`` and second-operand
register, read -0.086 ns at the worst endpoint but 0.631 ns of skew, which is
why the stage holds the skewed registers to a limit.

The runs also checked the two other fixes of the release on the same
database. With the reset ports' bound ending at the registers and clock
gates, the sign-off counted 10,598 excepted endpoints where release_3_1c had
counted 10,620 and release 3.0 10,616, since the antenna diodes on the reset
trees are no longer endpoints. With the timing models sampled at three points
between each pair of table points, ``make compare-models`` passed at all six
corner and mode pairs, with 0 optimistic figures, 61 untimed as listed and
the largest pessimism 0.010 ns.

Skew_4 was taken into the flow, and its figures into ``runs/signoff.csv``
(setup, hold, counts of endpoints and exceptions, cells, areas and wire
length), while power stayed release_3_1's.

Not run
-------

No placement trial reached detailed routing. Runs ta to te ran at four or six threads
and the release run at twelve, so their placements differ in detail. The
adders' delays come from the mapped netlists without wires (``make
adder-depth``), not from a placed design.
