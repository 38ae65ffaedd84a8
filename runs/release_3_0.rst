Run release_3_0
===============

Run ``release_3_0`` built release 3.0 in a clean clone of commit ``8e9c98a``,
with the locked limits beside it, an empty build folder and an empty ``HOME``,
at eight threads on seven cores (``taskset -c 0-6``) of a machine that ran
``make release-2.0`` and other work beside it. It started at 08:56 with
``make gds review-timing picture views``. Before its global-route stage
began, the clone took commit ``8129b77``, whose global-route stage repairs
without rebuffering (run try_3 below). No stage before it reads that script,
and the commits after it change no input of any stage, so the build equals one
of the commit that the README names.

Run try_3
---------

Run try_3 was the same build of commit ``ad3cd0c`` in a clone of its own, on
the machine's other cores. Its tree stage ended at -0.01 ns (total -0.02 ns).
Its global-route stage read -1.307 ns over 774 endpoints on the global route's
parasitics, repaired to -0.371 ns with 1,272 rebuffers, and then crashed when
it took out the 375 that stood in chains::

   [INFO FLW-0040] 375 rebuffers in chains removed
   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    6# rsz::Resizer::removeBuffers(...)

The global router keeps its own record of every net, which the removal of a
buffer on a globally routed net breaks. The tree stage, which runs before any
global route, took out its chains without fault. The global-route stage now
repairs without rebuffering, so it makes no chain to take out.

Stages
------

.. list-table:: Stages of ``release_3_0``
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
     - Worst setup, slow corner
   * - synthesis
     - 09:00
     - 4
     - 69,145 cells, 65,011 without ABC's buffers, starting utilization 52.8%
   * - floorplan, grid, placement, scan
     - 09:05
     - 5
     - 651 spare cells placed
   * - tree
     - 09:11
     - 6
     - -0.08 ns on estimated parasitics, total -0.17 ns, 95 chained rebuffers taken out
   * - global route
     - 09:22
     - 11
     - -1.02 ns on the global route's parasitics, total -49.5 ns, no overflow
   * - detailed route and fill
     - 10:12
     - 50
     - no marker; two antenna rounds (166 nets, then 8)
   * - first ECO (``10_eco``)
     - 10:32
     - 20
     - -0.738 ns extracted, repaired to -0.042 ns over 48 endpoints
   * - second ECO (``11_eco``)
     - 10:49
     - 17
     - -0.24 ns extracted, total -1.44 ns, repaired to -0.010 ns
   * - clock ECO (``12_eco``)
     - 11:04
     - 15
     - repaired to -0.009 ns over 14 endpoints, one clock pin buffered

The tree estimated ``clk_core`` at 2.030 to 2.446 ns (skew 0.416 ns), with the
symbol buffer's macro at the early end by design, ``clk_axi`` at 2.268 to
2.450 ns and ``clk_sample`` at 1.319 to 1.593 ns.

Every ECO stage ended on the same endpoint, the MSB of the carrier loop's
frequency register::

   Startpoint: u_carrier_loop.integral_step[0]_reg
   Endpoint: u_carrier_loop.frequency[31]_reg
        2.456 ^ u_carrier_loop.integral_step[0]_reg/CLK (sg13g2_sdfrbpq_2)
        2.902 ^ u_carrier_loop.integral_step[0]_reg/Q (sg13g2_sdfrbpq_2)
        ... 30 NAND3 and NAND2 cells in series ...
        9.179 ^ u_carrier_loop.frequency[31]_reg/D (sg13g2_sdfrbpq_1)
        9.434 ^ u_carrier_loop.frequency[31]_reg/CLK
       -0.073 slack (VIOLATED), on the first ECO's parasitics

It is the loop filter's 32-bit integrator sum, ``frequency + integral_step``,
mapped as a carry chain inside ``carrier_loop``, one of the sums that release
3.0 did not move into a prefix adder. Its capture clock also arrives 0.43 ns
before its launch clock.

.. image:: release_3_0.png
   :width: 480

Sign-off
--------

