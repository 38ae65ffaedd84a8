Testbench
=========

The top-level testbench ``qam_analyzer_tb`` (``tb/qam_analyzer_tb.sv``) checks
``qam_analyzer`` through its ports against the specification in
:doc:`interface` and against the cases that the reference model writes into
``tests/cases``. It instantiates the design as ``dut`` with its default
parameters, except in the 25-tap build of the seam cases (`Seam cases`_), and
never reaches inside it. It is written for Verilator 5 with
``--binary --timing`` and runs from the repository root. Each run executes one
test, chosen by ``+test=NAME``, and its last line is ``BENCH PASS`` only if
every check of the run has passed. Otherwise it is ``BENCH FAIL``.

.. table:: Plusargs

   ===============  =========  ==================================================================
   Plusarg          Default    Use
   ===============  =========  ==================================================================
   ``+test=NAME``   workload   the run, from the table of runs below
   ``+period_ns=``  8.51       ``clk_core`` period in ns; ``clk_axi`` follows it; every run passes 7.407
   ``+seed=``       1          seed of the bench's own random choices
   ===============  =========  ==================================================================

Clocks and drive
----------------

.. table:: Clocks

   ==============  ===========================  ==================================================
   Clock           Period                       Phase
   ==============  ===========================  ==================================================
   ``clk_core``    ``+period_ns``               first rising edge at half a period
   ``clk_axi``     twice ``clk_core``           rises 0.19 ns after every other ``clk_core`` rise
   ``clk_sample``  16.27 ns                     starts 3.1415926 ns late, asynchronous to both
   ==============  ===========================  ==================================================

The 0.19 ns lag of ``clk_axi`` lies inside the arrival window that the
specification gives for the divided clock. The bench's default of 8.51 ns is
release 2.1's period, and the sign-off and the project's scripts pass release
3.0's 7.407 ns. The two periods of 7.407 ns and 16.27 ns share no short common multiple, so the phase between the sample clock
and the core drifts through every value during a capture.

Every input is driven 1 ns after the rising edge of its clock, and every
output is sampled on the falling edge, where it holds the value that the next
rising edge sees. Two agents run the AXI4-Lite write and read channels. They
drive at 1.5 ns and take requests that the test queues at the falling edge,
so a write and a read queued together start on the same edge. The
``scan_en`` and ``scan_in`` ports are held at 0, and so is ``scan_mode``
except in the part of the ``resets`` run that checks the reset bypass.

Every run starts with all three resets low for 10 ``clk_axi`` cycles and
judges no output before the release.

Case files
----------

A case is a folder ``tests/cases/NAME`` with four files that
``model/make_cases.py`` writes, and a seam case has a fifth, ``bound.hex``
(`Seam cases`_). The formats are in :doc:`spec_model`.

.. table:: Case files

   ===============  ============================================================================
   File             Use in the bench
   ===============  ============================================================================
   ``regs.hex``     register writes before ARM, in order; the bench then sets STREAM_ENABLE
                    as the run needs and writes IRQ_ENABLE to 0xF
   ``stream.hex``   sample words ``{tag, q, i}`` driven on ``smp_*``; the first word whose tag
                    matches the TRIGGER setting of ``regs.hex`` starts the 4,096-word record
   ``symbols.hex``  the expected ``sym_tdata`` words in order
   ``results.hex``  the expected result registers, each compared exactly
   ===============  ============================================================================

A missing file, a record shorter than 4,096 words after its trigger, or a
symbol count that differs from SYMBOL_COUNT in ``results.hex`` fails the run.

Normal measurement
------------------

Most runs measure a case in the order of the specification. The bench writes
the configuration, writes ARM, waits 8 ``clk_sample`` cycles and drives the
sample stream. It waits for ``irq`` and expects exactly CAPTURED in IRQ_STATUS,
then RECORD set, ARMED and BUSY clear and FILL at 4,096. CAPTURED must not
arrive before the last record sample has been driven. The bench then writes
START, waits for ``irq`` and expects exactly DONE, with DONE set and BUSY
clear in STATUS. It compares every result register with ``results.hex``,
compares SYMBOL_COUNT words of the stream with ``symbols.hex`` in order, and
expects ``sym_tlast`` on the last word only. PASS_CYCLES must not exceed the
count of ``clk_core`` cycles from the START write response to the rise of
``irq``.

Monitors
--------

The following checks run in every cycle of every run.

.. table:: Monitors

   ===================================  ==========================================================================
   Monitor                              Rule
   ===================================  ==========================================================================
   stream hold                          while ``sym_tvalid`` is high and ``sym_tready`` low, ``sym_tdata`` and
                                        ``sym_tlast`` hold until the transfer
   stream idle                          while ``sym_tvalid`` is low, ``sym_tdata`` keeps the last word and
                                        ``sym_tlast`` is low
   AXI handshake timing                 ready rises on the first edge that sees the request, the response one edge
                                        after the handshake, and a one-hot command one edge later again
   AXI responses                        ``s_axil_bvalid`` and ``s_axil_rvalid`` only while a transfer is open
   AXI reset                            while ``rst_axi_n`` is low and on the first three edges after it rises,
                                        every ready and valid output and ``irq`` are low
   core reset                           while ``rst_core_n`` is low and on the first two edges after it,
                                        ``sym_tvalid`` is low
   ===================================  ==========================================================================

The timing monitor leaves out transfers that overlap an AXI reset and the
back-to-back sequences of the ``axi`` run. Its count of transfers off is a
check at the end of every run.

The stream idle monitor checks the design as built rather than a rule of
:doc:`interface`, which leaves ``sym_tdata`` open between words. The output
register of the stream loads only a word that it then offers, so the port
does not toggle between words. The monitor starts again after each
``rst_core_n``, because the output register may still load a word in the two
cycles before the reset reaches the stream logic, while ``sym_tvalid`` is
already held low.

Carrier loop latency
--------------------

The carrier loop must close in eight cycles in every pass, as the pipeline
in :doc:`spec_back` gives it. The sign-off's rules for benches keep the bench
out of the design, so the loop is covered by two checks together.

The assertion in ``carrier_loop`` checks at every ``symbol_valid`` that no
earlier symbol is still in the loop and that the table register holds the
current phase. It has no condition on the pass or the configuration, so it is
active in every pass of every run. Verilator builds immediate assertions
without further options, and a failing one stops the run with an error and
without ``BENCH PASS``, which the sign-off counts as a failed run.

The model rotates every symbol with the phase that the update of the symbol
before it has left. A loop that takes longer than eight cycles rotates a
symbol that arrives eight cycles after its predecessor with an older phase,
and symbols arrive at that spacing in every pass. The stored words and the
results then differ from the model's, also when only pass 1, 2 or 3 is late,
because the frequency word carries into pass 4.

Both checks were seen to fail on copies of the RTL in which the loop took one
cycle more in one pass at a time. Each copy was built with the sign-off's
Verilator options and run with ``+test=phase_start``. The unchanged copy
gives ``BENCH PASS``.

.. table:: Carrier loop made one cycle longer

   ====================================================  =========  ====================================================
   Change in the copy                                    Late pass  Result
   ====================================================  =========  ====================================================
   phase and frequency word written in cycle 7, not 6    1          assertion fails at 71 us, run stopped
   \                                                     2          assertion fails at 106 us, run stopped
   \                                                     3          assertion fails at 141 us, run stopped
   \                                                     4          assertion fails at 176 us, run stopped
   table register loaded from the phase a cycle late     1 to 4     ``BENCH FAIL`` in each pass alone, with results
                                                                    and stream of all three measurements off the
                                                                    model, while the assertion stays silent
   ====================================================  =========  ====================================================

Runs
----

