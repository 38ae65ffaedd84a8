Clock trunk wires in an incremental route
=========================================

The block's 123 clock nets with the ``clock_trunk`` rule, 0.4 um wide at 0.42 um
spacing on Metal4 and Metal5, lose pins when the detailed router routes a small
ECO over their kept wires (review row M1). These trials find the cause on release
2.0's signed-off database, whose hash equals the one recorded in
``runs/base_2_0.sha256``, and test a fix. Each ran alone on four cores, and the
times below include a pin access of about five minutes.

Cause
-----

The database stores each trunk path with its rule, a width of 0.4 um. The
router reads a kept wire at the layer's default width of 0.2 um and keeps the
stored extension of 0.2 um. Where a trunk jogs by one Metal4 track of 0.48 um,
the two ends of the jog then stand 0.28 um apart along 0.4 um, against the
rule's spacing of 0.42 um. In the real metal the 0.4 um jog covers that gap.

The router marks each such place as a spacing violation of the net with
itself, 175 marks on 74 of the 123 nets in the first iteration. One of them lies
on ``clk_core_trunk_1`` from (770.50, 489.40) to (770.78, 489.80) um on
Metal4, between its pieces at x = 770.40 and 770.88 um. The router then routes
these nets again inside each window that holds a mark and loses kept segments
that leave the window. The segment of ``clk_core_trunk_1`` at x = 770.88 um
from y = 1058 to 1259 um went that way, which cut off ``ANTENNA_184`` and
``clk_core_tap_buffer_gates_2``. The marks are gone after the third iteration,
since the router checks spacing and not connection.

The router writes every wire that is not FIXED again and loses each path's
taper flag on the way, so a path that was stored at the default width comes
back under the rule. On Metal2 and Metal3 the rule keeps the default width, so
the metal stays, but the encoding of the net changes. A comparison of DEF files
then finds more nets changed than moved.

Trials
------

Each trial moved the same three spare inputs between tie nets, five nets with
new pins, and ran an incremental global and detailed route. Marks are those of
the first iteration. The last two columns count nets with a rule whose wires
changed and pins that their wires no longer reach.

.. list-table:: Trials on release 2.0's database
   :header-rows: 1

   * - Trial
     - Change
     - Marks
     - Iterations
     - Time (s)
     - Nets changed
     - Pins cut
     - Antenna
   * - keep
     - none
     - 181
     - 4
     - 904
     - 99
     - 188
     - 13
   * - wire type
     - ``dbNet setWireType FIXED``
     - 181
     - 2
     - 1108
     - 65
     - 0
     - 0
   * - dont_touch
     - ``dbNet setDoNotTouch 1``
     - 181
     - 2
     - 861
     - 65
     - 0
     - 0
   * - no pin access
     - ``-no_pin_access``
     - 181
     - 2
     - 519
     - 65
     - 0
     - 0
   * - rule taken off
     - rule removed, wires kept
     - 7
     - 4
     - 757
     - 123
     - 1
     - 0
   * - held
     - wires encoded FIXED
     - 6
     - 2
     - 747
     - 0
     - 0
     - 0
   * - default width
     - trunks routed again without the rule first
     - 6
     - 2
     - 727
     - 0
     - 0
     - 0

The wire type, dont_touch and pin access trials stopped after two iterations.
They gave the same 181 marks as the first trial, so they leave the cause in
place, and their 65 changed nets differ in encoding only. The wire type of a net
does not reach the router, which reads it from the encoded paths. With the
rule taken off, the wires are written back at 0.2 um, and one net laid out for
the rule still drew a mark and lost a pin. Six of the marks in each trial are
the patch's own, on Metal3.

The default width trial ran on a copy of the database whose 123 nets had lost
the rule and had been routed again whole at the default width, in 751 s. Kept
wires of default width survive the route, so a trunk without the rule avoids the
fault. The rule stays all the same. Without it the clock arrives later and
spreads wider at the typical corner, as the table below gives, which is the
slower extraction of minimum-spaced trunks that the rule was made for in release
1.0.

