Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner with the 5% derate and the 3% setup uncertainty. Before the clock tree
the clocks are ideal, so the hold column there shows the macros' input hold
that the tree and hold repair must still meet. Cells are the synthesized count
with ABC's buffers, and area is the standard-cell area after the scan swap.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
     - Record
   * - synth_1
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 80,892
     - 1.08 [1]_
     - :doc:`synth_1`
   * - place_1
     - placement
     - -3.853
     - -358.2
     - -0.646
     - n/a
     - n/a
     - 80,333
     - 1.11
     - :doc:`place_1`
   * - place_2
     - placement
     - -0.440
     - -4.12
     - -0.651
     - n/a
     - n/a
     - 65,328
     - 1.00
     - :doc:`place_2`
   * - place_3
     - placement
     - +0.058
     - 0
     - -0.652
     - n/a
     - n/a
     - 65,424
     - 1.01
     - :doc:`place_2`
   * - route_1
     - global route
     - -0.17
     - -2.14
     - +0.03
     - 0
     - n/a
     - 65,424
     - 1.01
     - :doc:`route_1`
   * - route_1
     - detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router, 6 antenna
     - 65,424
     - 1.01
     - :doc:`route_1`

   * - route_2
     - GDS and views
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router, 0 antenna
     - 65,424
     - 1.01
     - :doc:`route_2`
   * - place_4
     - placement
     - -0.567
     - -2.779
     - -0.648
     - n/a
     - n/a
     - 65,563
     - 1.01
     - :doc:`route_3`
   * - route_3
     - global route
     - -0.32
     - -5.46
     - +0.04
     - 0
     - n/a
     - 65,563
     - 1.01
     - :doc:`route_3`
   * - route_3
     - ECO and full sign-off
     - met
     - 0
     - met
     - 0
     - 0 router, 0 antenna, DRC passes without the extra rule sets
     - 65,563
     - 1.01
     - :doc:`route_3`
   * - route_4
     - placement
     - -0.292
     - -0.486
     - -0.646
     - n/a
     - n/a
     - 65,578
     - 1.00
     - :doc:`route_4`
   * - route_4
     - global route
     - -0.18
     - -0.92
     - +0.03
     - 0
     - n/a
     - 65,578
     - 1.00
     - :doc:`route_4`
   * - route_4
     - first ECO pass, full sign-off
     - +0.148
     - 0
     - -0.205
     - 0
     - 0 router, 0 antenna, DRC passes without the extra rule sets
     - 65,578
     - 1.00
     - :doc:`route_4`
   * - route_4
     - second ECO pass, full sign-off
     - +0.162
     - 0
     - +0.063
     - 0
     - 0 router, 0 antenna, DRC passes without the extra rule sets
     - 65,578
     - 1.00
     - :doc:`route_4`
   * - eco_1
     - ECO trial 1 on route_4, one pass
     - +0.07
     - 0
     - -0.094
     - 0
     - 0 router, 0 antenna; four trunk nets cut
     - 65,578
     - 1.00
     - :doc:`eco_1`
   * - eco_1
     - ECO trial 2 on route_4, two passes
     - +0.140
     - 0
     - +0.071
     - 0
     - 0 router, 0 antenna
     - 65,578
     - 1.00
     - :doc:`eco_1`
   * - route_5
     - placement
     - +0.030
     - 0
     - -0.645
     - n/a
     - n/a
     - 64,546
     - 1.00
     - :doc:`route_5`
   * - route_5
     - global route
     - -0.19
     - -0.98
     - +0.03
     - 0
     - n/a
     - 64,546
     - 1.00
     - :doc:`route_5`
   * - route_5
     - detailed route, extracted
     - -0.33
     - -1.64
     - -0.07
     - 0
     - 0 router, 0 antenna
     - 64,546
     - 1.00
     - :doc:`route_5`
   * - route_5
     - second ECO pass, own checks
     - met
     - 0
     - met
     - 0
     - 0 router, 0 antenna; clock insertion 2.772 ns over 2.7
     - 64,546
     - 1.00
     - :doc:`route_5`
   * - route_5
     - clock ECO, full sign-off and release bars
     - +0.213
     - 0
     - +0.011
     - 0
     - 0 router, 0 antenna, DRC passes without the extra rule sets
     - 64,546
     - 1.00
     - :doc:`route_5`
   * - release_1
     - clock ECO, release 1.0 under the release bars
     - +0.213
     - 0
     - +0.065
     - 0
     - 0 router, 0 antenna, DRC passes without the extra rule sets
     - 64,546
     - 1.00
     - :doc:`release_1`
   * - evm_limit_1
     - trial of release 1.1's ECO on release_1's database, no DRC or LVS
     - +0.213
     - 0
     - +0.062
     - 0
     - 0 router, 0 antenna
     - 64,910 [2]_
     - 1.00
     - :doc:`evm_limit_1`
   * - release_1_1
     - release 1.1, the EVM limit ECO, under the release bars
     - +0.213
     - 0
     - +0.063
     - 0
     - 0 router, 0 antenna, DRC passes without the extra rule sets
     - 64,286 [2]_
     - 1.00
     - :doc:`release_1_1`
   * - power_1_1
     - measurement of release_1_1's sign-off power, no flow
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`power_1_1`
   * - trial_1
     - release 2.0's RTL to the tree stage, stopped in global routing
     - -1.961
     - n/a
     - n/a
     - n/a
     - n/a
     - 64,535
     - 1.00
     - :doc:`trial_1`
   * - release_2_0
     - release 2.0 under the release bars (built as trial_2)
     - +0.147
     - 0
     - +0.056
     - 0
     - 0 router, 0 antenna, DRC passes without the extra rule sets
     - 64,537
     - 1.00
     - :doc:`release_2_0`
   * - eco_2_1_a to h
     - release 2.1's ECO stage on release 2.0's database; a to g stopped at the antenna check
     - +0.147 (f)
     - 0 (f)
     - +0.056 (f)
     - 0
     - 0 router; antenna 14, 15, 2, 1, 1 and 0 nets
     - 64,684 [3]_
     - 1.00
     - :doc:`eco_2_1`
   * - release_2_1
     - release 2.1 under the release bars: release 2.0's base rebuilt, the metal-only ECO, views, own checks
     - +0.147
     - 0
     - +0.056
     - 0
     - 0 router, 0 antenna, 0 DRC
     - 64,684 [3]_
     - 1.00
     - :doc:`release_2_1`

   * - release_2_1 rebuilt
     - ``make release-2.1`` from a clone of ``e133666``, to its sign-off
     - +0.147
     - 0
     - +0.056
     - 0
     - 0 router, 0 antenna, 0 DRC
     - 64,684 [3]_
     - 1.00
     - :doc:`release_3_0`
   * - measure_3_0
     - release 2.1's RTL at 7.407 ns, through the tree
     - -1.10 (tree), -1.07 without rebuffers
     - -27.1, -17.7
     - n/a
     - n/a
     - n/a
     - 64,693
     - n/a
     - :doc:`measure_3_0`
   * - try_1
     - release 3.0's first RTL, through the tree
     - -1.69, -0.73 without rebuffers
     - -48.8, -13.3
     - n/a
     - n/a
     - n/a
     - 68,536
     - n/a
     - :doc:`measure_3_0`
   * - try_2
     - prefix adders in the fitter and carrier, through the tree
     - -0.22
     - -1.90
     - +0.04
     - n/a
     - n/a
     - 69,342
     - n/a
     - :doc:`measure_3_0`
   * - try_3
     - release 3.0 with the matched filter's adders; stopped in global route
     - -0.371 (global route)
     - -18.1
     - n/a
     - 0
     - n/a
     - 69,168
     - 1.03
     - :doc:`release_3_0`
   * - clock_wires
     - trial ECOs on release 2.0's and release 3.0's databases
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router, 0 antenna
     - n/a
     - n/a
     - :doc:`clock_wires`
   * - release_3_0
     - release 3.0 under the release bars, from a clean clone
     - +0.012
     - 0
     - +0.068
     - 0
     - 0 router, 0 antenna, 0 DRC
     - 69,136
     - 1.03
     - :doc:`release_3_0`
   * - measure_3_1
     - release 3.0's routed database timed on the kit's Liberty revision 0.1.4
     - -0.238
     - -1.102
     - +0.050
     - 0
     - n/a
     - 69,136
     - 1.03
     - :doc:`measure_3_1`
   * - correlate_3_1
     - release 3.0's last ECO stage again without pin swaps, and the sign-off's timing of its result
     - -0.213
     - -0.869
     - +0.050
     - 0
     - n/a
     - 69,136
     - 1.03
     - :doc:`measure_3_1`
   * - adders_1
     - the carrier loop's prefix adders, through global route
     - -0.275 after the tree, -0.854 at global route
     - -0.71, -40.7
     - n/a
     - 0
     - n/a
     - 69,236
     - n/a
     - :doc:`trial_3_1`
   * - adders_2
     - Kogge-Stone carry trees kept through mapping, stopped in the scan stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 71,246
     - n/a
     - :doc:`trial_3_1`
   * - adders_3
     - Brent-Kung carry trees, stopped in placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 69,043
     - n/a
     - :doc:`trial_3_1`
   * - candidate_3_1
     - the first release run of release 3.1, stopped in the first ECO stage
     - -0.147 routed, -0.050 after the first repair
     - -0.20
     - -0.01 routed
     - 0
     - 0 router
     - 69,043
     - n/a
     - :doc:`candidate_3_1`
   * - release_3_1
     - release 3.1's release run, stopped in the clock ECO stage on a tool error
     - -0.425 after two ECO stages
     - -3.4
     - +0.039 (fast, a scan port)
     - 0
     - 0 router
     - 69,221
     - n/a
     - :doc:`release_3_1`
   * - channels_1
     - the SRAM channels blocked, failed in detailed placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 69,221
     - n/a
     - :doc:`trial_3_1`
   * - channels_2
     - the equalizer's registers in a region over the logic band, stopped in global placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 69,221
     - n/a
     - :doc:`trial_3_1`
   * - buffer_1
     - the symbol buffer moved into the logic band, through placement
     - -0.442 (placement)
     - -5.54
     - n/a
     - n/a
     - n/a
     - 69,221
     - n/a
     - :doc:`trial_3_1`
   * - c50
     - east channels and the strip blocked, stopped in global route
     - -0.309 (placement)
     - -1.98
     - n/a
     - not cleared
     - n/a
     - 69,221
     - n/a
     - :doc:`trial_3_1`
   * - ta
     - as c50 at 65% density, stopped at placement
     - -1.105 (placement)
     - -23.69
     - n/a
     - n/a
     - n/a
     - 69,221
     - n/a
     - :doc:`trial_3_1`
   * - tb
     - no blockage at 65% density, stopped in the tree stage
     - -0.190 (placement)
     - -1.19
     - n/a
     - n/a
     - n/a
     - 69,221
     - n/a
     - :doc:`trial_3_1`
   * - tc
     - as c50 at 70% density, stopped at placement
     - -2.614 (placement)
     - -24.43
     - n/a
     - n/a
     - n/a
     - 69,221
     - n/a
     - :doc:`trial_3_1`
   * - td
     - east blockage at 60% density, stopped in global route
     - -0.594 (placement)
     - -6.64
     - n/a
     - not cleared
     - n/a
     - 69,221
     - n/a
     - :doc:`trial_3_1`
   * - te
     - east blockage at 65% density, through global route
     - -0.679 (global route)
     - -54.0
     - n/a
     - 0
     - n/a
     - 69,221
     - n/a
     - :doc:`trial_3_1`
   * - release_3_1b
     - the third attempt at 135 MHz on revision 0.1.4, east blockage and 65% density, through the sign-off
     - -0.400 (sign-off)
     - -3.38
     - -0.030 (fast)
     - 0
     - 0
     - 69,212
     - 1.228
     - :doc:`release_3_1b`
   * - tf
     - east pin channel's middle blocked, at placement
     - -0.720 (placement)
     - -15.24
     - n/a
     - n/a
     - n/a
     - 69,221
     - n/a
     - :doc:`trial_3_1`
   * - tg
     - 70% density, at placement
     - -0.683 (placement)
     - -5.35
     - n/a
     - n/a
     - n/a
     - 69,221
     - n/a
     - :doc:`trial_3_1`
   * - th
     - stranded cells moved to their nets' centre, at placement
     - -0.445 (placement)
     - -8.41
     - n/a
     - n/a
     - n/a
     - 69,221
     - n/a
     - :doc:`trial_3_1`
   * - ti
     - the equalizer's cells in a placement region, at placement
     - -0.235 (placement)
     - -1.26
     - n/a
     - n/a
     - n/a
     - 69,221
     - n/a
     - :doc:`trial_3_1`
   * - tj
     - the equalizer's cells in a power-domain group, stopped in global placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 69,221
     - n/a
     - :doc:`trial_3_1`
   * - tk
     - the equalizer's cells moved down and placed again, at placement
     - -3.006 (placement)
     - -110.93
     - n/a
     - n/a
     - n/a
     - 69,221
     - n/a
     - :doc:`trial_3_1`
   * - release_3_1c
     - release 3.1's release run, through the sign-off, 135 MHz setup pending
     - -0.291 (sign-off)
     - -1.88
     - +0.050 (fast)
     - 0
     - 0
     - 69,212
     - 1.225
     - :doc:`release_3_1c`
   * - skew_1
     - the clock ECO stage alone on release_3_1c's database, useful skew within 0.55 ns of the earliest pin, extracted
     - -0.140 (project's timing)
     - n/a
     - n/a
     - 0
     - 0
     - 69,212
     - n/a
     - :doc:`trial_3_1`
   * - skew_2
     - as skew_1, within 0.58 ns, through the sign-off's timing group
     - -0.052 (sign-off)
     - -0.16
     - +0.050 (fast)
     - 0
     - 0
     - 69,212
     - n/a
     - :doc:`trial_3_1`
   * - skew_3, skew_4
     - as skew_2 with buffers on slow edges, through the sign-off's timing group
     - +0.043 (sign-off)
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 69,212
     - 1.225
     - :doc:`trial_3_1`
   * - release_3_1d
     - release 3.1's release run, SIGNOFF PASS
     - +0.043 (sign-off)
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 69,212
     - 1.225
     - :doc:`release_3_1d`
   * - layout_3_2a
     - release 3.2's first run from synthesis, stopped in global route
     - -0.49 (tree stage)
     - n/a
     - +0.04 (tree stage)
     - n/a
     - n/a
     - 69,941
     - n/a
     - :doc:`layout_3_2`
   * - layout_3_2b
     - release 3.2's second run from synthesis, global route failed
     - -0.02 (tree stage)
     - n/a
     - +0.03 (tree stage)
     - 244 after four rounds
     - n/a
     - 70,215
     - n/a
     - :doc:`layout_3_2`
   * - layout_3_2c
     - release 3.2 at 65% placement density, six threads, SIGNOFF PASS as a record run
     - +0.028 (sign-off)
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 70,206
     - 1.247
     - :doc:`layout_3_2`
   * - layout_3_2d
     - release 3.2 at 62% placement density, six threads, stopped in global route
     - n/a
     - n/a
     - n/a
     - overflow
     - n/a
     - n/a
     - n/a
     - :doc:`layout_3_2`
   * - release_3_2
     - release 3.2's release run, ``make release`` of ``bc8d4bf`` at six threads, SIGNOFF PASS, own utilization check failed
     - +0.028 (sign-off)
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 70,206
     - 1.247
     - :doc:`release_3_2`
   * - bench_3_2
     - function checks of ``706cf41`` on release_3_2's database, bench, coverage, mutants 29 of 30, faults 13 of 13, gate-level simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 70,206
     - 1.247
     - :doc:`release_3_2`
   * - layout_3_3
     - release 3.3 from synthesis at six threads, record run, SIGNOFF PASS, own checks passed
     - +0.025 (sign-off)
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 69,662
     - 1.214
     - :doc:`layout_3_3`
   * - layout_3_4
     - release 3.4 from synthesis at six threads, clock ECO stage run again, record run, SIGNOFF PASS, own utilization check failed
     - +0.023 (sign-off)
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 70,365
     - 1.225
     - :doc:`layout_3_4`

.. [1] before the scan swap
.. [2] the patched RTL's synthesis, the ECO's equivalence reference; the layout keeps release 1.0's cells
.. [3] release 2.1's synthesis, the ECO's equivalence reference; the layout keeps release 2.0's cells