.. table:: Runs

   ================  ============================================================================================
   Run               What it does and checks
   ================  ============================================================================================
   ``workload``      Captures the ``workload`` case once and measures it three times back to back, each START
                     written as soon as the previous interrupt is handled. Every measurement must match the
                     model. The run prints ``FIGURE pass_cycles N`` with the largest PASS_CYCLES and fails if N
                     is over 16,500. It is the run whose activity gives power.
   ``modulation``    Measures ``qpsk``, ``qam16``, ``qam64`` and ``qam256`` in turn.
   ``offsets``       Measures ``qam256_offsets``, whose carrier and symbol-rate offsets the pass seams must hand
                     on, and then the seam and fault cases at 13 taps, each also held to its true EVM window
                     (`Seam cases`_).
   ``channel``       Measures ``impairments`` with a random ``sym_tready``, then ``multipath``. It then writes MODE
                     with bit 5 set, expects the bit to read 0 and the other bits to be kept, and measures
                     ``multipath`` again, which must match the model as before.
   ``slow_rate``     Measures ``slow_rate`` with invalid samples between a fifth of the valid ones. The invalid
                     samples carry a matching tag and random data, so a capture that took them would fail. It
                     then measures the ends of the timing loop's range: ``rate_6p05`` (64-QAM at 6.05 samples
                     per symbol), ``rate_11p9`` (256-QAM at 11.9) and ``large_shifts`` (full-scale samples,
                     TIMING_GAIN 0x0003_DF66, TIMING_STEP 0x8981_0625), whose interrupt must come within
                     34,400 ``clk_core`` cycles of the START response (below).
   ``phase_start``   Reads TIMING_GAIN after reset and expects 0x0003_5857. It then measures ``phase_45``
                     (256-QAM started at 45 degrees) with every register word of the case except TIMING_GAIN,
                     which keeps its reset value, and measures the same record again with all of them. Both
                     must match the model. The run ends with ``phase_start`` and a random ``sym_tready``.
   ``backpressure``  Holds ``sym_tready`` low through a measurement and expects its DONE and results. A new
                     capture is armed and completed while STREAMING. The next measurement must wait in front of
                     pass 4 while the stream is held, also after a quarter of it has been sent, and must count
                     the wait in PASS_CYCLES. After
                     STREAM_ENABLE is cleared, pass 4 still waits for the previous stream, and a measurement with
                     the stream disabled sends nothing and does not wait.
   ``phases``        Lets pass 4 wait for a stream released one ``clk_core`` cycle later in each of four
                     measurements, releases ``rst_core_n`` on each phase of ``clk_axi`` before a measurement, and
                     measures records of other lengths. Each measurement must give exactly one interrupt and one
                     start, with no REFUSED event.
   ``resets``        Asserts each reset alone in mid-traffic: ``rst_core_n`` during a measurement (ABORTED,
                     CORE_IN_RESET, results cleared, configuration kept, ARM and START refused), ``rst_axi_n``
                     during a read whose data waits and during a measurement (registers reset, measurement
                     aborted, record kept), and ``rst_sample_n`` during a capture (the capture starts again from
                     sample 0 on a new trigger). Each is followed by an access in the first cycle after the
                     release and by a full measurement. The run ends with the reset bypass of ``scan_mode``,
                     described below.
   ``reset_sweep``   Applies each reset alone at its minimum length at a random point of a capture or a
                     measurement, then all three together, and sweeps ``rst_core_n`` and ``rst_axi_n`` over 16
                     successive ``clk_core`` cycles of an ARM command's crossing. After every step STATUS and the
                     next commands must agree, and the run ends with a full measurement.
   ``capture``       Covers the capture handshake: ``rst_sample_n`` in mid-capture and over ten cycles of a re-arm
                     (no record from a partial capture, START refused until RECORD), ``rst_axi_n`` while armed (no
                     false trigger), ``rst_core_n`` during a capture followed by a new one that must be stored from
                     sample 0, TRIGGER written at once after ARM, ``rst_axi_n`` at once after ARM, a trigger on the
                     fourth sample after ARM with FILL read during the capture, DISARM swept over the end of a
                     capture, a trigger with a four-bit tag mask, captures with tag decoys (below), DISARM
                     of an armed capture, a re-arm on new TRIGGER settings after an immediate DISARM (below),
                     and ``rst_sample_n`` over the capture's completion and around DISARM (below).
   ``axi``           Covers the register interface: ID, unmapped and unaligned addresses, partial strobes,
                     read-only registers, field widths (MODE bit 5 reads 0), coefficient slots beyond the filter, a write and a read
                     of one register on one edge, address and data three cycles apart, back-to-back writes, reads
                     and commands, interrupt masking and clearing, and every command refusal, among them
                     configuration writes, ARM and START while BUSY. The refused writes must leave the
                     measurement's results unchanged. The run ends with two measurements of a record of zeros
                     (below).
   ================  ============================================================================================

Before the trigger sample of a decoy capture the bench drives one valid
sample for each bit of TAG_MASK that is set, whose tag differs from
TAG_VALUE in that bit alone. One capture uses the case's mask of eight bits,
and one a mask of the low four bits with TAG_VALUE's high four bits inverted,
so that the trigger sample differs from TAG_VALUE in every unmasked bit. A
tag bit or mask bit that does not decide the compare therefore starts the
record early, which the CAPTURED check sees, or never, which ends the run at
the capture's time-out.

The re-arm sweep writes TRIGGER with the case's TAG_VALUE and all eight mask
bits, then ARM, DISARM at once and TRIGGER with TAG_MASK 0. It retries ARM
until it is accepted, drives the eight decoys of that value, and expects ARMED
with a FILL of 1 to 8, which a capture on the old settings would leave at 0.
The sample domain's acknowledge reaches the core within 64 ns of ARM (3
``clk_sample`` and 2 ``clk_core`` cycles), before the soonest DISARM at 74 ns
(10 ``clk_core`` cycles). Twelve points with ``clk_sample`` running therefore
vary the DISARM and retry delays, and 21 points stop ``clk_sample`` 0 to 20
``clk_core`` cycles after the ARM is queued and expect one ARM refused before
it starts again. ``tests/faults/arm_falls_before_acknowledge.patch`` lets the
arm level fall before any acknowledge, and the run fails it where that ARM is
accepted, at stops of 0 to 14 cycles.

A record of zeros gives the timing and carrier loops a zero error in every
symbol. The timing word then keeps the start value that :doc:`spec_front` gives
it at the clear, and the carrier word, which starts at minus CARRIER_FREQ and
turns at three seams (:doc:`spec_back`), ends on CARRIER_FREQ. The ``axi`` run
measures such a record twice, with TIMING_STEP 0x9A5A_A5A5 and CARRIER_FREQ
0x5A5A_A5A5, then with 0xA5A5_5A5A in both, and expects TIMING_STEP_EST and
CARRIER_FREQ_EST to equal the values written. The two CARRIER_FREQ values
complement each other in all 32 bits and the two TIMING_STEP values in bits 29
to 0, which is as far as steps of 8.0 to 12.0 samples per symbol allow, so each
of those bits is seen at 0 and at 1 on its way from the register to the loop.
The stream must send SYMBOL_COUNT zero words, with ``sym_tlast`` on the last.

A reset during a capture is checked by a junk sample with a matching tag,
driven while the reset is low and on the first two edges after it. A sample
domain that took it would store a wrong record, and the measurement after it
would not match the model.

The tests sweep reset points and command timings in steps of one cycle, and
they draw random points from the seed. The verdict must not depend on the seed.

Capture completion
------------------

