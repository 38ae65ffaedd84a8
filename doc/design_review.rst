Design review
=============

The plan was reviewed against the requirements before design work started,
and again later from a second reading of the plan (rows S1 to S6). Rows A1 to
A5 are changes of the architecture made during the design, reviewed the same
way, and rows A6 to A8 are findings of the review of A5. Rows E1 to E5 come
from the review of release 1.1's EVM limit test (:doc:`interface`, EVM limit
test), which was given the requirements, the specification and the RTL patch
and worked its requests, resets and timing against DONE cycle by cycle, and
from the bench written for it. Rows G1 to G21 come from the review of release
2.0's clock gating (:doc:`specification`, Power), which was given the
requirements, the specification with the power budget and the RTL changes,
and tried to break the gating with directed simulations of its own that ran
the gated RTL in lockstep beside the ungated one. Rows D2 to D5 and R1 are the
findings of release 1.1's review that release 2.0 closes. Rows M1 to M10 come
from the review of release 2.1's metal-only ECO, which was given the
requirements, the specification of the change, the gate list and the spare
map of a trial run, and worked the patch against release 2.1's synthesized
netlist, the trial's routed database and release 2.0's extracted views. Rows T1
to T13 come from the review of release 3.0's retiming, which was given the
requirements, the specification with the timing budget (:doc:`specification`,
Release 3.0) and the RTL changes, and tried to break the two-cycle read and the
retimed units with a formal proof, a slow memory model of its own in
simulation and placed netlists of its own. Rows V1 and V2 are the two items
that release 2.1 left open. Rows L1 to L11 come from the review of release 3.1,
which was given the requirements, the specification with the correlation and
the budget (:doc:`specification`, Release 3.1) and the RTL and flow changes,
and tried to break them with an equivalence proof of the new carrier loop,
timing sessions of its own on release 3.0's routed database and on release
3.1's first placement and tree, and a power estimate. Rows W1 to W4 are the
items that release 3.0 left open. Rows X1 to X4 are the project's own findings
on the database of run ``release_3_1c``. Rows Y1 to Y6 are faults of release
3.1's function at its ports and what their repair needed in the checks.
Release 3.3 completes the repair of rows Y3 and Y4. Rows Y7 and Y8 are faults
of release 3.3 found by wider probes of its model, which release 3.4 repairs.
Their repairs keep the chain, its order, the four passes and every latency, so
they did not change the architecture and had no review of their own. Each finding below has its
failing case, its severity, the fix that the specification now carries, and the
test or run that covers it. Bench runs are named as in :doc:`testbench`, model
checks as in :doc:`spec_model`. Path figures come from
``flow/review_timing.tcl`` on the extracted layout (``make review-timing``).

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A carrier offset of 1e-4 cycles per symbol leaves each pass 18 degrees off, so 256-QAM corner points are sliced wrongly.
     - high
     - Each seam hands both loops on to the next pass. Up to release 3.2 both NCO phases were rewound by the pass's count times the frequency word. From release 3.3 passes alternate in direction, the timing loop continues its grid mirrored about the record's end, and the carrier loop keeps its phase and turns its word (:doc:`spec_front` and :doc:`spec_back`, Pass seams).
     - model check ``offsets_r1``; bench run ``test=offsets``
   * - R2
     - Symbols built across the seam enter the fit, so an EVM of 1% reads near 17%.
     - high
     - Only whole-window symbols are stored and measured, their count is reported, and updates wait for the equalizer's delay line too.
     - model check of the counts at 13, 17 and 25 taps; SYMBOL_COUNT in every bench run
   * - R3
     - Stalling a read on each short strobe interval makes the pass length depend on the signal and passes 16,500 cycles.
     - medium
     - A six-entry queue after the interpolator feeds the filter in fixed slots, and reads stall only when it is full.
     - bench run ``test=workload`` (``FIGURE pass_cycles``)
   * - R4
     - With ``sym_tready`` low the fitter never finishes and no interrupt arrives.
     - medium
     - The fitter's read-back never waits; the stream has its own lower-priority read address and a two-word skid buffer.
     - bench run ``test=backpressure``
   * - R5
     - A tap update with products and add in one stage needs about 9.8 ns against 8.51 ns.
     - medium
     - The update takes two stages, and slicer and error share one cycle.
     - routed slack at the slow corner, run ``route_5``: +0.331 ns into the update products and +2.401 ns into the taps; the loop assertion
   * - R6
     - 41 multipliers put the count past 33,000 before any control.
     - medium
     - 32 multipliers; each unit has a cell budget; ``TAPS`` is set after the first synthesis.
     - first synthesis record under ``runs/``
   * - R7
     - The lag of ``clk_axi`` behind ``clk_core`` comes straight off every hold check between the two clocks.
     - medium
     - The lag window is source latency in the constraints, and both trees are built to the same insertion.
     - hold between the two clocks with the 0.19 to 0.40 ns lag of ``clk_axi`` as source latency, run ``route_5``: ``clk_core`` to ``clk_axi`` +0.817 ns slow and +0.053 ns fast, ``clk_axi`` to ``clk_core`` +0.430 ns slow and +0.169 ns fast
   * - R8
     - A re-arm or a reset of the sample domain alone can report a complete record that was never written.
     - medium
     - Arm and done cross as a level handshake that a reset of either domain drops; RECORD is cleared at arm; the Gray pointer only reports fill.
     - bench run ``test=capture``
   * - R9
     - ``rst_axi_n`` alone during an armed capture changes the trigger compare bits, so a false trigger can fire.
     - medium
     - The settings are held in ``clk_core`` registers from the accepted arm and copied into ``clk_sample`` registers at the synchronized arm.
     - bench run ``test=capture``
   * - R10
     - ``irq`` launched from a ``clk_core`` flop has 0.91 ns to its port before uncertainty.
     - low
     - Every AXI4-Lite and ``irq`` port path starts or ends at a ``clk_axi`` flop.
     - port timing in ``func``, run ``release_1``: AXI inputs +5.271 ns setup (slow) and +0.149 ns hold (fast, sign-off ``slack``), AXI outputs and ``irq`` +7.075 ns setup (slow) and +0.179 ns hold (fast)
   * - R11
     - A one-cycle event between ``clk_core`` and ``clk_axi`` is lost or seen twice.
     - low
     - Events travel as toggles held until acknowledged.
     - bench runs ``test=axi`` and ``test=phases``
   * - S1
     - Asynchronous assertion of ``rst_core_n`` changes core flops inside the setup window of the ``clk_axi`` flops that read them.
     - medium
     - Flops that the other domain reads are cleared synchronously from a reset synchronized in assertion and release.
     - bench run ``test=resets``
   * - S2
     - Arming during a measurement overwrites the record being measured.
     - high
     - ARM is refused while BUSY, and START is refused while ARMED.
     - bench runs ``test=axi``, ``test=capture``
   * - S3
     - After a capture aborted by ``rst_core_n``, the next record is stored rotated by the stale write pointer.
     - medium
     - The banks are addressed by a sample index cleared at every capture start; the Gray pointer only reports fill.
     - bench run ``test=capture``
   * - S4
     - The decision-directed carrier loop locks 256-QAM at about 36.4 degrees.
     - high
     - Pass 1 acquires with a detector on near-corner symbols only, with quadrant decisions, then switches to full decisions.
     - model check of the start-phase sweep; bench run ``test=phase_start``
   * - S5
     - A TRIGGER write just after ARM reaches the sample domain's copy.
     - medium
     - The settings are copied into ``clk_core`` holding registers when ARM is accepted and held until the sample domain acknowledges.
     - bench run ``test=capture``
   * - S6
     - An empty interpolator queue skips a four-cycle slot and swaps the on-time and mid-symbol samples downstream.
     - medium
     - Samples are released only in symbol pairs; a slot without a pair is skipped whole and nothing downstream advances.
     - bench run ``test=slow_rate``; the front unit test at 8.02 samples per symbol
   * - A1
     - The plan's four-entry queue overflows: the interpolator holds up to three samples in flight, and four passes take 24,587 cycles.
     - medium
     - Six entries, derived in the front end's specification.
     - bench runs ``test=workload`` and ``test=slow_rate``; front unit test
   * - A2
     - Tracking the carrier on equalized symbols in passes 3 and 4 adds a path of 16 cycles or more, beyond the requirements' eight.
     - medium
     - ``CARRIER_TRACK`` resets to 0; with it clear the eight-cycle loop holds in every pass. The bit stays for multipath channels.
     - replaced by A5
   * - A3
     - A 16 x 16 multiplier costs about 1,086 cells here, not 600, so the block cannot come near 33,000 cells.
     - medium
     - Booth and Han-Carlson mapping, ``TAPS`` = 13, and the planned size corrected to the measured count.
     - runs ``synth_1`` and ``place_2``
   * - A4
     - ``DONE`` always reaches ``clk_axi`` on the same phase, so the bench cannot end a measurement on the other phase.
     - low
     - None needed: the toggle handshake takes either phase, and CAPTURED arrives on both.
     - bench run ``test=phases`` (limit listed in :doc:`testbench`)
   * - A5
     - Loop of 16 cycles with ``CARRIER_TRACK`` set: the generated cases set the bit, so passes 3 and 4 of every measurement track through the equalizer, beyond the requirements' eight cycles.
     - high
     - The loop tracks on its own full decisions in passes 3 and 4, and the equalizer adapts in pass 4 too and takes up the residual phase. Bit 5 of MODE is reserved and reads 0. Multipath accuracy falls, as :doc:`spec_back` lists.
     - the 8-cycle assertion in ``carrier_loop``, active in every pass of every bench run; model sweep ``tests/unit/back_acquisition.py``, whose echo case fails above 6% EVM against the design's worst 5.70% (release 3.2's back end read 18.0%); bench case ``phase_45``
   * - A6
     - TIMING_GAIN resets to 0x0003_6968, set for symbols of 4,000 rms, while the symbols at the reference model's slicer scale are 5,800 to 6,700 rms. A measurement with the register untouched runs the timing loop at 2.6 times its gain, and ``phase_45.0`` read 3.1% EVM against 2.9%.
     - medium
     - The reset value is 0x0003_5857, and :doc:`interface` gives the rule for other levels. The model's register words equal the reset value at every order.
     - model check ``phase_45.0``; every bench case, whose TIMING_GAIN word is the reset value
   * - A7
     - ``count_taps_13`` and ``count_taps_25`` store 498 and 492 symbols against 497 and 491.
     - low
     - None in the design. The workload record's last symbol lies on the 4,088-sample boundary of the last pair, and the pass-4 pairs end 0.005 and 0.013 samples before it, so a correct timing estimate gives either count.
     - the two model checks, kept as listed misses
   * - A8
     - No case sits at the edge of the accepted level range, 10% above the slicer grid, where the loop's decisions ahead of the equalizer start to fail.
     - low
     - Generated case ``level_edge`` at 10%, and the sweep's 64-QAM records at 10% (limit 3%) and 20% above the grid, as :doc:`spec_back` lists.
     - model check ``bounds_level_edge``; model sweep ``tests/unit/back_acquisition.py``
   * - A9
     - The floorplan derives the die from each synthesis, so the outline moved in ``route_4`` after the RTL freeze that fixes it.
     - medium
     - The die is 2,530.65 x 1,687.10 um as constants in ``flow/floorplan.tcl``, with the derivation in :doc:`specification`. The utilization check holds the starting utilization of each synthesis to 52% within a point.
     - ``make check-utilization``; sign-off goal ``die_area_um2``; run ``route_5``
   * - A10
     - The ECO destroys every wire and routes the whole block again, about 40 minutes a pass, so the block cannot take a metal-only change.
     - medium
     - The ECO keeps the wires of unchanged nets and routes again only the changed nets and the clock trunks, whose kept wires the detailed router cut at their buffer pins.
     - run ``eco_1``; sign-off ``parasitics`` of run ``route_5``
   * - E1
     - ``rst_axi_n`` falls within the last four ``clk_core`` cycles before the edge that ends the fit. The core sees the AXI domain's clear only after that edge, so the measurement completes with DONE and STATUS.OVER_LIMIT set, where the first text of the limit test said it was aborted.
     - medium
     - None in the design. :doc:`interface` (Resets) gives the window in both ``clk_axi`` phases, and that the completed measurement is compared with the limit set at START.
     - bench run ``test=resets``, ``rst_axi_n`` on both sides of the window in both phases
   * - E2
     - ``rst_core_n`` clears the core one or two edges after the edge that ends the fit. Whether IRQ_STATUS keeps DONE and OVER_LIMIT, and whether ABORTED is set, depends on the ``clk_axi`` edge that first sees DONE, which the text did not give, and the bench's first version read 0x19 where it expected ABORTED alone.
     - low
     - None in the design. :doc:`interface` (Resets) states the rule by the ``clk_axi`` edges that see DONE and CORE_IN_RESET, a table of the outcomes, and that OVER_LIMIT is never set without DONE.
     - bench run ``test=resets``, six ``rst_core_n`` points in both phases
   * - E3
     - ID reads 0x514D_0001 in both releases, so software cannot tell release 1.1 from 1.0 by it.
     - low
     - Release 2.1 gives ID a new value, which tells it from every earlier release (:doc:`interface`, Registers). Releases 1.1 and 2.0 keep release 1.0's ID, and EVM_LIMIT answers OKAY from release 1.1 on and SLVERR before.
     - bench runs ``test=axi`` (ID, and EVM_LIMIT read and written with OKAY) and ``test=resets`` (ID read through the ``clk_axi`` reset of scan mode)
   * - E4
     - A measurement that stores no symbol reads an EVM of 0 and passes any limit, although the test is said to compare every measurement.
     - low
     - Release 2.1 fails such a measurement under any EVM_LIMIT but 0, with both OVER_LIMIT bits set on the edges of an EVM above the limit (:doc:`interface`, EVM limit test). No register setting stores no symbol, so the case is a guard.
     - own gating bench ``gate_zero``, by a force on the equalizer's store flag (:doc:`testbench`, Release 2.1 checks); fault ``zero_count_passes``
   * - E5
     - The bench raises ``clk_axi`` just after ``clk_core``, so at an edge that both clocks share the RTL simulation lets ``clk_axi`` see what ``clk_core`` wrote on it, while the netlist is timed so that it does not. The two phase columns of the reset table change places on silicon.
     - low
     - :doc:`interface` (Resets) says so, and its rules are stated by the edges that see DONE, which hold in both.
     - none on the netlist: gate simulation does not sweep these points, listed in :doc:`testbench`
   * - G1
     - Two gate levels in series (a unit gate, then a gate that synthesis infers inside the unit) put 3,562 of the 7,197 core registers one gate and one subtree deeper than in release 1.1, whose insertion was 2.678 ns against 2.7 ns. The estimate puts the latest registers near 3.0 to 3.3 ns.
     - high
     - The tree stage places every gate at the middle of its loads before it builds the trees above it, taps the large gates early on the trunk and balances cascaded branches (``flow/cts.tcl``).
     - ``make check-clock-tree`` on ``release_2_0``: 2.619 ns at the slow corner, 81 ps inside the limit, against the tree stage's estimate of 2.606 ns
   * - G2
     - The specification said the 255-cycle tails let a stopped unit's pipelines settle to a free-running clock's values. The interpolator's Horner lanes and the equalizer's tap ring phase do not, and differed at every START in the lockstep runs while the ports matched.
     - medium
     - The specification now gives the real reason, that each such register is loaded before it is read after the launch, a seam or a configuration reload, and derives the tail as a margin.
     - ``make check-port-trace``, assertions at the top level and in ``lms_equalizer``
   * - G3
     - The equalizer stops in the middle of a pass-1 symbol and restarts in pass 3 finishing that stale symbol, 68 cycles before the first pass-3 symbol. Its update cannot write a tap, since the symbol is tagged pass 1.
     - low
     - None in the design.
     - assertion in ``lms_equalizer`` (a tap write only in passes 3 and 4); own gating bench
   * - G4
     - A gate that misses the launch cycle loses the units' clear.
     - high
     - None needed: the launch opens every unit gate.
     - assertion at the top level (no clear to a stopped unit); fault ``gate_misses_launch``
   * - G5
     - A pass seam, or pass 4 held in STREAM_WAIT by a stream that is not taken, stops a unit that the next pass needs.
     - medium
     - None needed: the front units run through every seam and STREAM_WAIT.
     - own gating bench ``gate_stream_wait``; the review's lockstep simulations, not kept in the repository
   * - G6
     - A START accepted just before or after the end of the fitter's tail finds the fitter stopped.
     - medium
     - None needed: the launch opens the fitter's gate.
     - own gating bench ``gate_start_after_done``
   * - G7
     - ``rst_axi_n`` aborts a measurement at any point, and START follows at once.
     - medium
     - None needed.
     - own gating bench ``gate_abort``
   * - G8
     - ``rst_core_n`` alone at any point of a measurement or a tail.
     - medium
     - None needed: reset opens every unit gate.
     - own gating bench ``gate_core_reset``; bench run ``test=resets``
   * - G9
     - ``rst_axi_n`` alone while idle, and ``rst_sample_n`` alone.
     - low
     - None needed.
     - bench runs ``test=resets`` and ``test=reset_sweep``
   * - G10
     - A configuration write inside a tail, in a core reset or during a capture leaves the held copies stale.
     - medium
     - None needed: the copies load one core cycle after every write or reset, and a reload restarts the tails.
     - own gating bench ``gate_config``; assertion at the top level (no reload while BUSY)
   * - G11
     - A measurement that stores no symbol.
     - low
     - None needed.
     - own gating bench ``gate_zero`` where the signal it forces exists in both releases
   * - G12
     - Timing recovery's step requests reach a stopped interpolator, or the estimates latched at the end of pass 4 come from a stopped unit.
     - medium
     - None needed: the four front units share one enable and run until the last pass-4 symbol.
     - ``make check-port-trace`` (PASS_CYCLES and estimates read in every bench run)
   * - G13
     - An ungated register reads a stopped unit's output.
     - low
     - None needed.
     - the review's lockstep simulations, not kept in the repository; assertions at the top level
   * - G14
     - The specification gave synchronous clears as the reason for opening the gates in reset, although the gated units reset asynchronously.
     - low
     - The specification now says the clock runs through a reset as it did in release 1.1.
     - none
   * - G15
     - Scan shift and capture through cascaded gates.
     - medium
     - None needed: every gate takes ``scan_en`` as its test enable, which synthesis asserts.
     - ``make check-scan-shift`` on the routed netlist of ``release_2_0``
   * - G16
     - The unit gates' enables are launched late and captured at gates high in the tree.
     - low
     - None needed: the enables come from flops in ``pass_sequencer`` through a few gates.
     - sign-off setup in ``func`` of ``release_2_0``
   * - G17
     - ``rst_axi_n`` during the fit's read-back and START at once: a read still in flight reached the idle fitter and stopped simulation on its assertion. Release 1.1 has it too, and no port differs.
     - medium
     - A clear now drops the symbol buffer's reads in flight.
     - own gating bench ``gate_fit_abort``
   * - G18
     - Hold on the gated branches.
     - medium
     - None in the design.
     - sign-off hold at the fast corner of ``release_2_0``
   * - G19
     - The SRAM wrappers' tied enables change an access.
     - low
     - None needed: the kit's models access a port only with its select high.
     - ``make check-port-trace``; bench
   * - G20
     - A stopped unit holds an unknown value that reaches a port.
     - low
     - None needed.
     - ``make check-reset-x``; the review's lockstep simulations, not kept in the repository
   * - G21
     - ``make check-port-trace`` ran only the locked bench's sequences, none of those in G5 to G11, and compared ports only.
     - medium
     - The comparison also runs the own gating bench, whose tests read every result and status register after each measurement.
     - ``make check-port-trace``
   * - D2
     - The tree stage's estimate of the gated branches came out 0.4 ns short of the routed tree (``route_5``), and ``clk_core``'s insertion met its limit only through the clock ECO's swaps.
     - medium
     - The tree builder moved the clock gates after it had built the trees that feed them, and minimum-spaced clock wires on Metal5 extract at twice the table's capacitance. The stage now places the gates first and gives long tree nets the trunks' rule.
     - ``release_2_0``: estimate 2.606 ns, routed 2.619 ns, no swap by the clock ECO
   * - D3
     - The timing models gave setup and hold as scalars at an ideal edge, raised the late clock-to-output slope by an empirical factor and left ``shift`` uncompared.
     - medium
     - Tables over the input transition and the load from the block's own timing in both modes; the comparison covers three transitions, five loads, three corners and both modes.
     - ``make compare-models`` on release 1.1's database and on ``release_2_0``
   * - D4
     - Release 1.x had no spare cells, so no fix after tape-out could be metal-only.
     - medium
     - 600 spare cells over the standard-cell area (:doc:`integration`, Spare cells).
     - ``release_2_0``; a trial rewiring against the frozen configuration
   * - D5
     - The README's figures for the kit's Liberty revision were timed by hand.
     - low
     - ``make review-timing`` times the block with both revisions.
     - ``make review-timing`` on release 1.1's database and in ``release_2_0``
   * - R1
     - Release 1.1's frozen keep list of the ECO left the supply layers out.
     - low
     - The frozen configuration for a metal-only ECO on release 2.0 keeps ``layers`` TopMetal1 and TopVia1 (:doc:`integration`, Spare cells).
     - a trial rewiring of spare cells against that configuration
   * - M1
     - The detailed router cuts the kept wires of the clock nets with a non-default rule at their buffer pins, and the stage's open check sees no net without wires. In trial ``eco_2_1_a`` a Metal5 wire of ``clk_core_tap_units_2`` and two Metal4 wires of ``clk_core_trunk_1`` were gone, and 13 clock nets broke the antenna rule.
     - high
     - The ECO stage routes the 123 clock nets with a non-default rule again whole, as every ECO stage of the flow does, so their metal changes with the patch.
     - sign-off ``antenna``, ``routing``, ``lvs`` and ``parasitics`` in ``release_2_1``
   * - M2
     - ``stored_count[6]`` already drove eight loads, so the zero detect made nine against the fanout limit of eight.
     - high
     - The patch takes bit 6 from its buffered copy (``place15929``).
     - sign-off ``electrical`` in ``release_2_1``
   * - M3
     - The patch's 1.2 mm net (``eco_count_zero_buffered``) ran 801 um on Metal3 into a spare's input, an antenna ratio of 550 against 200, and no diode may be added.
     - high
     - Nets of the patch whose pins span more than 500 um are routed on Metal4 and Metal5, so their long metal reaches the driver's diffusion when it is etched. Moving every net over 100 um there (trial ``eco_2_1_c``) broke the rule on two count bits instead.
     - sign-off ``antenna`` in ``release_2_1``
   * - M4
     - The stage read ``UPPER_LAYER_UM``, which the Makefile did not set.
     - medium
     - The Makefile sets it.
     - ``make release`` in ``release_2_1``
   * - M5
     - The change is written in ``rtl/`` and not kept as a patch that make applies to a copy of release 2.0's RTL.
     - low
     - None. Main is release 2.1, release 2.0's RTL stays in its commit, from which ``make base`` builds the database that the ECO starts from.
     - none
   * - M6
     - Nothing tied the rebuilt base to the database that release 2.0 signed off.
     - low
     - ``make check-base`` runs release 2.0's own configuration on the rebuilt base against its record and compares the database and GDS with the hashes of release 2.0's sign-off.
     - ``make check-base`` in ``release_2_1``
   * - M7
     - A spare input left on its tie or on two drivers, an old driver left with a stray load, or a scan pin touched.
     - none found
     - None needed. All 18 spares have every input off its tie, no net has two drivers, the three old drivers keep one load each, and no scan, clock or reset pin changed.
     - sign-off ``equiv``, ``structure`` and ``frozen``; ``make check-scan-shift``
   * - M8
     - Hold at the fast corner on the new short paths.
     - none found
     - None needed. ``read_word[9]`` to ``s_axil_rdata[0]`` +0.483 ns, to ``s_axil_rdata[1]`` +0.563 ns, ``stored_count[9]`` to ``over_limit`` +0.728 ns, and +0.213 ns or more with no wire on the new nets.
     - sign-off ``slack`` in ``release_2_1``
   * - M9
     - The zero detect against the edge that ends pass 4, and the ID's read path on ``clk_axi``.
     - none found
     - None needed. ``stored_count`` last changes on the edge from DRAIN to FIT, and START is refused while BUSY. ``read_word`` loads one ``clk_axi`` cycle before the read data register's gate opens in the decode cycle, with 7.9 ns of setup slack.
     - gating bench ``gate_zero``; bench runs ``axi`` and ``resets``; sign-off ``equiv``
   * - M10
     - A measurement that stores no symbol is simulated on the RTL only, never on the patched netlist.
     - low
     - None. The netlist's limit test rests on the equivalence proof against release 2.1's synthesized RTL.
     - sign-off ``equiv``
   * - T1
     - The prefix adder alone maps to a carry chain of 35 cells (3.01 ns without wires at 36 bits), as fast as a plain sum in the mapper's model, since the mapper recovers area on every path up to the module's longest. In a placed netlist of RTL ``dadb9cd`` the fitter's lane 0 sum was the worst path at -0.662 ns.
     - medium
     - None in the mapping. Mapped apart from its unit, a sum is no longer relaxed to the unit's longest path, which is what gained the equalizer 1.7 ns (:doc:`../runs/measure_3_0`). The fitter's remaining paths are left to repair and the ECO stages.
     - classes after placement and the tree of trial ``try_2``; sign-off ``slack``
   * - T2
     - The four-state reset check did not build in Icarus (92 errors), from a variable index into a packed array with a part select in ``capture_read`` and the array of levels in ``prefix_adder``.
     - high
     - The bank word is selected into a net of its own, and the adder has one generate block a level (``8e9c98a``).
     - ``make check-reset-x``
   * - T3
     - The power bench's busy flag named the removed gather stage, so ``tests/power/run_busy.sh`` could not build.
     - medium
     - It names the settle stage.
     - ``tests/power/run_busy.sh``
   * - T4
     - The two-cycle read's data changing in its window: a read of the same bank on the next edge, a bank switch, a pass seam, START, READ_STOP, a reset of ``clk_core`` or ``clk_sample`` alone, a stall, a write to the bank being read.
     - none found
     - None needed. A proof (SBY, abc pdr) of ``pass_sequencer`` with ``capture_read``, every command and input free, shows that no ``read_start`` comes while a pass reads, and under that rule both bank assertions and the latency assertion hold for any stall, stop or core reset. A read-port model whose data is wrong until 9.0 ns after each read gave no error in 14 million samples and failed release 2.1 at every sample, and it passes up to 14.3 ns and fails at 15.0 ns, two periods. The write port writes nothing while a measurement runs, and the kit's model keeps the read data through writes on the other port.
     - ``capture_read`` assertions in every bench run; ``make check-capture-read``, the proof and slow-port runs in the repository since release 3.1 (row W2)
   * - T5
     - A loop whose latency moved, and the loops' arithmetic at 7.407 ns: the carrier's rotator sums failed by 0.21 ns and the equalizer's slicer and error stage by 0.33 ns after placement of RTL ``dadb9cd``.
     - medium
     - No latency moved: the port comparison with release 2.1 is equal and the loop assertions hold. The rotator sums became prefix adders (``3a0d49d``).
     - ``make check-port-trace``; ``carrier_loop`` and ``lms_equalizer`` assertions; sign-off ``slack``
   * - T6
     - Hold on the two-cycle path at the access edge.
     - none found
     - None needed. The constraint matches the 192 bank registers and 8 macros, and hold has 2.21 ns at the fast corner on the netlist and 2.29 ns after placement.
     - sign-off ``slack``
   * - T7
     - The unit clock gates' enables at 7.407 ns: on release 2.1's tree the gates sit at 0.54 ns of insertion against launching registers at 2.34 ns, with 0.07 ns (filter) to 0.33 ns (interpolator) of slack.
     - medium
     - None beyond timing them on the built tree in every stage. The synthesized gates have 0.68 ns or more.
     - sign-off ``slack`` (gating checks)
   * - T8
     - The symbol buffer's one-cycle read has 0.00 ns after the tree of release 2.1's RTL.
     - medium
     - The tree clocks the buffer 0.3 ns ahead of the registers' mean (``ad3cd0c``), and setup into the macro keeps 2.6 ns.
     - sign-off ``slack`` and ``clocks``
   * - T9
     - The stream's 3.8 ns output budget at 7.407 ns.
     - none found
     - None needed. 2.16 ns of slack on release 2.1's tree and 2.39 ns after placement of release 3.0, and 0.25 ns of hold at the fast corner.
     - sign-off ``slack``
   * - T10
     - Scan through the new registers.
     - none found
     - None needed. ``bank_read_previous`` serves only assertions and synthesis removes it, and the settle registers are ordinary flops that the stitching takes by cell type. An at-speed test of the banks would need the two-cycle constraint too.
     - ``make check-scan-shift``
   * - T11
     - Power at 135 MHz.
     - none found
     - None needed. 38.13 mW at placement with ideal clocks, about 40.4 mW expected after the tree.
     - ``make power-estimate``; sign-off ``power``
   * - T12
     - The rewritten arithmetic: the interpolator's c2 sum, the fitter's subtraction as an inverted operand and a carry, the rotator's three-to-two form, the adder at each width, and the unsigned Horner operands passed through ``signed_multiplier``.
     - none found
     - None needed. Each was proved equal to release 2.1's form with ABC, and a wrong variant failed each proof. Verilator reports no width warning.
     - ``make check-adders``; sign-off ``equiv`` and ``rtl``
   * - T13
     - The interface and bench documents still gave 8.51 ns, and the specification a workload of 693.7 us.
     - low
     - Corrected.
     - none
   * - V1
     - ``make release-2.0`` had been corrected to clone its commit but not run to the end since, and release 2.1 had no rebuild target.
     - medium
     - ``make release-2.1`` clones commit ``e133666`` and runs its own ``make release``, which rebuilds release 2.0's base inside. ``make release-2.0`` ran again beside release 3.0's work (README, Known misses).
     - ``make release-2.1``: ``SIGNOFF PASS qam_analyzer: 31 passed``, lock not applicable in the clone, record 16 of 16 equal to ``release_2_1``'s, own checks exit 0
   * - V2
     - Every ECO stage routed the clock trunk rule's nets again, since the detailed router cut their kept wires (row M1), so a metal-only ECO changed every routing mask and moved the clock's wires.
     - high
     - The router reads a kept trunk wire at the layer's default width and marks a one-track jog as a spacing violation of the net with itself, then loses kept segments around the mark. The metal-only ECO stage encodes the rule nets' wires as FIXED through its route and back after it, and fails when a clock net's wires change (:doc:`../runs/clock_wires`). The full flow's ECO stages still route the rule nets again.
     - ``make trial-eco`` on ``release_3_0``: 4 nets routed, 0 of 115 rule nets changed, masks Metal2 to Metal5 and Via1 to Via4 only, ``frozen`` 9 of 9
   * - L1
     - The budget's fix for the equalizer, the timing loop and the fitter had nothing committed behind it, and the tree stage of the first 3.1 build (the carrier change alone) read -0.275 ns against release 3.0's -0.076 ns at the same stage, the equalizer and the fitter worst.
     - high
     - Synthesis now keeps every prefix adder's carry tree (``f99edc3``), as a Brent-Kung tree (``725afcc``), which takes the equalizer's final sums, the fitter's lanes, the matched filter's pair sums and the timing loop's stage-5 sum from 2.8 to 3.1 ns down to 1.6 to 1.85 ns at the slow corner. The timing loop's next-pass phase sums, which failed on revision 0.1.4 in release 3.0, became prefix adders too (``11ec074``). The first release run then missed after routing on the equalizer's final sum, through a long wire, and on the matched filter's lane accumulator, so the ECO stages buffer long wires on failing paths (``27e0f68``) and the lane accumulators became prefix adders (``0a75b6c``).
     - ``make adder-depth``; the trials and the first release run (:doc:`../runs/trial_3_1`, :doc:`../runs/candidate_3_1`); sign-off ``slack``
   * - L2
     - ``make correlate`` printed gaps but never failed, so nothing held the flow's view to the sign-off's.
     - medium
     - It fails when the last ECO stage saw more setup slack than the sign-off by more than the guard band, or more hold slack by more than the hold margin, and it failed on a table raised by 0.05 ns.
     - ``make correlate`` in ``make signoff``
   * - L3
     - Hold repair in the ECO stages ran without the setup guard band, so its delay cells could spend setup slack down to zero.
     - medium
     - Hold repair keeps the setup guard band.
     - ``make correlate``; sign-off ``slack``
   * - L4
     - The specification's account of the gap did not reproduce: the wire load warning follows every repair, and a fresh session on release 3.0's swapped database with the stage's own parasitics read -0.213 ns against the stage's -0.009 ns.
     - medium
     - Measured: the same stage without pin swaps ended at -0.217 ns on its own view and the sign-off read -0.213 ns on its result, with the largest gap at one endpoint +0.021 ns (:doc:`../runs/measure_3_1`). The gap lived in the repairing session's timing of its swaps. The specification gives the measurement.
     - run ``correlate_3_1``
   * - L5
     - The tree and global-route stages estimate wires with one capacitance for both corners, where the extraction scales the slow corner's by 1.12, and with the fitted table's via resistance rather than the technology file's.
     - low
     - None made. Those stages are not correlated with the sign-off, and release 3.0's global-route estimate already read 0.28 ns pessimistic against its first extraction. Only the ECO stages, which read extracted parasitics, are held to the sign-off.
     - none; listed in the README's known misses
   * - L6
     - The new adders' carry in, widths and signs.
     - none found
     - None needed. The new carrier loop and timing loop were each proved equal, register for register, to release 3.0's RTL, with a rewind that drops its carry failing the proof. Release 3.2 took the timing loop and release 3.3 the carrier loop out of that proof, since their repairs change the function, and the unit cases hold both to the model instead.
     - ``make check-unit-equivalence`` (the matched filter); ``make check-front-units``; ``make check-back-units``; ``make check-adders``
   * - L7
     - A loop whose latency moved.
     - none found
     - None needed. The equivalence keeps every register in every cycle, the carrier loop's assertion holds, and the port comparison with release 3.0 is equal in all 20 runs.
     - ``make check-port-trace``; ``make check-unit-equivalence``
   * - L8
     - Skew on release 3.0's worst paths at the slow corner on revision 0.1.4: 21 of the 30 worst setup paths lose over 0.1 ns to their clocks with the derate, and four lose 0.10 to 0.13 ns without it (the equalizer's final sum, the timing loop's two phase sums and the carrier's frequency integrator).
     - information
     - The paths through the new prefix adders gain more than 1 ns, so their loss to skew no longer binds. The remaining worst paths and their clocks are listed for release 3.1 (Clock tree in :doc:`specification`).
     - ``make skew-paths``
   * - L9
     - Hold at the fast corner on revision 0.1.4: release 3.0 reads +0.050 ns, and its 30 worst hold endpoints all lie within 6 ps of the repair's 0.05 ns margin.
     - low
     - The ECO stages repair hold on their own extracted view, which agreed with the sign-off to 1 ps at the fast corner (:doc:`../runs/measure_3_1`).
     - sign-off ``slack``; ``make correlate``
   * - L10
     - The stream's output budget, scan through new registers, and power at the typical corner.
     - none found
     - None needed. The stream's outputs keep +2.317 ns at the slow corner, the change adds no register, and release 3.1's first placement estimated 39.08 mW against the 45.0 mW limit.
     - sign-off ``slack`` and ``power``; ``make check-scan-shift``; ``make power-estimate``
   * - L11
     - The specification said the first ECO stage began at about -0.24 ns (it began at -0.738 ns), that every gap over 20 ps was listed (at most 20 were), and that the ports and clock gate enables were met by over 0.5 ns (``sym_tready`` into a clock gate enable had +0.502 ns).
     - low
     - Corrected.
     - none
   * - W1
     - Release 3.0's release run took two later commits during the run, one before global route and one before its final ``make release``.
     - medium
     - Release 3.1's release run is one ``make release`` of the commit that the README names, from an empty build folder, with no commit taken during it. Run ``release_3_1c`` was such a run of ``6024aa5`` and ended ``SIGNOFF FAIL`` on the 135 MHz setup item and the record's count of excepted endpoints. Run ``release_3_1d`` was such a run of ``cf38ad3``, start to end, and ended ``SIGNOFF PASS`` with every own check passing.
     - run ``release_3_1d`` (:doc:`../runs/release_3_1d`)
   * - W2
     - The proof of the two-cycle capture read and its slow read-port model ran outside the repository, so the multicycle path rested in the repository on assertions alone.
     - medium
     - ``make check-capture-read`` proves with SBY (abc pdr) that a bank register loads only the data of its own access, two edges after it, with the restart rule on the sequencer and the read side together, and runs two bench tests with a read port whose data is wrong until 9.0 ns after the edge (they pass) and 15.0 ns (they fail). A stalled read that reads its bank again fails the proof. Bank registers that load one edge early pass the kit-model bench and both RTL assertions, and only this proof and the 9.0 ns run catch them. From release 3.3 the proof leaves the read direction free and checks the first and last flags in issue order.
     - ``make check-capture-read`` among the own checks; sign-off ``faults``
   * - W3
     - ``make release-1.0`` and ``make release-1.1`` had run only through synthesis, and release 3.0 had no rebuild target.
     - medium
     - ``make release-3.0`` clones commit ``0fc1a50`` and runs its own ``make release``. ``make release-3.0``, ``make release-1.0`` and ``make release-1.1`` each ran to the end beside release 3.1's work and ended ``SIGNOFF PASS`` with their own checks exiting 0 and their records passing (README, Releases).
     - ``make release-1.0``, ``make release-1.1``, ``make release-3.0``
   * - W4
     - The full flow's own ECO stages route the clock trunk rule's nets again.
     - low
     - Allowed on new base layers. The trial metal-only ECO on the routed databases of runs ``release_3_1c`` and ``release_3_1d`` routed only the patch's nets and kept every clock net's wires (``frozen`` 9 of 9). On run ``release_3_1b``'s it failed, two clock leaf nets gaining two wire elements each.
     - ``make trial-eco`` among the own checks
   * - X1
     - The equalizer's final sum and the interpolator's second Horner operand lost 0.263 and 0.245 ns to their clocks after the reconvergence credit, against the aim of about 0.1 ns, while the paths that their capture registers launch kept 0.090 and 0.284 ns.
     - high
     - The clock ECO stage uses the skew on purpose. A failing capture register gets a delay cell or a buffer ahead of its clock pin where the paths that it launches keep more slack, less the delay, than its own, within 0.58 ns of the domain's earliest clock pin, and a gate output over 0.5 ns of slew on a failing path gets a buffer beside it (:doc:`specification`, Clock tree). On release_3_1c's database the stage took the sign-off's worst setup from -0.291 to +0.043 ns with hold at +0.050 ns and ``clk_core`` skew 0.578 ns (:doc:`../runs/trial_3_1`, runs skew_1 to skew_4).
     - ``make skew-paths``; ``make check-clock-tree``; sign-off ``slack``
   * - X2
     - The reset ports' bound had no end, so it took in every pin on a reset net that drives nothing: the antenna diodes that each layout places differently, and gate inputs that ``scan_mode`` holds constant. The count of excepted endpoints then moved with the layout (10,620 against 10,616), and the shift model carried a setup arc of ``rst_sample_n`` that ended on a diode.
     - medium
     - The bound ends at the registers and the clock gates. The sign-off's ``constrained`` and ``exceptions`` checks pass with it, and the count is 10,598 on this netlist.
     - sign-off ``record``, ``constrained`` and ``exceptions``; ``make compare-models``
   * - X3
     - The early model of ``sym_tdata[7]`` at the fast corner was 2 ps optimistic at 0.2 pF, where the output buffer's own table turns between two samples and the figure bends both ways between the model's table points.
     - medium
     - The model writer samples each figure at three points between each pair of table points and moves the points out by twice the largest bulge.
     - ``make compare-models``
   * - X4
     - The last ECO stage wrote its own view before its new cells' nets were routed, so it read -0.193 ns at a register that the sign-off timed at +0.592 ns, and the stage could not be seen to meet its target on its own view.
     - low
     - The stage writes its view after routing, on its own extraction of the routed block, with the port budgets of its input parasitics. It then agreed with the sign-off within 0.003 ns at the 50 worst endpoints of each corner and check.
     - ``make correlate``
   * - Y1
     - ``rst_sample_n`` falling in the ``clk_core`` cycle after the done synchronizer rose left ``arm`` high, because ``arm`` fell only on a synchronized acknowledge that the reset had cleared. The sample domain acknowledged the arm again and wrote the next samples into banks 0 to 2 while RECORD was 1. DISARM with a reset of the sample domain did the same.
     - high
     - ``arm`` falls with ``armed`` once an acknowledge of this arm has been seen, and still waits for the acknowledge when none has been (:doc:`specification`, Release 3.2).
     - gating run ``gate_capture_completion``, with a checker of the capture banks' writes; the bench's ``capture`` run checks the same sweep at the ports
   * - Y2
     - With large TIMING_GAIN shifts the phase register, which took the proportional term unlimited, drifted by thousands of samples, and a pass could start past the last pair of the record, where the interpolator waits for a sample that never comes. BUSY stayed 1.
     - high
     - The phase takes each step as limited and each integral step only where taken, and a pass start that is still outside the first step after one fold becomes sample 0. Release 3.3 removes the phase register, and a start still outside the first step after two folds becomes the pass's first sample (:doc:`spec_front`, Pass seams).
     - bench run ``slow_rate`` (case ``large_shifts``); unit case ``large_shifts``; model checks ``large_shifts_<gain>``
   * - Y3
     - Records at 6.0 to 6.3 and near 12.0 samples per symbol read 4% to 15% EVM, since the step had no room for the proportional term at the ends of its range.
     - high
     - Release 3.2: the frequency word has 5.5 to 12.5 samples and the step 6.0 to 13.0, or 5.0 at a low rate with the interpolator's reads slowed one cycle in six, which brings records at 6.0 to 6.3 within the bound. Release 3.3: the seams of row Y4, which left half the records at 11.9 and 12.0 above it.
     - bench run ``slow_rate`` (cases ``rate_6p05`` and ``rate_11p9``); unit cases ``rate_6p05`` and ``rate_11p9``; model checks ``rate_<rate>_order_<n>``, ``seams_rate_order_2_taps_13`` and ``_25`` and ``seams_rate_order_3_taps_13`` and ``_25``; cases ``range_top_qam256`` and ``range_top_qam64``, at 13 taps in bench run ``offsets`` and at 25 taps in ``make check-seams``
   * - Y4
     - Each seam starts the next pass at the loops' phase extrapolated back by the pass's count times a frequency word that is itself off, so pass 4 starts off the symbol instants and the carrier. Up to 1.5% of 256-QAM records at 8 samples per symbol, and a third of those at 11.5, read above the chain's bound.
     - high
     - Release 3.3. Passes 1 and 3 read the record from its end, so each seam continues both loops where they are. The next pass starts on the last pass's strobe grid mirrored about the record's end and folded by up to two steps, the carrier loop keeps its phase at that instant, moves it on by the folded symbols and turns its word, and the equalizer turns its taps round for pass 4. The timing loop's shifts follow a schedule over the passes, and the carrier acquires through pass 2 (:doc:`spec_front` and :doc:`spec_back`, Pass seams). The study of the old seams is :doc:`../runs/seam_study`.
     - model checks ``seams_qam256``, ``seams_qam256_rate_11``, ``seams_offsets_taps_13`` and ``_25``, ``seams_rate_order_2_taps_13`` and ``_25``, ``seams_rate_order_3_taps_13`` and ``_25``, and ``case_<name>``; the seam cases at 13 taps in bench run ``offsets`` and at 25 taps in ``make check-seams``, each also held to its true EVM window; ``make check-front-units`` and ``make check-back-units``; faults ``turn_drops_ones`` and ``seam_folds_ignored``
   * - Y5
     - The port comparison with release 3.0 accepted no difference, so any repair that acts in a bench run failed it, as ``gate_random`` did after its random TIMING_GAIN.
     - medium
     - A monitor built into the design's bench alone writes the first cycle in which a repair acts, and differences are accepted only from that cycle. Without the monitor's file, with an empty one, or with a time after the first difference, the comparison fails. From release 3.3 the monitor reports a measurement's first reversed read, so the comparison holds a run to release 3.0 only up to the first read of its first measurement.
     - ``make check-port-trace`` among the own checks
   * - Y6
     - ``tests/unit/run_front.sh`` no longer built, as it left out the adder and multiplier modules that the units instantiate since release 3.1.
     - low
     - The script lists them. All eight front-end unit cases pass, and the three new ones fail on release 3.1's RTL.
     - ``sh tests/unit/run_front.sh``
   * - Y7
     - A record whose pass-1 strobe starts near half a symbol holds the Gardner detector at its null for most of pass 1 (64-QAM at 11.697 samples per symbol, 13 taps, start 0.47 symbols off, 350 pairs). The escape, in pass 1 on release 3.3 or in pass 2 once pass 1 held the frequency word, moves the word by up to 0.01 samples, pass 4 inherits 0.002 samples per symbol of it, and the strobe drifts by about 0.05 symbols across pass 4. Such records at 10 to 12 samples per symbol read up to 1.6 times the chain's bound.
     - high
     - Release 3.4. Pass 1 holds the frequency word and compares the on-time and mid-symbol output sizes over the symbols landing on pairs 16 to 79. Where the mid-symbol outputs are the larger, pairs 80 and 81 move the strobe by half a symbol (:doc:`spec_front`, Gain schedule).
     - fault cases ``timing_11p697_taps_13``, ``timing_11p758_taps_25``, ``hang_qam64_11p636_taps_13``, ``hang_qam256_11p758_taps_25`` and ``hang_qam256_10p369_taps_25``; model checks ``probe_rate_qam64`` and ``probe_rate_qam256``; ``make check-front-units``
   * - Y8
     - 256-QAM records at 8.0 samples per symbol and 1% noise lock 8 to 8.6 degrees off at 6.4% EVM (starts of 43.9 and 38.3 degrees at 13 taps, 57.8 and 42.3 degrees at 25 taps). Late in pass 2, with the loop near lock at the acquisition shifts, the reference of a ring symbol off the diagonal, its decision plus the quadrant corner, turns by up to 4.6 degrees and kicks the loop into the false lock near 8.5 degrees.
     - high
     - Release 3.4. Pass 2 adds the corner only where the rotated sample lies in the outer quarters of its slicer cell on either rail (:doc:`spec_back`, Acquisition).
     - fault cases ``lock_43p9_taps_13`` and ``lock_38p3_taps_13``; model checks ``probe_lock_qam256``, ``probe_lock_qam64``, ``probe_lock_freq_qam256`` and ``probe_lock_freq_qam64``; ``tests/unit/back_acquisition.py``
