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