The end of the ``capture`` run checks the rule of :doc:`interface` for a reset
of the sample domain alone. A capture whose record was not yet complete starts
again from sample 0 with the same settings, and a record that the core has
already reported stays complete. With TAG_MASK 0 and a valid sample on every
``clk_sample`` edge, the sample domain writes sample 4,095 on the ``clk_sample``
edge after k, the edge that takes it, and the core takes in the completion on
the first ``clk_core`` edge after that write. Each record of the sweep starts on
a ``clk_sample`` edge at one phase of ``clk_core``, so that this ``clk_core``
edge follows the write by 0.2 to 0.5 ns in every capture. ``rst_sample_n`` is
asserted at its minimum length from 0 to 30 ns after k while full-scale random
samples follow the record. A reset from 0 to 16 ns after k restarts the capture
and one from 17 ns on keeps the record. Each capture must keep its record, with
CAPTURED and without ARMED, or start again, with ARMED, START refused and a
completion on the random samples. The records kept at 17, 23 and 30 ns are
measured, and at 20 ns START follows CAPTURED at once, inside the reset. A
second sweep arms a capture, lets it write 100 full-scale samples, and writes
DISARM while ``rst_sample_n`` falls 0 to 20 ``clk_core`` cycles after a
``clk_axi`` edge, from three ``clk_axi`` edges before the DISARM's handshake to
seven after it. STATUS must then show neither ARMED nor RECORD, and IRQ_STATUS
no event. The ``capture`` run takes 14 of the 31 reset points (0, 8, 15 to 25
and 30 ns) and every fourth DISARM point.

A write over a kept record changes nothing that the ports show: on release
3.1's RTL the three samples written over the record's start lie in windows
that are never whole, and the records measured at 17, 20 and 23 ns still match
the model. The gating bench's ``gate_capture_completion`` run therefore takes
every point of both sweeps with ``tests/gating/capture_bank_check.sv`` bound
into ``qam_analyzer``. The checker counts the ``clk_sample`` cycles in which a
capture bank is written and, among them, those in which the core's record flag
behind STATUS.RECORD is set. The run fails a capture in which a bank is written
while RECORD is 1, one in which the count grows by fewer than 4,096 writes, so
that a checker whose signals are not connected fails, and a DISARM point after
which a bank is written once the arm level has crossed.

The bound of the ``large_shifts`` measurement follows from :doc:`spec_front`
and :doc:`spec_fitter`. A pass has at most 819 pairs, the 4,095 samples at the
low-rate step of 5.0, and each pair takes one eight-cycle slot, so four passes
take at most 26,208 cycles. The 16,500-cycle figure of :doc:`specification`
leaves 116 cycles beyond the reads for the waits at the three turns, the read
latency, the pipeline fill and the drain, and the fitter takes 14N + 875
cycles, 8,043 at N = 512. The sum is 34,367 cycles, and the bench allows 34,400
for the crossings of START and the interrupt. A measurement that overruns the
bound is aborted by ``rst_core_n``, so that the run reaches its verdict. The
``large_shifts`` measurement took 26,853 cycles on release 3.2's RTL.

.. list-table:: The repairs' runs at 7.407 ns, Verilator at -O1
   :header-rows: 1

   * - Run
     - Release 3.1's RTL
     - Release 3.2's RTL
   * - ``gate_capture_completion``
     - ``BENCH FAIL``: a bank written while RECORD is 1 at 17 to 24 ns, one
       ``clk_core`` cycle, and after DISARM at 0 to 7 ``clk_core`` cycles
     - ``BENCH PASS``
   * - ``capture``
     - ``BENCH PASS``, as the overwrite does not reach the ports
     - ``BENCH PASS``
   * - ``slow_rate``
     - ``BENCH FAIL``: the results and the stream of all three range cases,
       with 421 symbols of ``large_shifts`` against the model's 433 and its
       interrupt 23,861 cycles after START
     - ``BENCH PASS``

The sign-off's faults check holds these runs to the repairs. Each of
``tests/faults/arm_waits_for_acknowledge.patch`` and
``no_low_rate_steps.patch`` puts back one piece of release 3.1's behaviour,
and was seen to fail its run: the first ``gate_capture_completion`` at 17 ns,
the second ``slow_rate`` on ``rate_6p05``. Release 3.2's
``pass_starts_past_step.patch`` and ``rewind_drops_carry.patch`` planted
faults in the phase register and the carrier rewind, which release 3.3
removes, so both went with them.

Release 3.3 plants two faults in its seams instead.
``turn_drops_ones.patch`` drops the all-ones term of the carrier word's turn,
so that the turned word ends one short. ``make check-back-units``, which runs
the back-end unit cases of :doc:`spec_back` among the project's own checks
(``make backend-checks``) beside ``make check-front-units``, finds it.
``seam_folds_ignored.patch`` moves the carrier phase on by one word at every
seam whatever the fold count, and the bench's cases find it.
``read_changes_in_window.patch`` keeps its stalled bank enable on the new read
address.

Reset bypass in scan mode
-------------------------

With ``scan_mode`` at 1 each reset port drives its domain's resets directly,
so a domain leaves reset when its port rises, two edges of its clock earlier
than through its synchronizer. The ``resets`` run checks one edge per domain
on which the two modes differ. The AXI reset monitor stops at the release of
``rst_axi_n`` in this part, because the ready outputs may then rise on the
first edge.

.. table:: Reset bypass checks

   ================  ===============================================================================================
   Reset             Check with ``scan_mode`` at 1
   ================  ===============================================================================================
   ``rst_core_n``    Released 1 ns after a ``clk_core`` edge that carries no ``clk_axi`` edge, with a STATUS read
                     whose handshake is on the last ``clk_axi`` edge before the release. Its data is taken on the
                     next ``clk_axi`` edge, one ``clk_core`` edge after the release, and shows CORE_IN_RESET 0. The
                     same read with ``scan_mode`` at 0 must show 1, which confirms that the read lands on that edge.
   ``rst_axi_n``     A write and a read offered through the reset complete their handshakes on the second
                     ``clk_axi`` edge after the release, where ``scan_mode`` at 0 gives the fourth.
   ``rst_sample_n``  Asserted in mid-capture. The trigger sample is on the port at the first ``clk_sample`` edge
                     after the release and must start the record, which the measurement after it compares with the
                     model. Through the synchronizer that sample would be ignored, and the capture would trigger
                     on a later matching tag and never complete.
   ================  ===============================================================================================

Limits
------

DONE is raised a fixed number of 8-cycle symbol slots after START is accepted,
and START is always accepted on the same phase of ``clk_axi``. The end of a
measurement therefore keeps one phase relative to ``clk_axi`` whatever the
stream or the reset does, and the ``phases`` run reaches only that phase for
DONE. CAPTURED comes from the asynchronous sample domain and reaches the core
on either phase.

The bench cannot see which ``clk_core`` edge raised an event. It checks each
event by its count and by the state that follows it. PASS_CYCLES stopping at
0xFFFFFF, and an event meeting a write that clears it in the same cycle, are
not tested in release 1.0's bench. Release 1.1's limit checks (below) test
the OVER_LIMIT event meeting its clearing write, and reach DONE's other phase
by stretching one ``clk_axi`` cycle.

Run times
---------

.. table:: Wall time of each run on RTL, Verilator 5.046 at -O1, one thread, 7.407 ns

   ================  =============  ==============
   Run               Simulated      Wall time
   ================  =============  ==============
   ``workload``      0.61 ms        0.9 s
   ``modulation``    1.5 ms         2.1 s
   ``offsets``       1.97 ms        2 s
   ``channel``       0.68 ms        0.9 s
   ``slow_rate``     1.1 ms         0.8 s
   ``phase_start``   0.68 ms        0.9 s
   ``backpressure``  1.0 ms         1.4 s
   ``phases``        2.2 ms         2.6 s
   ``resets``        4.0 ms         5.1 s
   ``reset_sweep``   1.0 ms         1.2 s
   ``capture``       5.2 ms         4.6 s
   ``axi``           2.4 ms         3.0 s
   ================  =============  ==============

The ``offsets`` row is that of the RTL of commit ``14f1ce1``, with the seam
cases, and the other rows are earlier releases'. The twelve runs took 26.8 s
together on that RTL, six at a time with the build of
``scripts/gating_run.sh``, and 19.5 s on release 3.2's RTL in the same way.
Each run prints its simulated time before the verdict. Each
run has a watchdog of about twice its simulated time, and every wait for a
response, an interrupt or a stream has its own time-out, so a hang ends the
run with ``BENCH FAIL``.

Mutants that survive
--------------------

