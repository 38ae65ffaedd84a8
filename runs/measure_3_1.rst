Release 3.1, measurement and correlation
========================================

Release 3.0's routed database (``12_eco.odb`` of run ``release_3_0``) was timed
under release 3.1's limits, which name the kit's standard-cell Liberty,
revision 0.1.4, at every corner. The sign-off's timing group ran alone
(``signoff run --only timing``) with an output folder of its own, and
``scripts/timing_classes.tcl`` sorted the endpoints by class on the database's
extracted views with either revision. The layout is release 3.0's
(:doc:`release_3_0`).

Run measure_3_1: release 3.0 on revision 0.1.4
-----------------------------------------------

The sign-off failed one item of 39 in the slack check::

   FAIL  slack        38 of 39 items passed, 155 s
         fail setup/func/slow_1p08V_125C: -0.23821 ns (at least 0), u_carrier_loop.proportional_step[0]_reg/Q
         to u_carrier_loop.octant[2]_reg/D; 13 of 15999 endpoints miss, by 1.102 ns in all
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed

.. list-table:: Sign-off slack of release 3.0 on revision 0.1.4, ``func``
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow
     - -0.238 ns
     - +0.112 ns
   * - typical
     - +1.639 ns
     - +0.081 ns
   * - fast
     - +2.276 ns
     - +0.050 ns

``shift`` passed at every corner. The 13 failing endpoints lie in the carrier
loop (6, -0.238 ns), the equalizer's final sum (5, -0.165 ns) and the timing
loop's stage-5 sum (2, -0.071 ns). The class table with both revisions is in
:doc:`../doc/specification` (Release 3.0 on revision 0.1.4).

The worst path, timed with each revision on the same database and
parasitics, shows where the 0.31 ns goes. Every gate is 3% to 6% slower with
revision 0.1.4, whose input capacitance ranges put the late path at the top
of each range. The capture clock comes 0.03 ns earlier, timed at the bottom::

                                  revision 0.1.3   revision 0.1.4
   launch clock at the flop           2.423 ns         2.454 ns
   data path, 27 gates                6.222 ns         6.498 ns
   capture clock at the flop          2.159 ns         2.127 ns
   library setup time                 0.323 ns         0.325 ns
   slack                             +0.071 ns        -0.238 ns

The data path is the phase accumulator's three-term sum, mapped as a carry
chain of 25 ``nand3`` gates.

Run correlate_3_1: the ECO stage without pin swaps
--------------------------------------------------

Release 3.0's last ECO stage began at -0.237 ns on the extraction of the stage
before it and ended at -0.009 ns with 27 pin swaps and 2 resized cells. The
sign-off read -0.238 ns on its result. To find where the flow's view parted
from the sign-off's, release 3.0's ``11_eco.odb`` and its extraction were run
through the ECO stage of commit ``fe87b0e`` (``flow/eco_clock.tcl``), which
repairs without pin swaps, and the result was timed by the sign-off's timing
group::

   without pin swaps   0* ...  -0.237 ...  19 | u_lms_equalizer.output_q\[21\]_reg/D
                    final ... 17 resized, 0 swaps ...  -0.217 ...  14 | u_carrier_loop.octant\[2\]_reg/D
   sign-off            fail setup/func/slow_1p08V_125C: -0.21316 ns ... 11 of 15999 endpoints miss, by 0.8685 ns

``scripts/correlate_endpoints.py`` then set the stage's own table beside the
sign-off's, endpoint by endpoint::

   slow setup: 50 endpoints compared, largest gap +0.021 ns, 1 over 0.020 ns
     worst sign-off slack -0.213 ns, worst flow slack -0.217 ns
     +0.021 ns  flow +0.023  sign-off +0.002  u_lms_equalizer.output_q[21]_reg/D
   slow hold: 51 endpoints compared, largest gap +0.000 ns, 0 over 0.020 ns
   fast setup: 50 endpoints compared, largest gap +0.004 ns, 0 over 0.020 ns
   fast hold: 50 endpoints compared, largest gap +0.000 ns, 0 over 0.020 ns

.. list-table:: Release 3.0's last ECO stage, its own view against the sign-off
   :header-rows: 1

   * - Stage
     - Flow's view at the end of repair
     - Sign-off after routing
     - Gap
   * - with pin swaps (release 3.0)
     - -0.009 ns
     - -0.238 ns
     - 0.229 ns
   * - without pin swaps (``fe87b0e``)
     - -0.217 ns
     - -0.213 ns
     - -0.004 ns, largest at one endpoint +0.021 ns

So the pin swaps, and not the library, the extraction or the derates, made
the flow see what the sign-off did not. A fresh session on the swapped
database with the parasitics that the stage had read gave -0.213 ns, so the
gap lived in the repairing session's own timing of its swaps. The ECO stages
now repair without pin swaps and keep a setup guard band of 0.025 ns, the
largest gap found rounded up. ``make correlate`` fails when the last stage's
view exceeds the sign-off's by more than the band in setup or the hold margin
of 0.05 ns in hold. Given the stage's table with every slow setup slack
raised by 0.05 ns, it failed as it should::

   FAIL: slow setup: the flow saw +0.071 ns more than the sign-off, beyond its 0.025 ns band

The stage's table is written after repair and before the changed nets are
routed, so it is the view on which repair stopped, not a view of the routed
result.

Not run
-------

The typical corner was not correlated, since repair does not time it. The tree
and global-route stages time estimated wires with nominal capacitance at both
corners, where the extraction scales the slow corner's by 1.12. They are
judged against their own history rather than the sign-off: release 3.0's
global-route stage read -1.02 ns against -0.74 ns on the first extraction, so
its estimate was already pessimistic.