The build ended at 11:16 with its views, the review timing and the picture.
A sign-off run with ``--record`` on it, from 11:05 to 11:47, wrote release
3.0's figures into ``runs/signoff.csv`` and passed every check but one::

   PASS  slack        39 of 39 items passed, 426 s
   PASS  power        5 of 5 items passed, 746 s
   PASS  lvs          11 of 11 items passed, 1553 s
   PASS  drc          3 of 3 items passed, 1656 s
   PASS  rtl          7 of 7 items passed, 2123 s
   FAIL  faults       4 of 7 items passed, 363 s
           error adder_drops_carry: tests/faults/adder_drops_carry.patch must say in its first lines that it is a deliberate test bug
           fail gate_misses_launch: the command exited with 0 and printed 'traces differ'
           fail fitter_stops_after_abort: the command exited with 0 and printed 'traces differ'
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL qam_analyzer (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

Two faults passed their port comparison because ``make check-port-trace``
piped the script's report through ``tee``, which dropped the script's exit
status. The comparison found the differences, but the target's only other
test, that no accepted difference was counted, passed. The target now runs
with ``pipefail``, and the adder fault's patch names itself a deliberate test
bug (commit ``0fc1a50``, with the recorded figures). Neither file is an input
of any stage.

The release run then ran ``make release`` in the same clone, after it took
commit ``0fc1a50``, from 11:51 to 12:28. No stage ran again, since no input
of any stage had changed, so it equals a clean run of that commit. It ended::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        39 of 39 items passed
   PASS  faults       7 of 7 items passed, 307 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS qam_analyzer: 31 passed; not applicable: frozen, rebuilt, levels
   own checks exit 0, signoff exit 0

The own checks gave ``clk_core`` an insertion delay of 2.593 ns and a skew of
0.475 ns (``clk_axi`` 0.279 ns, ``clk_sample`` 0.359 ns) at the slow corner,
flushed every chain over 2,450 cycles, found the abstract equal to release
2.1's, the timing models optimistic nowhere (the largest pessimism 0.009 ns),
and the port comparison with release 2.1 equal in 20 of 20 runs.

.. list-table:: Release 3.0 against release 2.1
   :header-rows: 1

   * - Figure
     - ``release_2_1`` at 8.51 ns
     - ``release_3_0`` at 7.407 ns
   * - worst setup, slow corner
     - +0.147 ns
     - +0.012 ns
   * - worst hold, fast corner
     - +0.056 ns
     - +0.068 ns
   * - power at the workload
     - 34.88 mW
     - 39.96 mW
   * - static IR drop
     - 0.192%
     - 0.147%
   * - synthesized cells
     - 64,684
     - 69,136
   * - wire length
     - 3.85 m
     - 4.05 m

Not checked: the kit's Liberty revision 0.1.4 gives -0.238 ns of setup (README,
Known misses), and DRC ran without the deck's extra rule sets and density
rules.

Release 2.1 rebuilt
-------------------

``make release-2.1`` ran once to the end, in a clone of commit ``e133666``
under ``build/releases/2.1``, from 06:35 to 09:36 at eight threads on seven
cores beside the work above. It rebuilt release 2.0's base inside, the
metal-only ECO on it and the views, and its own release target ended::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS qam_analyzer: 31 passed; not applicable: lock, rebuilt, levels
   own checks exit 0, signoff exit 0

Its check of release 2.0's base passed that release's record, 14 of 14. The
lock check does not apply in the clone, which has no locked limits beside it.
Every recorded figure equals run ``release_2_1``'s to the precision of
``runs/signoff.csv``: setup +0.146599 ns, hold +0.056453 ns, 34.8792 mW,
64,684 cells and 16,428 cycles. ``make measure-2.1`` then timed its routed
database at release 3.0's clocks (:doc:`../doc/specification`, Release 3.0).

Release 2.0 rebuilt
-------------------

``make release-2.0`` ran once to the end, in a clone of commit ``d051faf``,
from 09:04 to 12:16 at eight threads on seven cores beside the work above, and
at the lowest priority from 11:53, while release 3.0's release run used the
machine. Its release target ended::

   PASS  faults       5 of 5 items passed, 365 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS qam_analyzer: 30 passed; not applicable: lock, frozen, rebuilt, levels
   own checks exit 0, signoff exit 0

The two faults that had failed in the extracted tree of the earlier rebuild,
which read release 1.1's RTL from the history, pass in the clone.