The sign-off's mutant check
(``signoff run signoff/qam_analyzer.toml --only design,bench,coverage,mutants``)
catches 28 of the 30 mutants drawn over all modules and 19 of the 20 drawn in
control logic, and the runs together reach 99.2% of the RTL's lines and 98.3%
of its branches. The three survivors cannot be seen at the ports, for these
reasons:

- ``farrow_interpolator``, bit 2 of the low partial product inverted. Bits 5 to
  0 of that product reach only bits 5 to 0 of the lane's total, nothing carries
  out of them, and the sum keeps bits 30 to 12.
- ``lsq_fitter``, bit 15 of ``sum_cross_qi`` inverted at the register's output.
  The register then toggles that bit on every cycle that it holds, and the
  fitter's fixed schedule reads it an odd number of cycles after each write, so
  every read sees the right value.
- ``axil_registers``, the write-ready condition inverted. The mutant takes the
  address and data on the edge that raises ready rather than on the handshake
  edge, which only a master that breaks the AXI rule of holding them stable
  would see. The bench has no such master.

EVM limit checks
----------------

Release 1.1 adds the EVM limit test of :doc:`interface`. Its bench change was
the patch ``eco/evm_limit/bench.patch`` of commit ``a22463a``, and from release
2.0 on ``tb/qam_analyzer_tb.sv`` is release 1.0's bench with that patch
applied. The sign-off accepts at most twelve runs and release 1.0 uses
all twelve, so the new checks run at the end of two existing runs. The ``axi``
run ends with the compare, the interrupt, the refusals and the requests that
meet, and the ``resets`` run ends with each reset around the end of a
measurement. The patch also brings the ``axi`` run's field check to IRQ_ENABLE
bits 4 to 0, and it moves the unmapped address 0x124 of that run to 0x128. The
IRQ_STATUS check of every run covers bit 4, so every measurement of the other
runs also checks that OVER_LIMIT stays 0 with EVM_LIMIT at its reset value.

Both parts measure the ``large_offset`` case, whose EVM reads 0xF021 (93.8%)
from release 3.3 on, and compare every result with the model. The first
measurement of each part runs with EVM_LIMIT at 0 and gives the EVM, the
PASS_CYCLES and the interrupt's ``clk_axi`` edge. Up to release 3.2 these were
16,420 cycles and the 12,138th edge after the START response. Every later
measurement must give the same PASS_CYCLES, and the same edge wherever its
interrupt is enabled. START is always accepted on one phase of ``clk_axi`` and
DONE follows it by a fixed count, so the bench places the requests that must
meet the end of a measurement on that edge. Each such check also confirms from
the handshake and interrupt edges that the two met.

.. table:: Limit checks at the end of the ``axi`` run

   ====================  ===========================================================================
   Step                  Checks
   ====================  ===========================================================================
   register              EVM_LIMIT reads 0 after reset, keeps bits 15 to 0 of 0xFFFF_FFFF,
                         0x5A5A_A5A5 and 0xA5A5_5A5A, and reads 0 in bits 31 to 16. Writes with
                         each partial strobe and to 0x125 to 0x127 answer SLVERR, change nothing and
                         set no REFUSED.
   capture               a write of EVM_LIMIT while ARMED is accepted
   limit 0               DONE alone in IRQ_STATUS and STATUS, at an EVM of 93.8%
   limit equal to EVM    Passes. A write of one below while BUSY answers SLVERR, sets REFUSED and
                         leaves the register, and the measurement is compared with the old limit.
                         Partial strobe and unaligned writes while BUSY set no REFUSED. A write
                         after DONE is accepted and changes neither STATUS nor IRQ_STATUS.
   limit one below       Fails. With IRQ_ENABLE bit 4 alone, ``irq`` rises on the edge that raises
                         DONE's interrupt. Writes of 0 and of one above after DONE change neither
                         bit. ``irq`` follows bit 4 of IRQ_ENABLE by the write response, writing
                         bits 3 to 0 of IRQ_STATUS keeps OVER_LIMIT, and writing 1 to bit 4 clears
                         it.
   limit one above       Passes, and ``irq`` stays low with bit 4 alone enabled. The START before
                         it clears DONE and OVER_LIMIT.
   clear on the event    a write of 1 to IRQ_STATUS bit 4 that changes the register on the event's
                         edge leaves the bit set
   enable on the event   a write of IRQ_ENABLE bit 4 on the event's edge raises ``irq`` on that edge
   START race            A START whose handshake is two ``clk_axi`` edges before the interrupt is
                         refused, and one edge later it is accepted. STATUS then shows BUSY without
                         DONE and OVER_LIMIT, and IRQ_STATUS holds DONE and OVER_LIMIT of the
                         measurement before, set on their usual edge.
   STATUS over the end   Five failing measurements read STATUS every five ``clk_axi`` edges, each
                         one edge later than the one before. Every read shows OVER_LIMIT exactly
                         with DONE, and the first edge that shows DONE follows one that shows neither.
   ====================  ===========================================================================

The ``resets`` part places each reset relative to E, the ``clk_core`` edge
that ends the fit and raises DONE. For this record E is a ``clk_axi`` edge,
and that ``clk_axi`` edge, 0.19 ns after E in the bench, already sees DONE and
raises the interrupt, so E is one ``clk_core`` edge before the count that the
bench's interrupt monitor records. A scratch simulation with the fitter's and
both domains' flops traced on every edge confirmed that anchoring. To reach the
other phase the bench holds ``clk_axi`` for one more ``clk_core`` cycle in
pass 1 of the measurement. That one ``clk_axi`` cycle of three ``clk_core``
cycles moves every later ``clk_axi`` edge by one ``clk_core`` edge and puts E
between two of them. A measurement with the stretched cycle and no reset must
give DONE and OVER_LIMIT with the same results and PASS_CYCLES, and every point
checks the phase of E from the last ``clk_axi`` edge before its reset.

Each reset port falls 1 ns after the ``clk_core`` edge E + n. The core's flops
are then cleared on E + n + 3, and the points sit on the one offset of each
phase that reports DONE, OVER_LIMIT and ABORTED together and on either side of
it. The ``clk_axi`` reset points sit on either side of the last offset that
aborts, which is E - 5 with E on a ``clk_axi`` edge and E - 4 with E between.

.. table:: Reset points at the end of the ``resets`` run

   ================  ===  ======================================  ======================================
   Reset             n    E on a ``clk_axi`` edge                 E between ``clk_axi`` edges
   ================  ===  ======================================  ======================================
   ``rst_core_n``    -3   IRQ_STATUS 0x8 (ABORTED)
   ``rst_core_n``    -2   IRQ_STATUS 0x19 (DONE, ABORTED,         IRQ_STATUS 0x8 (ABORTED)
                          OVER_LIMIT)
   ``rst_core_n``    -1   IRQ_STATUS 0x11 (DONE, OVER_LIMIT)      IRQ_STATUS 0x19 (DONE, ABORTED,
                                                                  OVER_LIMIT)
   ``rst_core_n``    0                                            IRQ_STATUS 0x11 (DONE, OVER_LIMIT)
   ``rst_axi_n``     -5   aborted
   ``rst_axi_n``     -4   completed                               aborted
   ``rst_axi_n``     -3                                           completed
   ================  ===  ======================================  ======================================

.. table:: Limit checks at the end of the ``resets`` run

   ===================  ============================================================================
   Reset                Checks
   ===================  ============================================================================
   ``rst_sample_n``     Held low from 40 ``clk_core`` cycles before the interrupt to 20 after. The
                        results, both OVER_LIMIT bits, the interrupt's edge and RECORD are unchanged.
   ``rst_axi_n``        An EVM_LIMIT read and a write of one above the EVM, offered through the
                        reset, complete on the fourth edge after the release, and the read gives 0.
                        IRQ_STATUS and IRQ_ENABLE read 0, EVM_LIMIT keeps the write, and the record
                        is kept. A completed measurement shows DONE and OVER_LIMIT, so it was
                        compared with the limit of one below the EVM that was set at START. An
                        aborted one shows neither.
   ``rst_core_n``       A STATUS read whose data is taken one ``clk_core`` edge after the release
                        shows CORE_IN_RESET alone. STATUS then shows neither DONE nor OVER_LIMIT,
                        EVM_LIMIT is unchanged, and IRQ_STATUS must equal the value of the points
                        table.
   ===================  ============================================================================

