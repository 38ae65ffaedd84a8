Design review
=============

The plan was reviewed against the requirements before design work started,
and again later from a second reading of the plan. Each finding below has its
failing case, its severity, the fix that the specification now carries, and the
test or run that covers it. Bench runs are named as in :doc:`testbench`, model
checks as in :doc:`spec_model`.

.. table:: Findings

   ====  ==================================================================  ========  ======================================================================  ==========================================
   Id    Failing case                                                        Severity  Fix                                                                     Covered by
   ====  ==================================================================  ========  ======================================================================  ==========================================
   R1    A carrier offset of 1e-4 cycles per symbol leaves each pass 18      high      Both NCO phases are rewound at every seam by the pass's count times    model check of the offsets; bench run
         degrees off, so 256-QAM corner points are sliced wrongly.                     the frequency word.                                                     ``test=offsets``
   R2    Symbols built across the seam enter the fit, so an EVM of 1% reads  high      Only whole-window symbols are stored and measured, their count is      model check of the counts at 13, 17 and
         near 17%.                                                                     reported, and updates wait for the equalizer's delay line too.          25 taps; SYMBOL_COUNT in every bench run
   R3    Stalling a read on each short strobe interval makes the pass        medium    A four-entry queue after the interpolator feeds the filter in fixed    bench run ``test=workload``
         length depend on the signal and passes 16,500 cycles.                         slots, and reads stall only when it is full.                            (``FIGURE pass_cycles``)
   R4    With ``sym_tready`` low the fitter never finishes and no            medium    The fitter's read-back never waits; the stream has its own             bench run ``test=backpressure``
         interrupt arrives.                                                            lower-priority read address and a two-word skid buffer.
   R5    A tap update with products and add in one stage needs about 9.8 ns  medium    The update takes two stages, and slicer and error share one cycle.     placed and routed slack of the update at
         against 8.51 ns.                                                                                                                                      the slow corner; the loop assertion
   R6    41 multipliers put the count past 33,000 before any control.        medium    32 multipliers; each unit has a cell budget; ``TAPS`` is set after     first synthesis record under ``runs/``
                                                                                       the first synthesis.
   R7    The lag of ``clk_axi`` behind ``clk_core`` comes straight off every medium    The lag window is source latency in the constraints, and both trees    hold between the two clocks at the slow
         hold check between the two clocks.                                            are built to the same insertion.                                        and fast corners in the sign-off run
   R8    A re-arm or a reset of the sample domain alone can report a         medium    Arm and done cross as a level handshake that a reset of either domain  bench run ``test=capture``
         complete record that was never written.                                       drops; RECORD is cleared at arm; the Gray pointer only reports fill.
   R9    ``rst_axi_n`` alone during an armed capture changes the trigger     medium    The settings are held in ``clk_core`` registers from the accepted arm  bench run ``test=capture``
         compare bits, so a false trigger can fire.                                    and copied into ``clk_sample`` registers at the synchronized arm.
   R10   ``irq`` launched from a ``clk_core`` flop has 0.91 ns to its port   low       Every AXI4-Lite and ``irq`` port path starts or ends at a ``clk_axi``  port timing in ``func`` at the slow corner
         before uncertainty.                                                           flop.
   R11   A one-cycle event between ``clk_core`` and ``clk_axi`` is lost or   low       Events travel as toggles held until acknowledged.                       bench run ``test=axi``
         seen twice.
   S1    Asynchronous assertion of ``rst_core_n`` changes core flops inside  medium    Flops that the other domain reads are cleared synchronously from a     bench run ``test=resets``
         the setup window of the ``clk_axi`` flops that read them.                     reset synchronized in assertion and release.
   S2    Arming during a measurement overwrites the record being measured.   high      ARM is refused while BUSY, and START is refused while ARMED.           bench runs ``test=axi``, ``test=capture``
   S3    After a capture aborted by ``rst_core_n``, the next record is       medium    The banks are addressed by a sample index cleared at every capture     bench run ``test=capture``
         stored rotated by the stale write pointer.                                    start; the Gray pointer only reports fill.
   S4    The decision-directed carrier loop locks 256-QAM at about 36.4      high      Pass 2 starts with an acquisition detector on near-corner symbols      model check of the start-phase sweep;
         degrees.                                                                      with quadrant decisions, then switches to full decisions.               bench run ``test=phase_start``
   S5    A TRIGGER write just after ARM reaches the sample domain's copy.    medium    The settings are copied into ``clk_core`` holding registers when ARM   bench run ``test=capture``
                                                                                       is accepted and held until the sample domain acknowledges.
   S6    An empty interpolator queue skips a four-cycle slot and swaps the   medium    Samples are released only in symbol pairs; a slot without a pair is    bench run ``test=slow_rate``; the front
         on-time and mid-symbol samples downstream.                                    skipped whole and nothing downstream advances.                          unit test at 8.02 samples per symbol
   ====  ==================================================================  ========  ======================================================================  ==========================================