.. list-table:: Clock arrival at the typical corner, own extraction
   :header-rows: 1

   * - Clock
     - With the rule (ns)
     - Default width (ns)
   * - ``clk_core``
     - 1.357 to 1.667
     - 1.383 to 1.733
   * - ``clk_sample``
     - 0.896 to 1.138
     - 0.900 to 1.151
   * - ``clk_axi``
     - 1.408 to 1.543
     - 1.404 to 1.560

Fix
---

The metal-only ECO stage encodes the kept wires of the rule nets as FIXED
before its detailed route and as ROUTED after it (``hold_rule_wires`` and
``release_rule_wires`` in ``flow/rule_wires.tcl``). The router leaves them alone and
writes them back untouched, and the encoding returns to its raw bytes on all
123 nets. The stage then checks that every clock net whose pins it did not
change kept its wires, that every rule net reaches its pins, and that no new
metal lies closer to a trunk than the kit allows. The router sees a held trunk
at 0.2 um, so that distance is measured to the real metal.

Trial stage
-----------

``eco/trial/eco.tcl`` runs a patch of spare rewirings as an ECO stage and
checks it. The patch ``eco/trial/patch.tcl`` moves two spare inputs to another spare's tie net,
one of them 500 um across the Metal5 trunk of ``clk_core_trunk_1`` in release
2.0's layout, and a third
onto a spare's output. The last run read the database that ``make release-2.1``
rebuilt, whose hash is the same, with that tree's kit files. These runs took the
helpers from a copy of ``flow/wires.tcl`` that held them, before they moved to
``flow/rule_wires.tcl``.

.. list-table:: Trial stage on release 2.0's database
   :header-rows: 1

   * - Rule wires
     - Time (s)
     - Nets routed
     - Rule nets changed
     - Result
   * - dropped, as before the fix
     - 913
     - 4
     - 10
     - FAIL on 10 clock nets
   * - held
     - 895
     - 4
     - 0
     - PASS
   * - held, on the rebuilt database
     - 755
     - 4
     - 0
     - PASS

The patch's nets used Metal2 and Metal3, and two of them Metal4 too. The
worst clock pin slew at the typical corner was 0.124 ns on 7,753 clock pins,
as on release 2.0, against sign-off's 0.150 ns.

The full flow's own ECO stages (``10_eco`` to ``12_eco``) repair timing over
the whole block and still route the rule nets again whole, as before. Holding
the trunks there needs the same hold in the detailed route stage's antenna
rounds, which run over kept trunks too, and was not tried in release 3.0's run.

Trial on release 3.0
--------------------

``make trial-eco`` ran the same patch through ``eco/trial/eco.tcl`` on run
``release_3_0``'s signed-off database, copied to a folder of its own, at four
threads beside the release's sign-off. Release 3.0's tree has 115 nets with
the rule::

   [INFO FLW-0130] 115 nets with a non-default rule held FIXED
   [INFO FLW-0134] 0 of 115 nets with a non-default rule changed
   [INFO FLW-0136] 4 nets routed, 0 markers, 0 antenna violations, 0 pins unconnected, 0 failures
   PASS trial ECO with rule wires hold: only the patch's nets were routed and every clock net kept its wires

No other net changed. The mask comparison against release 3.0's GDS found
Metal2 to Metal5 and Via1 to Via4 changed and every other layer unchanged,
Metal1 included, and each changed mask is a layer of the patch's nets, whose
longest net ran up to Metal5. The sign-off's frozen check on the result passed
9 of 9 items, with no cell added, removed, resized or moved and 5 nets routed
again::

   PASS  frozen       9 of 9 items passed, 142 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5

.. list-table:: Trial ECO on release 3.0
   :header-rows: 1

   * - Check
     - Result
   * - nets routed
     - 4, the patch's
   * - clock nets whose wires changed
     - 0 of 2,684, and 0 of the 115 with the rule
   * - masks changed
     - Metal2, Metal3, Metal4, Metal5, Via1 to Via4, all layers of the patch's nets
   * - ``frozen``
     - 9 of 9, cells added, removed, resized and moved 0, 5 nets routed again