The earlier version of these points took the core's clear to fall on
E + n + 2 and expected ABORTED alone for n = -2 and -1 with E on a ``clk_axi``
edge. The RTL gives 0x19 and 0x11 there, because the synchronizer's output
falls on the second edge and the flops are cleared on the third, and because
the ``clk_axi`` edge on E already sees DONE. :doc:`interface` now gives the
outcomes by phase, and all six core reset points and all four ``clk_axi``
reset points pass.

.. table:: Outcomes of the scratch simulation, port 1 ns after edge E + n

   ======  ===============================  ===============================  ==========================
   n       ``rst_core_n``, E on an edge     ``rst_core_n``, E between        ``rst_axi_n``, on / between
   ======  ===============================  ===============================  ==========================
   -6                                                                        aborted / aborted
   -5      cleared on E - 2, 0x08           cleared on E - 2, 0x08           aborted / aborted
   -4      cleared on E - 1, 0x08           cleared on E - 1, 0x08           completed / aborted
   -3      cleared on E, 0x08               cleared on E, 0x08               completed / completed
   -2      cleared on E + 1, 0x19           cleared on E + 1, 0x08           completed / completed
   -1      cleared on E + 2, 0x11           cleared on E + 2, 0x19           completed / completed
   0       cleared on E + 3, 0x11           cleared on E + 3, 0x11           completed / completed
   1       cleared on E + 4, 0x11           cleared on E + 4, 0x11
   ======  ===============================  ===============================  ==========================

After every core reset STATUS reads 0 and EVM_LIMIT keeps its value. After
every ``clk_axi`` reset IRQ_STATUS and EVM_LIMIT read 0, and STATUS reads
0x1000_004A (RECORD, DONE, OVER_LIMIT) when completed and 0x1000_0002 when
aborted.

The RTL's ``clk_axi`` edge on E sees what ``clk_core`` wrote on E because the
bench's ``clk_axi`` lags by 0.19 ns and RTL flops have no delay. The netlist
meets hold from ``clk_core`` to ``clk_axi`` over the 0.19 to 0.40 ns lag, so
that edge takes the value from before E. The same scratch simulation with
both clocks rising together gives the core reset outcomes with the two
phases exchanged, and the same ``clk_axi`` reset outcomes. The bench does not
check the limit points on the netlist. No record of this bench stores no
symbol, so the limit test of such a measurement is checked in the gating
bench (Release 2.1 checks, below).

.. table:: Run times with the limit checks, Verilator 5.046, one thread

   ==========  =========================  =========================
   Run         Release 1.0                Release 1.1
   ==========  =========================  =========================
   ``axi``     0.83 ms, 0.9 s             2.8 ms, 2.7 s
   ``resets``  1.4 ms, 1.5 s              4.5 ms, 4.3 s
   ==========  =========================  =========================

The sign-off's ``rtl_simulation_s`` for all twelve runs is 21.7 s with eight
checks at a time (run ``bench_3_2``, :doc:`../runs/release_3_2`), and the
workload's ``bench_pass_cycles`` stays at 16,428. Every run passes, so the
sign-off judges coverage and mutants. Line coverage is 99.6% and branch
coverage 98.7%. The bench catches 29 of the 30 mutants of the full draw
(96.7%) and 17 of the 20 control mutants (85.0%), and four survive.

.. list-table:: Surviving mutants, run ``bench_3_2``
   :header-rows: 1

   * - Mutant
     - Change
     - Why the bench passes
   * - 16
     - ``!write_enable`` stuck at 1 in ``sram_1p_512x32.sv`` line 22
     - the symbol buffer reads during a write, which no port shows, and the port comparison's bound assertion catches in every run
   * - 102
     - ``write_ready`` inverted as the condition that loads ``write_word`` in ``axil_registers.sv`` line 185
     - only a master that breaks the AXI protocol would see it
   * - 103
     - a constant bit inverted in the clear branch of ``fit_done`` in ``lsq_fitter.sv`` line 1590
     - the pass sequencer takes ``fit_done`` only in the fit
   * - 110
     - ``settled == 3'd2`` stuck at 1 in ``timing_recovery.sv`` line 300
     - the candidate frequency word is then formed in every cycle, but its inputs hold from the frequency step to the next landing, and a landing applies only once ``settled`` is 4, which the RTL asserts, so the mutant equals the design at every port

Clock gating bench
------------------

The unit clock gates of release 2.0 are compared with release 1.1 on sequences
that the bench does not drive. ``gating_tb`` (``tests/gating/gating_tb.sv``)
is a copy of ``qam_analyzer_tb`` that keeps its tasks, case files and checks,
leaves out the processes of the twelve runs, and adds the nine runs of
``tests/gating/gating_tests.svh``, chosen by ``+test=gate_NAME``, the last of
them ``gate_capture_completion`` (Capture completion). They abort
measurements through ``rst_axi_n`` at points of every pass and of the fit, with
and without a START at once, reset the core in every pass and inside the
fitter's tail, accept START from 8 to 2,000 cycles after DONE, write the
configuration inside the tails and in a core reset, hold pass 4 for 40,000
cycles on the stream, force measurements that store no symbol and check
their limit test, and mix these at random from the seed. After every
measurement that a run completes it reads the twelve result and status
registers, so that results the run does not check still reach the ports.
The runs read inside the design only signals that release 1.1 has under the
same name.

``make check-port-trace`` (``scripts/port_trace.sh``) builds the bench and the
gating bench on this RTL and on release 3.0's (commit ``0fc1a50``), runs every
run on both at 7.407 ns, and compares the output ports in every cycle. This RTL
must equal release 3.0 until the RTL first acts differently. The design's build
alone binds ``tests/trace/repair_monitor.sv`` into ``qam_analyzer``, which
writes the first ``clk_core`` edge of a read from the record's end
(``direction``) or of ``arm`` falling on an acknowledge that a reset has
cleared (``capture``). A difference from that edge on is accepted and counted
as ``repairs``, and any earlier difference fails the target. Pass 1 of every
measurement reads from the record's end, so the comparison holds a run to
release 3.0 only up to the first read of its first measurement, that is over
its register accesses, captures and commands before that read. Within a
measurement the unit cases, the model's cases and the seam cases hold the
function instead. The comparison fails when the monitor's file is missing, and
with an empty file or a time after the difference it reported ``gate_random``
as differing. The module ``tests/trace/port_trace.sv``, bound into
``qam_analyzer`` in both builds, writes each change of the ports on the clock
edge that sees it and a last line when the simulation ends.
``tests/trace/compare_traces.py`` compares the two traces. The builds run with
assertions on, each simulation stops at its first failed assertion, and a run
that hangs ends after 15 minutes. An optional third argument of the script
names a tree with ``design.json`` and ``rtl`` that replaces this RTL, which is
how an edited copy is compared.

Both builds also bind ``tests/trace/read_restart_check.sv`` into
``capture_read``. It asserts that no pass starts while one reads, the rule that
the two-cycle bank read rests on (:doc:`specification`, Memories). A copy of
release 3.0's RTL whose capture read never ends its pass stopped the
``workload`` run at the first seam with ``read_restart_check.sv:13: Assertion
failed``.

The table below is kept from release 2.1's comparison with release 2.0, whose
differences the script still knows. Against release 2.1 none of them occurs.

Release 2.1 changes ID and fails the limit test of a measurement that stores
no symbol while EVM_LIMIT is not 0. Such a measurement is called an empty
failure below. Its result is held from the ``clk_core`` edge that ends the fit
until the next measurement ends or ``rst_core_n`` clears the core. Its event
is set with IRQ_STATUS.DONE and stays set until a write of 1 to IRQ_STATUS
bit 4 or ``rst_axi_n``. The comparison accepts a difference from release 2.0
only in the bits and cycles of the table below, and there the design must
give release 2.1's value. A response stays on ``s_axil_rdata`` until the next
response or a reset of the port, and so does its window.

.. list-table:: Differences accepted from release 2.0
   :header-rows: 1

   * - Kind
     - Bits
     - Cycles
     - Release 2.1
   * - ID
     - ``s_axil_rdata`` bits 1 and 0
     - the response to a read of address 0x000
     - 2'b10 of 0x514D_0002
   * - STATUS.OVER_LIMIT
     - ``s_axil_rdata`` bit 6
     - the response to a read of 0x008 decoded while DONE is 1 and an empty failure is held
     - 1
   * - IRQ_STATUS.OVER_LIMIT
     - ``s_axil_rdata`` bit 4
     - the response to a read of 0x00C decoded while the event of an empty failure is set
     - 1
   * - ``irq``
     - ``irq``
     - every cycle in which that event and IRQ_ENABLE bit 4 are set
     - 1

The trace module computes these windows as release 2.1 sets and clears the
bits, from signals that both releases have under the same name. It takes the
read address on each ``clk_axi`` edge with ``s_axil_arready`` high, as the
register block does, and reads ``stored_count``, ``config_evm_limit``,
``done``, the done toggle and its ``clk_axi`` copy, the resets, and inside the
register block the IRQ_STATUS write and the next IRQ_ENABLE. Its accept lines
give the bits, release 2.1's value and the number of the response. The
comparison takes the windows from the design's trace. The reference's own can
close later, because the bench clears IRQ_STATUS by writing back what it read,
and on release 2.0 that value has bit 4 at 0.

A run passes when the traces are equal outside these windows and end at the
same time, and the design's simulation ends with BENCH PASS. The reference
runs the same bench, whose ID checks expect release 2.1, so its simulation may
end with BENCH FAIL, but only in a run with an accepted difference. It must
still reach the bench's verdict with exit status 0 and without a watchdog
stop. Any other difference fails the run with the line ``traces differ``,
which the sign-off's fault ``gate_misses_launch`` expects. Its fault
``fitter_stops_after_abort`` runs ``gate_abort`` alone through
``scripts/gating_run.sh`` and expects the design's assertion that no work
reaches the stopped fitter, since the comparison accepts every difference from
a measurement's first reversed read on. Each pass line counts the accepted
differences by kind, a response or a rise of ``irq`` counting once, and gives
the first times. The last line sums them over all runs.

.. list-table:: Port comparison with release 2.0
   :header-rows: 1

   * - Runs
     - Result
   * - twelve locked runs
     - 12 equal, 1,136 to 9,408 port changes each. ``axi`` differs in 3 ID reads and ``resets`` in 1, where the reference fails its ID check.
   * - eight gating runs
     - 8 equal, 2,711 to 25,239 port changes each. ``gate_zero`` differs in 1 ID read, 5 STATUS reads, 4 IRQ_STATUS reads and 6 rises of ``irq``, and the reference passes it.
   * - this RTL with ID 0x514D_0003
     - 3 of 20 differ, ``axi``, ``resets`` and ``gate_zero``, each at its first ID read in bit 0
   * - this RTL failing a measurement that stores symbols in place of an empty one
     - 2 of 20 differ, ``axi`` in STATUS bit 6 after a measurement with symbols, and ``gate_zero`` where the first empty failure leaves ``irq`` and STATUS bit 6 at 0
   * - this RTL failing an empty measurement also with EVM_LIMIT 0
     - 1 of 20 differs, ``gate_zero`` in STATUS bit 6 of its first empty measurement

The two base measurements that a START 1 and 100 cycles after DONE clears
cannot be read first. The whole comparison takes about 5.3 minutes with four
simulations at a time. An aborted fit still writes its results into the
result registers without DONE, in both releases, which :doc:`interface` does
not state.

Release 2.1 checks
------------------

Release 2.1 changes ID and the limit test of a measurement that stores no
symbol (:doc:`specification`, Release 2.1). The ``axi`` run reads ID after
reset, and the ``resets`` run reads it through the ``clk_axi`` reset of scan
mode. Both expect release 2.1's value. On a copy of the RTL with release 2.0's
ID, each of the two runs fails that one check.

No register setting makes a measurement store no symbol. A scratch copy of
the bench measured records with EVM_LIMIT at 1 under the settings that could
shorten pass 4 the most, and every measurement stored symbols. A TIMING_GAIN
of 0x0003_FFFF sets every shift to 15 with both paths on.

.. table:: Settings tried for a measurement without symbols

   ======================  =================================================  ============
   Record                  Setting                                            SYMBOL_COUNT
   ======================  =================================================  ============
   ``workload``            TIMING_STEP 0, below 6.0 samples                   512
   ``workload``            TIMING_STEP 0xFFFF_FFFF, 16.0 samples              328
   ``workload``            TIMING_STEP 12.0 samples, TIMING_GAIN 0x0003_FFFF  412
   ``workload``            TIMING_STEP 6.0 samples, TIMING_GAIN 0x0003_FFFF   357
   zeros                   TIMING_STEP 0xFFFF_FFFF                            327
   random samples          TIMING_STEP 0xFFFF_FFFF, TIMING_GAIN 0x0003_FFFF   381
   full-scale square wave  TIMING_STEP 12.0 samples, TIMING_GAIN 0x0003_FFFF  306
   random samples          as above with 16.0 samples and every MF_COEF 0     327
   ======================  =================================================  ============

The timing loop clamps its step to 6.0 to 12.0 samples per symbol, a record is
always 4,096 samples, START needs a complete record, and a measurement that a
reset aborts sets no DONE. The limit test of a measurement without symbols is
therefore checked by a force. The sign-off's rules keep this bench out of the
design, so the check runs in the gating bench's ``gate_zero`` run, which
already holds the equalizer's store flag (``equalized_store``) low. The limit
of 0xFFFF in the table below is the largest, which an EVM of 0 passes, so only
the count can fail the measurement.

.. table:: Limit checks of the ``gate_zero`` run

   ==================  ===========================================================================
   Measurements        Checks
   ==================  ===========================================================================
   EVM_LIMIT 0, three  SYMBOL_COUNT and EVM read 0, and STATUS and IRQ_STATUS show DONE without
                       OVER_LIMIT. The third, with IRQ_ENABLE bits 0 and 4, gives the edge of
                       DONE's interrupt, 8,226 ``clk_axi`` edges after the START response.
   EVM_LIMIT 0xFFFF,   IRQ_ENABLE bit 4 alone. Each measurement reads STATUS every five
   five                ``clk_axi`` edges over the end, one edge later than the one before, and
                       every read shows OVER_LIMIT exactly with DONE. The first edge that shows
                       DONE follows one that shows neither. ``irq`` rises on the edge of DONE's
                       interrupt, IRQ_STATUS holds DONE and OVER_LIMIT, and SYMBOL_COUNT and EVM
                       read 0.
   the fifth again     ``irq`` falls with IRQ_ENABLE at 0, rises with bit 4 set again, and falls
                       when IRQ_STATUS bit 4 is cleared, which leaves DONE.
   EVM_LIMIT 0xFFFF,   The force is released. The ``workload`` record stores its symbols, matches
   one                 the model and gives DONE alone.
   ==================  ===========================================================================

The run reads ID and expects the outcome of the release that it finds, a
failure from release 2.1 on and a pass where ID reads 0x514D_0001, so that the
bench still passes on the reference release of ``make check-port-trace``. The
STATUS reads, IRQ_STATUS and ``irq`` of this part differ at the ports from an
earlier release's by the change itself, and so does every ID read.

.. table:: The ``gate_zero`` run on three RTLs

   ============================================  ==============================================================
   RTL                                           Result
   ============================================  ==============================================================
   release 2.1                                   ``BENCH PASS``, 65 checks
   release 2.0, commit ``d051faf``               ``BENCH PASS``, 65 checks, on release 2.0's outcome
   release 2.1 with fault ``zero_count_passes``  ``BENCH FAIL``, 15 checks fail: the five STATUS checks, the five
                                                 interrupt edges, four IRQ_STATUS values and ``irq`` with bit 4
                                                 set again
   ============================================  ==============================================================

The fault (``tests/faults/zero_count_passes.patch``) takes the count out of the
comparison in ``pass_sequencer``. The ``axi`` and ``resets`` runs of the locked
bench still pass with it, since no record of theirs stores no symbol.

The ``gate_zero`` run now simulates 1.6 ms in about 1.5 s of one thread,
against 0.56 ms before, and its watchdog is 3 ms. The locked runs keep their
simulated times, and ``signoff run signoff/qam_analyzer.toml --only
design,bench`` passes all twelve in an ``rtl_simulation_s`` of 24.7 s, four
at a time on a shared machine. ``--only mutants,coverage`` gives 99.3% of the
lines and 98.5% of the branches, and the bench catches 28 of the 30 mutants of
the full draw and 18 of the 20 control mutants, as on release 2.0. Mutants 0
and 14 of the full draw and control mutants 103 and 104 survive, and none of
the draw falls on the changed comparison. The fitter's branch for a count of
0 (``lsq_fitter.sv`` line 1589) stays uncovered, since only the force reaches
it.

Seam cases
----------

The pass seams of :doc:`spec_front` and :doc:`spec_back` continue the timing
grid and the carrier across each seam, with the record read the other way in
the next pass, and turn the equalizer round for pass 4. Release 3.2 restarted
both loops at sample 0 instead, at the phase that their frequency words
implied, and a few records then read above the chain's EVM bound. The bench
measures fourteen records of that fault, seven at each of the filter lengths
13 and 25. Each is compared with the model as every case is, and its EVM is
also held to the window of its true impairments, which does not come from the
model. A seam fault therefore fails on the window itself, whatever model wrote
the case.

.. table:: Seam cases

   ====================  =====  =======  =====  ==============  ====================================
   Case                  Order  Rate     SNR    Start           Carrier offset (cycles per symbol)
   ====================  =====  =======  =====  ==============  ====================================
   ``false_lock_11p4``   256    8.0      40 dB  11.4 degrees    8.5 x 10^-5
   ``false_lock_9``      256    8.0      40 dB  9 degrees       -2 x 10^-4
   ``false_lock_43``     256    8.0      40 dB  43 degrees      -2 x 10^-4
   ``above_bound_78``    256    8.0      40 dB  78 degrees      0
   ``above_bound_16``    256    8.0      40 dB  16 degrees      10^-4
   ``range_top_qam256``  256    11.9     48 dB  from the seed   from the seed
   ``range_top_qam64``   64     10.5     48 dB  from the seed   from the seed
   ====================  =====  =======  =====  ==============  ====================================

Each case's folder is ``NAME_taps_13`` or ``NAME_taps_25``. The register
words are those of ``analyzer.registers()`` for the order and the filter
length, with TIMING_STEP at the record's rate. 256-QAM takes MODE 0x13 and
SLICER_SCALE 9, and 64-QAM MODE 0x12 and SLICER_SCALE 10. The seed gives the
symbols, the noise and a timing offset of 0 to 1 symbol. For the two range
cases it also gives a start from 0 to 90 degrees and a carrier offset within
10^-4 cycles per symbol, as in the model's range checks.

EVM window
^^^^^^^^^^

``make_cases.py`` writes a fifth file, ``bound.hex``, for each seam case. It
holds two words, the lowest and the highest EVM word that the bounds of
``check_model.py`` accept, 0.92 of the true EVM to 1.08 sqrt(EVM_true^2 +
0.025^2). The words have the EVM register's 16 fraction bits and are rounded
inwards. A true EVM of 1.0% at 40 dB gives 0x025B to 0x0771 (0.92% to 2.91%),
and 0.40% at 48 dB gives 0x00F1 to 0x06FF (0.37% to 2.73%). After the
comparison the bench reads EVM and fails a value outside the window. A seam
case without ``bound.hex`` fails.

Runs
^^^^

The sign-off allows twelve runs and all twelve are in use, so the ``offsets``
run measures ``qam256_offsets`` and then the 13-tap seam and fault cases. The
run ``+test=seams`` measures the seam and fault cases of the built filter
length alone, and the sign-off does not list it. The sign-off's bench keeps the design's
parameters, so the 25-tap cases run in a separate build of the bench with
``-DBENCH_TAPS=25``, which sets TAPS of ``dut`` to 25. Every other run of that
build measures 13-tap cases and fails.

``make check-seams`` (``scripts/seam_run.sh``) makes that build and runs
``seams`` in it, among the project's own checks (``make backend-checks``) and
in ``make ci``. The ``seams`` run at 25 taps simulates 1.72 ms in about 2 s,
and the ``offsets`` run's time is in `Run times`_.

Choice of seeds
^^^^^^^^^^^^^^^

The seeds were chosen to show the old fault. For each case and filter length
the seed is the first from 5000 up whose record release 3.2's model (commit
``9feb0b0``) reads outside the bounds of ``check_model.py`` and this model
reads within them. Over the records of seeds 5000 to 5199, release 3.2's model
reads 3 to 12 of the 200 outside the bounds at 8.0 samples per symbol, and 26
to 79 at the top of the range. Release 3.3's model read none of the 8.0
records outside, and 1 or 2 of 200 at the top of the range.

.. table:: Reported EVM of the chosen records

   ============================  ====  ===============  ===============  ===============
   Case                          Seed  Release 3.2      This model       Window
   ============================  ====  ===============  ===============  ===============
   ``false_lock_11p4_taps_13``   5066  3.14% (0x080D)   1.27% (0x0342)   0x025B..0x0771
   ``false_lock_9_taps_13``      5066  3.19% (0x082A)   1.27% (0x033F)   0x025B..0x0771
   ``false_lock_43_taps_13``     5002  4.81% (0x0C4E)   1.33% (0x0368)   0x025B..0x0771
   ``above_bound_78_taps_13``    5066  3.18% (0x0825)   1.28% (0x0347)   0x025B..0x0771
   ``above_bound_16_taps_13``    5002  5.98% (0x0F51)   1.33% (0x0367)   0x025B..0x0771
   ``range_top_qam256_taps_13``  5002  6.72% (0x1134)   1.03% (0x02A4)   0x00F1..0x06FF
   ``range_top_qam64_taps_13``   5002  3.09% (0x07EB)   1.32% (0x0363)   0x00F1..0x06FF
   ``false_lock_11p4_taps_25``   5018  3.43% (0x08C9)   1.39% (0x0391)   0x025B..0x0771
   ``false_lock_9_taps_25``      5018  3.49% (0x08F0)   1.39% (0x0390)   0x025B..0x0771
   ``false_lock_43_taps_25``     5002  6.38% (0x1053)   2.15% (0x0580)   0x025B..0x0771
   ``above_bound_78_taps_25``    5018  3.34% (0x088A)   1.40% (0x0397)   0x025B..0x0771
   ``above_bound_16_taps_25``    5018  3.46% (0x08DD)   1.40% (0x0394)   0x025B..0x0771
   ``range_top_qam256_taps_25``  5002  5.37% (0x0DC1)   0.97% (0x027D)   0x00F1..0x06FF
   ``range_top_qam64_taps_25``   5003  4.56% (0x0BAE)   1.28% (0x0348)   0x00F1..0x06FF
   ============================  ====  ===============  ===============  ===============

Seed 5002 starts the range cases at 69.0 degrees with an offset of -4.8 x
10^-5, and seed 5003 at 11.7 degrees with 7.6 x 10^-7. With these seeds
release 3.2's CARRIER_FREQ_EST ends more than 5% off the true offset in two
of the cases at 8.0 samples per symbol, ``false_lock_43_taps_25`` at -0.54 x
10^-4 and ``above_bound_16_taps_13`` at 1.86 x 10^-4, and within 5% in the
other six with an offset.

Model checks
^^^^^^^^^^^^

``check_model.py`` holds the model to the same bounds over wider sets. Every
record has a random timing offset, a start from 0 to 90 degrees and a carrier
offset within 2 x 10^-4 cycles per symbol, with TIMING_STEP at the record's
rate, at 13 and at 25 taps.

.. table:: Seam checks of the model

   ===================================  ==========================================  ===========  ==========  ==========
   Check                                Records                                     Seeds        Release     This model
                                                                                                 3.2 fails   fails
   ===================================  ==========================================  ===========  ==========  ==========
   ``seams_offsets_taps_13``            48 of 256-QAM at 8.0, 40 dB                 2000..2047   3           0
   ``seams_offsets_taps_25``            the same at 25 taps                         2000..2047   1           0
   ``seams_rate_order_3_taps_13``       24 of 256-QAM at 10.0 to 12.0, 48 dB        2200..2223   7           0
   ``seams_rate_order_3_taps_25``       the same at 25 taps                         2200..2223   9           0
   ``seams_rate_order_2_taps_13``       24 of 64-QAM at 10.0 to 12.0, 48 dB         2300..2323   5           0
   ``seams_rate_order_2_taps_25``       the same at 25 taps                         2300..2323   5           0
   ``case_NAME``                        each seam case at its own filter length     as above     14 of 14    0
   ===================================  ==========================================  ===========  ==========  ==========

With release 3.2's model files the whole file gave 45 passed and 28 failed.
The model of commit ``3a6d26d`` gives 83 passed and 4 failed of its 87 checks,
``bounds_large_offset`` and ``count_taps_25``, which fail as before the seams
changed, ``bounds_hot_signal`` and ``case_timing_10p369_taps_25`` (README,
Known misses). The earlier seam and
range checks ``seams_qam256``, ``seams_qam256_rate_11``,
``rate_11p9_order_3`` and ``rate_12_order_2`` pass.

Results
^^^^^^^

.. table:: Seam runs at 7.407 ns

   =====================  ================================  ================================  ====================
   Run                    Release 3.2's RTL, cases of this  Release 3.2's RTL, cases of       RTL of ``14f1ce1``
                          model                             release 3.2's model
   =====================  ================================  ================================  ====================
   ``offsets``, 13 taps   ``BENCH FAIL``, 24 of 120 checks  ``BENCH FAIL``, 7 of 120 checks,  ``BENCH PASS``, 120
                          with all seven EVM windows        the seven EVM windows alone       checks
   ``seams``, 25 taps     ``BENCH FAIL``, 21 of 106 checks  ``BENCH FAIL``, 7 of 106 checks,  ``BENCH PASS``, 106
                          with all seven EVM windows        the seven EVM windows alone       checks
   =====================  ================================  ================================  ====================

Release 3.2's RTL reports the EVM words of release 3.2's model exactly. With
cases that release 3.2's model writes for the same seeds, every result and
every stored symbol matches, and only the windows fail. With that model's
cases for seed 5000, which it reads within the bounds, the ``seams`` run at 13
taps passes all 106 checks. On the repaired RTL each of the fourteen cases
reports this model's EVM word, and the other eleven runs of the sign-off pass
with the regenerated cases.

The 25-tap build is not part of the sign-off's bench, and ``make
check-seams`` runs it. The records that release 3.3's model read outside the
bounds at the top of the range (seed 5039 of ``range_top_qam64`` at both
lengths, 5088 at 25 taps, and 5155 of ``range_top_qam256`` at 13 taps, at up
to 13.5% EVM) read 0.82% to 1.01% on the model of commit ``3a6d26d``.

Fault cases
^^^^^^^^^^^

Eight further cases hold the faults of release 3.3 (review rows Y7 and Y8 of
:doc:`design_review`), each at the filter length at which it was reported and
with ``bound.hex``. The ``lock`` cases are 256-QAM records at 8.0 samples per
symbol and 40 dB that release 3.3 locks about 8 degrees off. The ``hang`` and
``timing`` cases are records at 10 to 12 samples per symbol and 48 dB whose
strobe starts near the Gardner detector's null. The ``timing`` cases take the
timing offset of the reported record, with symbol n at sample (n - t0) times
the rate, and the others draw it from the seed. The register words are those
of ``analyzer.registers()``, with CARRIER_GAIN 0x060E_050C at 256-QAM and
0x050D_060D at 64-QAM. The ``lock`` and ``hang`` seeds are from 5000 up and
read outside the bounds on release 3.3's model, and the ``timing`` seeds are
from 7000 up and read outside them on the model of commit ``74e07b9``, the
first with release 3.3's model within them.

The EVM words below were read by ``scripts/seam_run.sh`` with these cases and
this bench on three RTLs: release 3.3's (commit ``18b4bea``), commit
``74e07b9``'s and commit ``3a6d26d``'s. On the first two the runs also fail
the comparison with the model.

.. table:: Fault cases

   ==============================  =====  =========  ======  ============  ===========  ======  ===============  ===============  ===============
   Case                            Order  Rate       t0      Start         Offset       Seed    Release 3.3      ``74e07b9``      ``3a6d26d``
   ==============================  =====  =========  ======  ============  ===========  ======  ===============  ===============  ===============
   ``lock_43p9_taps_13``           256    8.0        seed    43.9 degrees  -2.1e-5      6058    6.33% (0x1037)   1.50% (0x03D9)   1.50% (0x03D9)
   ``lock_38p3_taps_13``           256    8.0        seed    38.3 degrees  4.9e-5       5639    6.20% (0x0FDE)   1.32% (0x0367)   1.32% (0x0364)
   ``hang_qam64_11p636_taps_13``   64     11.636     seed    59.7 degrees  9.1e-5       5341    3.00% (0x07AE)   1.61% (0x0420)   0.84% (0x0227)
   ``hang_qam256_11p758_taps_25``  256    11.758     seed    23.1 degrees  -1.54e-4     5158    3.56% (0x091C)   0.94% (0x0267)   0.96% (0x0273)
   ``hang_qam256_10p369_taps_25``  256    10.369     seed    18.5 degrees  1.1e-5       5028    6.67% (0x1116)   0.95% (0x026E)   0.95% (0x026E)
   ``timing_11p697_taps_13``       64     11.697075  0.3841  28.6 degrees  1.93e-4      7137    1.14% (0x02E9)   4.24% (0x0AD9)   0.93% (0x0262)
   ``timing_11p758_taps_25``       256    11.758499  0.2393  23.1 degrees  -1.544e-4    7045    1.49% (0x03D2)   5.23% (0x0D63)   0.95% (0x0271)
   ``timing_10p369_taps_25``       256    10.369476  0.3139  18.5 degrees  1.08e-5      17949   2.75% (0x070E)   2.76% (0x0710)   2.76% (0x0710)
   ==============================  =====  =========  ======  ============  ===========  ======  ===============  ===============  ===============

The 13-tap cases run in the ``offsets`` run and the 25-tap ones in ``make
check-seams``, except ``timing_10p369_taps_25``. Of 18,600 seeds of that record
only 17949 and 19416 read outside the bounds on the model of commit
``74e07b9``, at 2.76%, and both read the same on commit ``3a6d26d``'s model,
since pass 1 locks without the half-symbol move's help and the word that
passes 2 to 4 carry is 0.001 to 0.002 samples low. The case reads outside
its window on all three RTLs and is therefore an open record. It runs in
``+test=open_records`` at 25 taps (``make check-open-records``), which is in
neither the sign-off's bench nor ``make ci`` and fails on commit ``3a6d26d``.
No record of the two reported 25-tap false locks (starts of 57.8 and 42.3
degrees, the second with CARRIER_FREQ 2.122 x 10^-3) was found among 4,600
seeds that release 3.3's model was run on, so those two rows have no case.
