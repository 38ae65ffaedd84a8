Specification of the QAM/PSK modulation analyzer
================================================

The modulation analyzer, ``qam_analyzer``, is the block of the vector signal
analyzer's baseband ASIC that measures the quality of a captured QAM or PSK
signal. It is one flat block on IHP SG13G2, closed at a 135 MHz core clock
at the slow corner (1.08 V, 125 C), with about 33,000 standard cells and nine
SRAM macros. A capture port writes a record of 4,096 complex samples into the
capture buffer on the sample clock. The analyzer then works through the record
four times at one symbol per eight core cycles and reports the error vector
magnitude (EVM), the I/Q offset, the gain imbalance and the quadrature error
over AXI4-Lite. The equalized symbols also leave on a 32-bit valid/ready
stream.

This document is the specification from which the RTL, the reference model
and the testbench are written. The ports and registers are specified in
:doc:`interface`. The arithmetic of the units is specified in
:doc:`spec_front`, :doc:`spec_back` and :doc:`spec_fitter`, and the reference
model in :doc:`spec_model`. What the chip needs to integrate the block is in
:doc:`integration`.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk_core``
     - port at the south-west
     - 7.407 ns
     - processing, capture read ports, symbol buffer, stream
   * - ``clk_axi``
     - port beside ``clk_core``
     - 14.814 ns
     - AXI4-Lite slave, registers and ``irq``
   * - ``clk_sample``
     - port at the south-west
     - 16.27 ns
     - capture write ports and the trigger

``clk_axi`` is ``clk_core`` divided by two in the chip's clock generator. Its
rising edges fall on every other rising edge of ``clk_core``, and it reaches
the block's port between 0.19 ns and 0.40 ns after ``clk_core`` because the
divider's flop lies in its path. The constraints model that window as source
latency, so that hold between the two clocks is checked across it. Paths
between ``clk_core`` and ``clk_axi`` are ordinary synchronous paths of one core
period. ``clk_sample`` is asynchronous to both.

The block has two modes. In ``func`` the inputs ``scan_mode`` and ``scan_en``
are held at 0. In ``shift`` both are held at 1 and every clock runs at 40 ns
(25 MHz).

Measurement
-----------

A measurement starts with a capture. Software writes the trigger settings and
arms the capture. The sample domain waits for the first valid sample whose tag
matches the trigger, and writes it and the next 4,095 valid samples at sample
indices 0 to 4,095. At eight samples per symbol the record holds 512 symbol
intervals.

Software then starts the measurement. The pass sequencer reads the record four
times, once per pass, at one sample per core cycle. Passes 1 and 3 read it
from sample 4,095 down to sample 0, and passes 2 and 4 from sample 0 up:

.. list-table:: Passes
   :header-rows: 1

   * - Pass
     - Read
     - Timing loop
     - Carrier loop
     - Equalizer
   * - 1
     - from the end
     - pulls in the phase, with a half-symbol move where the strobe sits at the detector's null
     - acquires on corner symbols
     - holds
   * - 2
     - from the start
     - acquires to pair 256, then settles
     - acquires on full decisions, with the ring corners where the sample lies in the outer quarters of its cell
     - holds
   * - 3
     - from the end
     - settles
     - tracks on full decisions
     - adapts
   * - 4
     - from the start
     - tracks
     - tracks on full decisions
     - turns its taps round and keeps adapting, and its whole-window symbols are stored in the symbol buffer

The least-squares fitter then reads the stored symbols back, rebuilds the
ideal reference by slicing them, and solves for the results. Pass 4 reads the
record forward, so the stored symbols are in time order, and the stream sends
them in that order after pass 4, at lower priority than the fitter.

Each pass starts reading while the previous pass drains. A pass that turns
round starts on the bank that the previous pass read last, so its first read
waits one cycle (Memories), and the four passes read 4 x 4,096 = 16,384
samples in 16,387 cycles when no read stalls.

A carrier offset of 1e-4 cycles per symbol turns the carrier by 0.051 cycles
(18 degrees) over a pass, while a 256-QAM corner point lies 2 degrees from its
decision boundary, so each seam must hand both loops on where they are. Because
the next pass reads the other way, it starts from the instants and the phase at
the end of the last pass. The timing loop continues its grid of strobes
mirrored about the record's end, the carrier loop keeps its phase and turns its
frequency word round, and the equalizer turns its taps round for pass 4
(:doc:`spec_front` and :doc:`spec_back`, Pass seams). Loop updates are gated
off after each seam until the interpolator, the filter and the equalizer's
delay line hold samples of the new pass only.

The processing time from the accepted start to the last pass-4 symbol written
to the symbol buffer is at most 16,500 core cycles on a record at exactly one
eighth of the sample rate. The 16,387 read cycles leave 113 cycles for the
read latency, the pipeline fill and the drain of the last stored symbol
through the equalizer. The PASS_CYCLES register reports the figure for every
measurement.

Units and pipeline
------------------

The record is read at one sample per core cycle. The interpolator turns it into
two samples per symbol, on-time and mid-symbol, three to five input samples
apart as the timing loop moves the strobe. A six-entry queue after the
interpolator releases them to the matched filter in symbol pairs, in fixed
eight-cycle slots. Reads stall for one cycle where a pass turns round, one
cycle in six at a low rate (:doc:`spec_front`), and when the queue is full,
which happens only while the record's symbol rate is above one eighth of the
sample rate. When the queue holds no complete pair at the start of a slot, the
whole slot is skipped and no delay line, NCO or loop downstream advances, so
each symbol keeps its own on-time and mid-symbol pair. From the matched filter
on, every unit works in fixed eight-cycle slots and shares its multipliers over
them.

The plan drew a four-entry queue. The interpolator's pipeline holds up to
three samples in flight that the queue must take, and with four or five
entries the read hold rose in most slots, so that four passes at exactly eight
samples per symbol took 24,587 cycles. Six entries never overflow and keep
reads free of stalls on such a record, as :doc:`spec_front` derives.

The datapath's results depend only on the record and the configuration, never
on stall timing or stream back-pressure. Loop corrections that travel upstream
(the timing error to the interpolator's NCO) are applied at a fixed symbol
count. This is what makes the reference model exact at the level of symbol
sequences.

.. list-table:: Units, work per symbol and cell budget
   :header-rows: 1

   * - Unit
     - Work per symbol
     - Multipliers
     - Cell budget
   * - ``capture_write``
     - arm, trigger on ``smp_tag``, bank write, Gray write pointer
     - 0
     - 600
   * - ``capture_read``
     - read address, eight banks, bank registers, read select
     - 0
     - 1,500
   * - ``farrow_interpolator``
     - cubic Farrow, two outputs, timing NCO, output queue
     - 2
     - 2,500
   * - ``matched_filter``
     - ``TAPS``-tap symmetric RRC on I and Q, two outputs
     - 5
     - 5,500
   * - ``timing_recovery``
     - Gardner detector and loop filter, steps the NCO
     - 1
     - 1,500
   * - ``carrier_loop``
     - rotator, slicer, phase detector, loop filter, NCO, table
     - 6
     - 5,000
   * - ``lms_equalizer``
     - 8-tap complex FIR and tap update
     - 16
     - 11,000
   * - ``symbol_slicer``
     - QPSK, 16-, 64- and 256-QAM decisions (three instances)
     - 0
     - 900
   * - ``symbol_store``
     - pass-4 writes, fitter read-back, stream read-back
     - 0
     - 500
   * - ``lsq_fitter``
     - sums during read-back, then a sequential solve
     - 2
     - 3,000
   * - ``pass_sequencer``
     - passes 1 to 4, read-back, done
     - 0
     - 500
   * - ``axil_registers``
     - AXI4-Lite slave, control, coefficients, results, interrupt
     - 0
     - 2,000

The budgets add up to 34,500 cells, 32 multipliers among them. The kit has no
full-adder cell, so a 16 x 16 multiplier costs about 600 cells, and the
multipliers take about 19,000 cells. ``TAPS`` is the matched filter's length,
odd, from 13 to 25. The symmetric filter folds its taps to (TAPS + 1) / 2
products per output and rail, so it needs ceil((TAPS + 1) / 4) multipliers to
keep one symbol per eight cycles: 4 at 13 taps, 5 at 17 and 7 at 25. Each
multiplier step adds or removes about 600 cells. The measured counts per unit
are in the first synthesis record under ``runs/``.

A third slicer instance sits in the fitter, which rebuilds the reference from
the stored symbol alone. This keeps the stored word to the equalized symbol
and lets the stream send the same word.

Only symbols whose whole window (interpolator, filter and equalizer) lies
inside the record are stored and measured. At 17 taps the windows take 3
samples, 64 samples and 56 samples, so about 497 of the 512 symbol intervals
are stored. SYMBOL_COUNT reports the number.

The two loops
-------------

The carrier loop closes in exactly eight cycles: rotator products, rotator
sums, slicer, phase-detector products, error and loop filter, NCO, table, and
the register at the rotator input. The next symbol's rotation uses the phase
that the previous symbol produced. An assertion in ``carrier_loop`` checks the
latency.

The carrier loop acquires in pass 1 on near-corner symbols with quadrant
decisions, because the decision-directed detector has stable false locks at
256-QAM (near 36.87 degrees, where lattice point (15, 5) lands on (9, 13), and
near 8.5 degrees). Pass 2 acquires on full decisions and adds a ring symbol's
corner only where the rotated sample lies in the outer quarters of its slicer
cell on either rail (:doc:`spec_back`, Acquisition). The model
sweeps the starting phase over 90 degrees and locks at every start. In passes 3
and 4 the loop keeps tracking on its own full decisions, so it closes in eight
cycles in every pass. The equalizer adapts in passes 3 and 4 and takes up the
phase that the loop leaves. A loop that tracked the equalized symbols would run
through the equalizer in 16 cycles or more, and :doc:`spec_back` gives the
accuracy that multipath channels lose without it.

The equalizer's loop also closes in eight cycles. Two complex multipliers
compute the FIR over four cycles, the sum takes one, and the slicer and the
error share one. Two more complex multipliers update the taps one pair a cycle,
in the order in which the next symbol's FIR reads them, with the products and
the add into the tap in two stages, so each tap is written one cycle before it
is read. A product and an add in one stage would take about 9.8 ns at the slow
corner against the 7.407 ns period. An assertion in ``lms_equalizer`` checks the
order. For pass 4 the filter turns round, each tap reading the delay line from
its other end, so the taps that pass 3 adapted serve the record read the
other way.

Memories
--------

.. list-table:: Memories
   :header-rows: 1

   * - Use
     - Macro (wrapper)
     - Count
     - Ports
   * - capture banks
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (``sram_2p_512x32``)
     - 8
     - A writes on ``clk_sample``, B reads on ``clk_core``
   * - symbol buffer
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (``sram_1p_512x32``)
     - 1
     - ``clk_core``

The wrappers tie the BIST inputs off, the bit masks high and ``A_DLY`` and
``B_DLY`` to 1. The capture buffer holds 8 x 512 = 4,096 words, one record.
The banks are interleaved by the low address bits: sample index n lives in bank
n mod 8 at word n / 8, so writes and reads visit the banks in turn. The word is
``{tag[7:0], q[11:0], i[11:0]}``. The technology set-up is built by script from
the installed kit and leaves out the withdrawn 1024 x 32 two-port macro, and
synthesis stops if any source names it.

The read latency from the address register to the sample at the interpolator
input is four cycles. The address register launches at edge 0 and the banks
sample it at edge 1. The data is captured at edge 3 in a 24-bit bank register
beside each macro's data pins, and at edge 4 the selected bank register lands
in the interpolator's input register. The bank select travels with the data.
An assertion in ``capture_read`` checks the latency.

The slow-corner read access of the two-port macro is 6.56 to 6.72 ns, and
7.06 ns with the 5% derate, against the 7.184 ns that the 7.407 ns period
leaves after its setup uncertainty. A flop's setup time and any wire or clock
skew do not fit in the 0.12 ns that remain, so the bank register takes its data
two cycles after the access, on edge 3 rather than edge 2. The path from a
bank's clock to its bank register is a two-cycle path in the constraints, with
hold checked on the access edge. Reads visit the banks in turn, one bank a
cycle, so a bank is read at most every eighth cycle while a pass runs and its
data pins hold the word through both edges. A read whose bank was read on the
edge before waits a cycle (``repeat_bank``). Within a pass that never
happens. A pass that turns round starts on the bank that the previous pass
read last, so its first read waits once. A reverse pass reads the inverted
issue index as its address, and the first and last flags follow the issue
order in both directions. A restart after READ_STOP and a reset of
``clk_core`` start again at the pass's first sample. ``make
check-capture-read`` proves the window with the read direction left free, and
with the first and last flags in issue order. Two assertions in
``capture_read`` check that no bank is read on two edges in a row and that a
bank register loads only when its bank was not read on the edge before. The
settle cycle replaces release 2.1's gather stage, so the latency stays four
cycles.

The macro's datasheet counts an access as one cycle of its own clock: it
samples address and enable on one edge and drives the word before the next
edge at its own rate. The macro still sees one access per enabled edge and
its data pins are only read later, so the two-cycle capture stays within that
access and asks nothing of the macro. Each bank register still sits beside its
macro's pins, since the wire is the only part of the path that placement
controls.

Crossings
---------

Samples cross from ``clk_sample`` to ``clk_core`` through the capture banks.
Arm and completion cross as a level handshake: the arm level goes to
``clk_sample`` through a two-flop synchronizer and the done level comes back
the same way. The trigger settings are copied into ``clk_core`` holding
registers when the arm command is accepted, and the sample domain copies them
again when the synchronized arm rises, so they cross as qualified data that
neither AXI writes nor ``rst_axi_n`` can change during a capture. The sample
index that addresses the banks is cleared at every capture start. A separate
Gray-coded write pointer runs modulo 8,192, is never cleared at a re-arm, and
crosses into ``clk_core`` only to report the fill level. Every crossing path is
bounded by ``set_max_delay -ignore_clock_latency`` of 7.407 ns with
``set_false_path -hold``.

Between ``clk_core`` and ``clk_axi`` events travel as toggles that the other
side acknowledges, never as one-cycle pulses, because the core cannot tell
which of its edges carry ``clk_axi``. Every flop of one of the two domains
that the other domain reads is cleared synchronously, from a reset that is
synchronized in both assertion and release, so its change at a reset falls on
a clock edge and is covered by ordinary setup and hold checks.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop reset synchronizer of its domain. In ``scan_mode`` the
synchronizers are bypassed by the reset ports.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - both synchronizers (release and synchronous clear) and the toggle handshakes with ``clk_axi``
   * - ``rst_axi_n``
     - 4 ``clk_axi`` cycles
     - both synchronizers of the AXI domain
   * - ``rst_sample_n``
     - 4 ``clk_sample`` cycles
     - the reset synchronizer of the sample domain

What a reset of one domain alone does is specified in :doc:`interface`.

Scan and clock gating
---------------------

Every flop is a scan flop, stitched into eight chains after placement: six on
``clk_core``, one on ``clk_axi`` and one on ``clk_sample``, so no chain changes
clock. No chain ends on a synchronizer's first stage. Clock gates are inferred
in synthesis onto the ``clock_gate`` wrapper, whose cell is ``sg13g2_slgcp_1``,
and their test enable is ``scan_en``. From release 2.0 the top level also
instantiates six unit gates on the same wrapper, one at the root of each
gated unit's clock, so that the gates that synthesis infers inside a unit sit
below its unit gate. ``scan_en`` opens every gate while shifting, and reset
opens the unit gates.

Power
-----

The power target is 45.0 mW at the workload (the bench's ``workload`` test:
three captures and measurements of 16,428 cycles each, ``func`` mode,
typical corner, over the whole run). Release 1.1 drew 57.70 mW there. The
measurement ``runs/power_1_1.rst`` splits that figure by unit and by kind. The
3,197 registers without a clock gate drew 20.6 mW and the clock buffers that
drive them about 9.4 mW, although the datapath is busy in only 60% of the
run. The fit takes 29% of the run and the capture before the first START
another 10%, and the equalizer's output is read only in passes 3 and 4.

Release 2.0 stops each unit's clock where its work does not count:

.. list-table:: Unit clocks
   :header-rows: 1

   * - Gate
     - Units
     - Clock runs
   * - ``u_interpolator_clock_gate``, ``u_filter_clock_gate``,
       ``u_timing_clock_gate``, ``u_carrier_clock_gate``
     - interpolator, matched filter, timing recovery, carrier loop
     - from the launch to the last pass-4 symbol
   * - ``u_equalizer_clock_gate``
     - equalizer
     - in the launch and from the start of pass 3 to the last pass-4 symbol
   * - ``u_fitter_clock_gate``
     - least-squares fitter
     - in the launch and while the fit runs

A stopped unit keeps its registers, where a free-running clock would have
moved some of them on, such as the interpolator's Horner lanes and the
equalizer's tap ring, whose phase turns every cycle. The ports still see
release 1.1's values in every cycle, because every such register is loaded
before it is read again after the launch's clear, a pass seam or a reload of
the held configuration, and the equalizer's filter sums the same four tap
pairs in any ring phase. Each clock also runs for a tail of 255 cycles after
its work ends and after each reload of the held configuration. The longest
work left in a unit at that point is the equalizer's twelve-step slot and the
fitter's last result writes, a few cycles each, so the tail is a margin of
more than an order of magnitude. ``make check-port-trace`` compares the
output ports with release 1.1's RTL in every cycle of every bench test, and
assertions in the RTL check that no sample, symbol, read or clear reaches a
stopped unit. The held configuration copies at the top level load one core
cycle after a configuration write or reset instead of on every edge, which
gives them the same values. Reset opens every unit gate, so that the clock
runs through a reset as it did in release 1.1, although the gated units clear
their registers asynchronously.

The equalizer's passes 1 and 2 are the largest saving. Its filter and update
logic toggle on every symbol there while nothing reads its output, and the
taps do not adapt before pass 3, so the equalizer needs only to be cleared at
the launch. Updates wait after each seam until the delay line holds samples
of the new pass, as in every pass, so the samples left from the previous
measurement never reach a tap.

The SRAM wrappers tie the capture banks' read and write enables high and let
each port's select alone start an access, and the symbol buffer's read
enable is the inverse of its write enable. The macros behave as before.
Release 1.1's figure of 0.32 mW for the nine SRAMs was too low, because the
power analysis weighs a Liberty condition by the product of its pins' duties
and the wrappers drove a select and an enable from one net. The accesses
counted in full cost about 3.1 mW, which release 2.0's figure includes.

.. list-table:: Power budget at the workload (mW)
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Change
     - Estimated saving
     - Budget
   * - ``lms_equalizer``
     - 19.60
     - clock stopped outside passes 3 and 4
     - 12.0
     - 7.6
   * - ``matched_filter``
     - 12.31
     - clock stopped outside the passes
     - 2.5
     - 9.8
   * - ``farrow_interpolator``
     - 5.82
     - clock stopped outside the passes
     - 1.1
     - 4.7
   * - ``timing_recovery``
     - 3.84
     - clock stopped outside the passes
     - 1.0
     - 2.8
   * - ``lsq_fitter``
     - 3.31
     - clock stopped outside the fit
     - 1.6
     - 1.7
   * - ``carrier_loop``
     - 1.79
     - clock stopped outside the passes
     - 0.5
     - 1.3
   * - top level (``held_*``)
     - 1.61
     - copies load after a write
     - 1.4
     - 0.2
   * - SRAMs
     - 0.32
     - accesses counted in full
     - -2.8
     - 3.1
   * - shared clock tree
     - 5.16
     - none
     - 0
     - 5.2
   * - other units
     - 3.94
     - none
     - 0
     - 3.9
   * - total
     - 57.70
     -
     - 17.3
     - 40.4

The estimates scale each unit's ungated registers and the clock buffers below
them by the fraction of the run in which its clock now runs, and the
equalizer's logic by the share of its active passes. The 4.6 mW left below the
target covers the error of these estimates, the clock tree's new shape and
the added gates.

``make power-estimate`` judges the changes on a placed or tree-stage
database, with the workload's activity from a simulation of the synthesized
netlist (:doc:`../runs/power_1_1`). It gave release 1.0 45.96 mW at placement
and 58.12 mW after the tree, against the sign-off's 57.70 mW for release 1.1.
Release 2.0 gives 33.19 mW at placement and 35.22 mW after the tree of run
``trial_2``, with the SRAMs' accesses counted in full in both, since the new
wrappers let the timer weigh them right. The sign-off gives release 2.0
34.88 mW in run ``release_2_0`` (:doc:`../runs/release_2_0`), 5.5 mW below the
budget's 40.4 mW, mostly because the clock tree of the stopped units drew less
than the budget's scaling assumed.

Floorplan
---------

The macros cover 8 x 685.49 x 219.77 + 416.64 x 191.34 = 1,284,921 um2. The
outline is fixed from the synthesized standard-cell area at a starting
utilization of 52%, counted as standard cells plus macros over the core area,
with an aspect ratio of 1.5:1 and the long side east-west. At the RTL freeze
the synthesized standard cells cover 891,551 um2 (ABC's buffers left out, since
repair puts back those that are needed), so the core needs (891,551 +
1,284,921) / 0.52 = 4,185,523 um2. The die keeps the 1.5:1 aspect and adds a
10 um margin for the pins on each side, which makes it 2,530.65 x 1,687.10 um
(4,269,460 um2) around a core of 2,510.65 x 1,667.10 um. The core rounded to
whole rows and sites is 2,510.40 x 1,663.20 um, which gives a starting
utilization of 52.1%.

From the freeze on, ``flow/floorplan.tcl`` holds this die as constants and no
longer derives it from each synthesis, and it reports the starting utilization
that the synthesized area gives in it. After the RTL changes below, synthesis
gives 883,952 um2 of standard cells and a starting utilization of 51.9%
(run ``route_5``). The check ``make check-utilization`` holds that figure to
52% within one point and reports the final figure beside it.

The capture banks fill the northern half in three columns. Banks 0 to 2 (R0)
and banks 3 to 5 (MX) face one shared pin channel, which holds their bank
registers. Banks 6 and 7 and the symbol buffer face
south onto the logic band. The logic band runs west to east along the data
flow, from the sample write logic near the west pins to the fitter and the
stream near the east pins. Every macro has a 20 um halo and lies on the
manufacturing grid, and the channels between macro columns are at least 60 um
wide.

.. list-table:: Pins
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
   * - clocks and resets
     - ``clk_*``, ``rst_*``
     - south, at the west end
   * - scan
     - ``scan_*``
     - south, at the west end
   * - sample input
     - ``smp_*``
     - west, lower half
   * - symbol stream
     - ``sym_*``
     - east, lower half
   * - AXI4-Lite
     - ``s_axil_*``, ``irq``
     - south

Clock tree
----------

The clock roots are at the south-west corner and the farthest sinks lie 3.1 to
3.5 mm away. ``clk_core`` and ``clk_sample`` therefore get a designed trunk on
Metal4 and Metal5 at double width and spacing, with sized buffers from the root
to the centroid of their registers, and the tree builder works only below the
trunk's taps. A clock gate more than 100 um from the buffer that drives it
gets a buffer of its own beside it, because the router treats a gate's clock
pin as a register's and keeps a net that ends on one to Metal2 and Metal3.
``clk_axi`` is built to the same insertion delay as ``clk_core``.
The core clock's insertion delay is at most 2.7 ns and the skew within each
domain at most 0.6 ns, over every register and macro clock pin at every
corner.

The last ECO stage uses the skew on purpose where a path gains. A ``clk_core``
register whose setup slack is under the ECO stages' guard band of 0.025 ns
gets a delay cell (``sg13g2_dlygate4sd1_1``, about 0.25 ns at the slow corner)
or a buffer ahead of its clock pin, one for each leaf net, when the paths that
it launches keep more slack, less the delay, than its own, and when it still
clocks within 0.58 ns of the domain's earliest clock pin. That leaves 20 ps of
the skew limit. The stage names each such cell and its registers in its log
(``FLW-0074``), and the release run's are listed under Release 3.1.

Power grid
----------

Standard-cell rails are on Metal1. Straps run on Metal5 (horizontal) over the
whole core and across the macros' Metal4 supply pins, and on TopMetal1
(vertical) over the Metal5 straps. The block's supply pins are the TopMetal1
straps, which the chip joins from TopMetal2. TopMetal2 carries nothing of the
block, and signals route on Metal1 to Metal5. The static IR drop is at most 3%
per rail, with the sources where the chip's TopMetal2 straps cross the block's
TopMetal1 straps.

RTL freeze
----------

The RTL is frozen at commit ``62033c2``. Any later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, and reopens the
layout from synthesis. Synthesis keeps the RTL's state machine encodings from
commit ``d5526ea`` on, so that the sign-off comparison with the RTL pairs
every state register. The areas above are those of that synthesis.

The RTL has changed since the freeze as follows. The changes reopen the
layout from synthesis, and the areas above predate them.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``fcc3e25``
     - the equalizer takes ``cell_mask[15]``, bit 0 of ``outer_point`` and
       ``negative_outer_point``, and the clamp mask's bits from 15 up, from
       the one register that they repeat (``rtl/lms_equalizer.sv``)
     - the sign-off RTL comparison of ``route_4`` found 20 next states of the
       equalizer's update error differing, all fed through those bits, which
       always equal bits of ``cell_centre`` and which synthesis merged with
       them
   * - ``3096cf5``
     - the matched filter's rounding enters the last addition, which keeps
       only the bits that the symbol takes (``rtl/matched_filter.sv``)
     - with four multipliers the rounding leaf made three tree registers
       constant, and the twelve low bits of ``level2[0]`` fed only sum bits
       that nothing reads, so synthesis removed them
   * - ``91d4357``
     - ``carrier_loop`` tracks on its own full decisions in every pass and
       takes no input from the equalizer, ``lms_equalizer`` adapts in passes
       3 and 4 and loses its level outputs, and MODE bit 5 (CARRIER_TRACK) is
       reserved and reads 0
     - the requirements' carrier loop of at most eight cycles, which the
       tracking on equalized symbols broke with 16 or more (review row A5 of
       :doc:`design_review`)
   * - ``185f82b``
     - TIMING_GAIN resets to 0x0003_5857 in place of 0x0003_6968
     - review row A6 of :doc:`design_review`, a reset value set for symbols
       of 4,000 rms where the block's are about 6,500

Release 1.1
-----------

This section describes release 1.1 as it was built. Release 2.0 carries the
EVM limit test in the RTL proper, and the ECO's files named below stay at
commit ``a22463a``, from which ``make release-1.1`` rebuilds release 1.1.

Release 1.1 adds the EVM limit test of :doc:`interface` (EVM limit test) as an
ECO on release 1.0's routed database, ``build/flow/12_eco.odb``. The RTL,
bench, constraints and stage scripts of release 1.0 stay as they are, so that
``make`` still rebuilds that database. The change is a patch in
``eco/evm_limit``: ``rtl.patch`` changes ``rtl/axil_registers.sv``,
``rtl/pass_sequencer.sv`` and ``rtl/qam_analyzer.sv``, ``bench.patch`` adds
the limit checks to the bench, and make applies both to a copy in
``build/evm_limit/source``.

The patch is written so that release 1.0's netlist changes as little as the
function allows. The released read mux, write decode and interrupt logic are
left as they are and still take 0x124 for an unmapped address. Five terms,
kept as nets of their own (``limit_read_data``, ``limit_read_ok``,
``limit_write_ok``, ``limit_refused_event`` and ``limit_interrupt``), override
them at the flops they reach. Each term carries its own state and reset
condition, so it joins the released logic through one gate ahead of each
flop: an OR gate ahead of the 16 low read data flops, the REFUSED event flop
and ``irq``, and an AND with the inverted term ahead of the SLVERR bits of the
read and write responses. The comparison is made in ``pass_sequencer`` on the
``clk_core`` edge that sets DONE, into one flop that is written only there, so
that a START accepted on the next edge cannot clear it before ``clk_axi`` has
seen the done toggle. STATUS.OVER_LIMIT is that flop and DONE together.

The gate-level change is taken from the patched RTL synthesized by the
released script, ``build/evm_limit/1_synth.v``, which is also the sign-off's
equivalence reference. ``eco/evm_limit/cones.py`` copies from it the logic
ahead of each new register's data and clock enable and ahead of each kept
term, back to the registers, ports and named RTL nets that release 1.0's
netlist holds. It leaves ABC's buffers out. ``eco/evm_limit/eco.tcl`` then
builds that logic into the routed database (stage ``13_eco``).

.. list-table:: Netlist change
   :header-rows: 1

   * - Cells
     - Count
     - From
   * - new registers, scan flops
     - 19
     - EVM_LIMIT (16), IRQ_STATUS bit 4 and IRQ_ENABLE bit 4 on ``clk_axi``, the comparison result on ``clk_core``
   * - logic copied from the patched netlist
     - 238
     - the cones above
   * - hold multiplexers
     - 17
     - one for each new register behind a clock gate in the patched netlist
   * - join gates
     - 20
     - one for each released flop that a kept term reaches
   * - tie cells
     - 19
     - one for the reset pin of each new register, as in release 1.0
   * - total
     - 313
     -

A register behind a clock gate in the patched netlist takes its enable through
a multiplexer that holds its output, so that every new register hangs on a
leaf of the built tree and no gated branch is added. Each new register goes
on the nearest leaf of its own clock whose buffer drives fewer than eight
sinks, and is placed among that leaf's sinks. The new logic is placed at the
mean of the cells it connects to, and the legalizer takes the nearest free
sites with every released cell locked. Each new register joins the scan chain
of its own clock after the nearest register of that chain, so no chain gains
or changes an end. Only nets whose pins changed are routed again, with the
clock trunks, whose kept wires the detailed router cuts (review row A10 of
:doc:`design_review`).

A second stage, ``14_eco`` (``eco/evm_limit/eco_timing.tcl``), works on the
extracted result. The copy has none of ABC's buffers, so a released register
whose output now reaches many new gates (the EVM's sign bit reaches 22) would
break the fanout limit of 8. The stage moves the new loads of each such net
behind one buffer of their own, and then repairs fanout, slew and load on the
patch's own nets with every released cell and net held. It then repairs hold
at the only endpoints whose paths the patch changed, the data and scan inputs
of the new registers and of the released registers that a new net drives, with
a delay cell ahead of each that reads below 0.08 ns. That target keeps release
1.0's worst hold of +0.065 ns at sign-off, since the flow's timing read
0.014 ns apart from the sign-off's on release 1.0's paths.

The sign-off configuration ``signoff/qam_analyzer_evm_limit.toml`` includes
the same locked limits and holds ports, pins, pin order, outline, placement
and clock tree to release 1.0's database, the clock tree except for the 19 new
sinks. Its own targets bound the change from the patch's synthesized size S,
the 257 cells (19 registers and 238 gates) that the copy takes from the
patched netlist. The change itself adds 313 cells, 1.22 S: one tie cell for
each register, a multiplexer for each gated one and a join gate for each
released flop that a kept term reaches. A trial of the ECO rerouted 2.1 nets
for each cell it added: each new cell's own output net, the released nets
whose pins change, the nets that the detailed router moves aside, and the nine
clock trunk nets.

.. list-table:: Targets of the ECO
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 385
     - 1.5 S, the change's 1.22 S and the rest for the repairs' buffers
   * - ``cells_removed``
     - 0
     - the patch replaces no released logic
   * - ``cells_moved``
     - 0
     - every released cell is locked while the new ones are legalized
   * - ``nets_rerouted``
     - 899
     - 3.5 S, 2.1 nets for each of the change's 1.22 S cells, and the rest for the repairs

Release 2.1
-----------

This section describes release 2.1 as it was built. Its ECO stage and gate list
named below stay at commit ``e133666``, from which ``make release-2.1``
rebuilds release 2.1.

Release 2.1 changes two things of function in release 2.0's RTL and behaves as
release 2.0 in every other cycle, with the same register map, DONE timing,
stream and interrupts.

ID takes a new value (:doc:`interface`, Registers), so software tells release
2.1 from every earlier release, which all read the same ID (review row E3 of
:doc:`design_review`).

The limit test fails a measurement that stored no symbol while EVM_LIMIT is not
0, where release 2.0 passed it on its EVM of 0 (review row E4). The symbol
store's count reaches ``pass_sequencer``, and a count of 0 joins the
comparison ahead of the one result flop, which is written on the ``clk_core``
edge that sets DONE. Both OVER_LIMIT bits and ``irq`` therefore follow as for
an EVM above the limit, and the comparison still adds no cycle. With
EVM_LIMIT at 0 nothing is tested, as before.

No register setting makes a measurement store no symbol. The timing loop
keeps every step between 5.0 and 13.0 samples per symbol and starts every pass
within its first step whatever TIMING_STEP and TIMING_GAIN hold
(:doc:`spec_front`), so pass 4 of a record of 4,096 samples has at least 314
symbol intervals, and whether a window is whole depends only on its place in
the record. The case is reached only by forcing the store flag in
simulation (:doc:`testbench`).

The change is made in metal only, on release 2.0's routed database, so that
the chip reuses every base-layer mask of release 2.0. The RTL above is
synthesized by the released script, and that netlist is the reference of the
sign-off's equivalence check. The changed cones, the next state of the two low
read data bits and of the limit test's result flop, are written as 18 gates on
release 2.0's netlist in ``eco/release_2_1/gates.tcl``.

.. list-table:: Patch
   :header-rows: 1

   * - Cone
     - Gates
     - Function
   * - ID, bits 0 and 1 of the read data
     - 3 NOR3, 1 NOR2, 2 NAND2, 2 OAI21, 2 inverters
     - A read of word 0 with an aligned address clears bit 0 and sets bit 1 of the value that the gated read data register loads in the decode cycle.
   * - limit test
     - 3 NOR3, 1 NAND3, 2 NOR2, 1 buffer, 1 inverter
     - The symbol count's zero detect sits beside the count, and its buffered result joins the comparison's "not over the limit" term ahead of the result flop.

``eco/release_2_1/eco.tcl`` (stage ``13_eco``) takes each gate in the list's
order, finds the place of its loads, or of its inputs where no load is placed
yet, and uses the nearest free spare cell of the gate's kind. The inputs that
the gate needs move from the spare's own tie cells to the patch's nets, and
three pins of release 2.0's cells move to the patch's outputs (the data inputs
of the two read data flops and the inverted input of the comparison's NAND).
No cell is added, removed, moved or resized, and no scan, clock or reset pin
changes, so the scan chains are release 2.0's.

Only the changed nets are routed, in an incremental global and detailed route,
with the 123 clock nets that carry a non-default rule, whose kept wires the
detailed router cuts. A new net whose pins span more than 500 um is routed on
Metal4 and Metal5, where its long metal meets the driver's diffusion when it is
etched, and a patch net that still breaks the antenna rule is routed again
with the offending layer closed, since no diode can be added.

.. list-table:: Targets of the ECO
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - a metal-only change
   * - ``nets_rerouted``
     - 207
     - the patch's 42 nets (18 new and 24 released nets whose pins change), the 123 clock nets with a non-default rule, and as many nets again as the patch's for neighbours that the router moves aside

Release 3.0
-----------

Release 3.0 is a 135 MHz speed grade of release 2.1. It keeps release 2.1's
function at every port in every cycle, and its outline, pins, supply straps
and register map, so that the chip takes it in place of release 2.1. ``clk_core``
runs at 7.407 ns with 0.223 ns of setup uncertainty and ``clk_axi``, divided
from it by two, at 14.814 ns with 0.445 ns. ``clk_sample`` and the shift clock
are unchanged. A measurement of 16,428 cycles takes 121.7 us.

Release 2.1 at the new clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's routed database, rebuilt by ``make release-2.1`` and timed by
``make measure-2.1`` with its own constraints at the new periods and its own
extracted parasitics, fails setup at 769 endpoints in ``func`` at the slow
corner with the kit's standard-cell Liberty (revision 0.1.4), and at 378 with
the sign-off's (revision 0.1.3), and nowhere else: hold passes at both corners, and ``shift`` passes
setup and hold at both. ``scripts/timing_classes.tcl`` sorts each failing
endpoint into the first class whose rule its path meets.

.. list-table:: Release 2.1's routed database at 7.407 ns, slow corner, ``func``, Liberty revision 0.1.4
   :header-rows: 1

   * - Class
     - Unit
     - Worst setup slack
     - Failing endpoints
   * - SRAM read
     - ``capture_read``
     - -0.951 ns
     - 192
   * - arithmetic
     - ``lsq_fitter``
     - -0.762 ns
     - 193
   * - arithmetic
     - ``lms_equalizer``
     - -0.737 ns
     - 108
   * - timing loop
     - ``timing_recovery``
     - -0.622 ns
     - 51
   * - arithmetic
     - ``farrow_interpolator``
     - -0.605 ns
     - 61
   * - carrier loop
     - ``carrier_loop``
     - -0.551 ns
     - 93
   * - arithmetic
     - ``matched_filter``
     - -0.513 ns
     - 43
   * - SRAM read
     - ``symbol_store``
     - -0.188 ns
     - 28
   * - LMS update, clock gate enables, AXI, ports
     - all
     - met
     - 0

Release 2.1's RTL placed by its own flow at 7.407 ns (run ``measure_3_0``,
:doc:`../runs/measure_3_0`) failed in the same classes before any repair, with
the equalizer's final sum at -1.019 ns and the capture read at -0.317 ns.

Timing budget
~~~~~~~~~~~~~

Each class recovers what it misses by a change that keeps its latency.

.. list-table:: Timing budget at the slow corner
   :header-rows: 1

   * - Class
     - To recover
     - How
   * - SRAM read, capture banks
     - 0.95 ns
     - a two-cycle read (Memories), which gives the path 14.6 ns
   * - SRAM read, symbol buffer
     - 0.19 ns
     - the macro is clocked 0.3 ns ahead of the registers' mean arrival,
       where the other macros lead by 0.1 ns, and its data register stays
       beside its pins. The stream reads the single-port buffer on
       consecutive cycles, so it keeps a one-cycle read
   * - arithmetic, equalizer
     - 0.74 ns, 1.1 ns before repair
     - the final carry-propagate sum of each rail in a prefix adder of its own
       (``prefix_adder``), and the eight FIR products in multipliers of their
       own (``signed_multiplier``)
   * - carrier loop
     - 0.55 ns
     - the three rotator products in multipliers of their own. The loop
       stays at eight cycles
   * - timing loop
     - 0.62 ns
     - its multiplier in a module of its own and the stage-5 sum in a prefix
       adder. The loop's latency does not change
   * - arithmetic, interpolator
     - 0.61 ns
     - the c2 coefficient as one sum of five terms and the Horner products in
       multipliers of their own
   * - arithmetic, fitter
     - 0.76 ns
     - lane 0's add and subtract in one prefix adder, the product inverted
       with a carry in for a subtraction, and lane 1's sum in another
   * - arithmetic, matched filter
     - 0.51 ns
     - the pair sums and the second level of the adder tree in prefix adders
   * - LMS update, clock gate enables, AXI, ports
     - none
     - timed on the built tree in every stage

Synthesis maps each module apart and keeps the hierarchy until after mapping.
Inside a large unit, the mapper made every path only as fast as the unit's
longest one and recovered area on the rest, and those paths then exceeded the
period once placed. A multiplier or a sum in a module of its own is mapped
for its own delay. Alone, the equalizer's final sum took 4.1 ns in place of 5.8
ns without wires, and a rotator product 4.1 ns in place of 6.0 ns. These
modules and the other changes add 6.9% to the synthesized cells (69,136 in run
``release_3_0`` against release 2.1's 64,684).

Setup repair strings buffers in series on nets that turn critical later, up to
50 of them and 6.5 ns on one path (:doc:`../runs/measure_3_0`). The tree stage
takes out every rebuffer that drives or is driven by another and repairs again
without rebuffering, and the stages after it repair without rebuffering
(``flow/repair.tcl``).

The symbol stream's outputs have 7.184 - 3.8 = 3.38 ns from the mean clock
arrival for the register's clock-to-output, its output buffer and the wire to
the east edge, where release 2.1 had 4.45 ns. The stream registers are
placed near the east pins and their leaves of the tree are within 0.3 ns of
the mean arrival (the sign-off's port-skew rule). The review found 2.39 ns
of slack there after placement (:doc:`design_review`, row T9). The tree's insertion limit of 2.7 ns and skew limit of 0.6 ns are
unchanged.

Release 3.1
-----------

Release 3.1 is release 3.0 closed on the installed kit's standard-cell
Liberty, revision 0.1.4, at every corner, and signed off in run
``release_3_1d``. Release 3.0 was signed off on the sign-off command's copy,
revision 0.1.3. Function, register map, ID, clocks,
outline, pins, pin order and supply straps are release 3.0's, so that the chip
takes 3.1 in place of 3.0 or 2.1. The SRAM macros keep the kit's views.

Release 3.0 on revision 0.1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's timing group, run under the new limits on release 3.0's routed
database and its own extraction, fails one item. Setup in ``func`` at the slow
corner misses by 0.238 ns at 13 of 15,999 endpoints, 1.102 ns in all. Hold
passes at every corner with +0.050 ns at the fast one (release 3.0 on revision
0.1.3 had +0.068 ns), and ``shift`` passes. The project's review timing
(``make review-timing``) gives the same worst slack, total and endpoints.

.. list-table:: Release 3.0's routed database, slow corner, ``func``, worst setup slack by class
   :header-rows: 1

   * - Class
     - Unit
     - Revision 0.1.3
     - Revision 0.1.4
     - Failing on 0.1.4
   * - carrier loop
     - ``carrier_loop``
     - +0.071 ns
     - -0.238 ns
     - 6
   * - arithmetic
     - ``lms_equalizer``
     - +0.012 ns
     - -0.165 ns
     - 5
   * - timing loop
     - ``timing_recovery``
     - +0.229 ns
     - -0.071 ns
     - 2
   * - arithmetic
     - ``lsq_fitter``
     - +0.264 ns
     - +0.001 ns
     - 0
   * - SRAM read
     - ``symbol_store``
     - +0.052 ns
     - +0.026 ns
     - 0
   * - arithmetic
     - ``farrow_interpolator``
     - +0.391 ns
     - +0.066 ns
     - 0
   * - arithmetic
     - ``matched_filter``
     - +0.423 ns
     - +0.100 ns
     - 0
   * - capture read, clock gate enables, AXI, ports
     - all
     - met by 0.5 ns or more
     - met by 0.5 ns or more
     - 0

The revisions' delay tables agree within 0.5%, so the loss comes from the pin
capacitance. Revision 0.1.4 gives each input pin a range, and the late path is
timed with the top of the range, up to about 10% above 0.1.3's single value.
Every gate of a data path is then 3% to 6% slower. On the carrier's worst path
the data took 6.498 ns against 6.222 ns, and the capture clock, timed early
with the bottom of the range, arrived 0.032 ns sooner. The flop's setup time
was 0.325 ns against 0.323 ns. The loss grows with a path's length, from
0.03 ns on the symbol buffer's SRAM read to 0.31 ns on the longest sums.

Flow and sign-off
~~~~~~~~~~~~~~~~~

The flow times with revision 0.1.4 throughout, yet release 3.0's last ECO
stage ended at -0.009 ns on its own view. The flow's timing session
(``flow/load.tcl`` with both corners) on the finished database and its
extraction reads the sign-off's -0.238 ns on the same endpoint, so the
library, the derates and the extraction agree. The gap lies in the ECO stages'
repair. The first stage began at -0.738 ns and the second and third at
-0.243 and -0.237 ns on the extraction of the stage before, and each ended near
-0.01 ns with 27 to 36 pin swaps and a few resized cells. The next extraction
gave about 0.23 ns back each time. Run ``correlate_3_1``
(:doc:`../runs/measure_3_1`) put release 3.0's last stage through again without
pin swaps. It ended at -0.217 ns on its own view, and the sign-off read
-0.213 ns on the result, with the largest gap at one of the 50 worst endpoints
+0.021 ns. The swaps' gain lived only in the repairing session's timing of
them.

The ECO stages therefore repair without pin swaps, keep a setup guard band of
0.025 ns in setup and hold repair, and write their own view of the 200 worst
endpoints of each check and corner (``build/flow/reports/*_eco_endpoints.tsv``).
``make correlate`` sets the last stage's view beside the sign-off's endpoint by
endpoint for the 50 worst setup and hold endpoints at the slow and fast
corners, lists every gap over 20 ps, and fails when the flow saw more setup
slack than the sign-off by more than the band, or more hold slack by more than
the hold margin of 0.05 ns.

Timing budget on revision 0.1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each class must gain its loss on revision 0.1.4 and the ECO's guard band of
0.025 ns, by a change that keeps its latency. The carrier loop stays at eight
cycles and the port comparison with release 3.0 stays equal in every cycle.

.. list-table:: Timing budget at the slow corner, revision 0.1.4
   :header-rows: 1

   * - Class
     - To recover
     - How
   * - carrier loop
     - 0.26 ns
     - the phase accumulator's three-term sum into ``octant``, a 25-gate
       carry chain, is compressed to two terms and summed in a prefix adder.
       The frequency integrator and the rewound frequency word go into prefix
       adders too
   * - arithmetic, equalizer
     - 0.19 ns
     - the final sums' prefix adders keep their carry trees through mapping
   * - timing loop
     - 0.10 ns
     - the next pass's phase sums, low and high halves, in prefix adders
   * - arithmetic, fitter, interpolator and matched filter, symbol buffer
     - up to 0.03 ns
     - the fitter's lanes and the matched filter's pair sums keep their carry
       trees, and the rest holds to the guard band
   * - capture read, clock gate enables, AXI, ports
     - none
     - met by 0.5 ns or more on revision 0.1.4

The budget held for every class but the equalizer's final sum. On release
3.1's routed database after two ECO stages (run ``release_3_1``) the carrier
loop kept +0.274 ns, the timing loop +0.368 ns, the fitter +0.160 ns, the
interpolator +0.053 ns, the matched filter +0.032 ns and the symbol buffer's
read +0.047 ns on revision 0.1.4, and the equalizer's final sum missed by
0.425 ns. Its product registers lay in the pin channel between the first and
second rows of banks and its compression in the strip between the second and
third rows, so its wires crossed a row of banks (:doc:`../runs/release_3_1`).
No placement trial kept its cells in the logic band. In run ``release_3_1c``
the final sum missed by 0.291 ns and the interpolator's second Horner operand
by 0.246 ns, and every other class held its budget
(:doc:`../runs/release_3_1c`). Both paths lost about 0.25 ns to their clocks,
and the clock ECO stage gives it back on purpose (Clock tree). In the release
run ``release_3_1d`` the equalizer's worst path is its multipliers at
+0.085 ns, the interpolator's +0.075 ns, and the block's worst the symbol
buffer's read at +0.043 ns (:doc:`../runs/release_3_1d`).

The tree is built by release 3.0's script. Release 3.0's worst paths lost up to 0.29 ns to their clocks with
the derate, most of it on branches that a path's two ends do not share, and
the paths that lost over 0.1 ns without the derate now pass through prefix
adders with margin. On release 3.1's database after two ECO stages,
``clk_core``'s insertion delay was 2.656 ns, 44 ps under its limit, and its
skew 0.646 ns, over the 0.6 ns limit, between the symbol buffer's early macro
clock (2.010 ns) and the fitter's latest registers. The clock ECO stage now
brings its late limit down to 0.55 ns after the domain's earliest clock pin,
and in run ``release_3_1c`` it made four of the fitter's branches earlier,
which left ``clk_core`` at 2.024 to 2.573 ns, a skew of 0.549 ns.

.. list-table:: Useful skew in run ``release_3_1d``, from the clock ECO stage's log
   :header-rows: 1

   * - Registers
     - Cell ahead of their clock pins
     - Capture slack before, release_3_1c
   * - ``u_lms_equalizer.output_q`` bits 12 to 14 and 16 to 21
     - ``sg13g2_dlygate4sd1_1``, one for each of five leaf nets
     - -0.291 ns
   * - ``u_farrow_interpolator.horner[1].operand[13]``
     - ``sg13g2_dlygate4sd1_1``
     - -0.246 ns
   * - ``u_lms_equalizer.update_error_i[1]``
     - ``sg13g2_dlygate4sd1_1``
     - -0.036 ns
   * - ``u_matched_filter.lanes[1].product_high[22]``
     - ``sg13g2_buf_2``
     - +0.014 ns

Six gate outputs on the failing paths with over 0.5 ns of slew got a buffer
beside them in the same stage. ``clk_core`` then spans 2.024 to 2.602 ns, a
skew of 0.578 ns and an insertion of 2.602 ns, 22 ps and 98 ps inside their
limits.

Synthesis mapped every prefix adder as a carry chain of 30 to 38 cells. The
generic optimization pass ahead of the Liberty mapping rewrote each carry tree
for area, and the mapping cannot rebuild a tree that it never sees, so the
delay target was never the cause. That pass now leaves the ``prefix_adder``
modules out. With their trees kept as Kogge-Stone trees, the twelve adders took
46,915 um2 and the starting utilization rose to 53.3%. As Brent-Kung trees they
take 25,852 um2 at 18 to 20 cells of depth, against 11 to 15 for Kogge-Stone
and 30 to 38 as chains. ``make adder-depth`` gives each adder's depth and
delay.

.. list-table:: Prefix adders at the slow corner without wires (``make adder-depth``)
   :header-rows: 1

   * - Tree
     - Depth in cells
     - Delay to the top sum bit
     - Area of the twelve adders
   * - carry chain, as mapped before
     - 30 to 38
     - 2.8 to 3.1 ns
     - 21,150 um2 for nine, before the new adders
   * - Kogge-Stone
     - 11 to 15
     - 1.2 to 1.4 ns
     - 46,915 um2
   * - Brent-Kung, release 3.1
     - 18 to 20
     - 1.6 to 1.85 ns
     - 25,852 um2

The units' other sums, which yosys infers from ``+`` and ``-``, still map as
chains. Leaving the optimization pass out for the whole design added 20% to the
cells. On a 28-bit test sum it kept the tree, at 17 cells of depth against 34,
and it was not measured on the units' own sums.

Release 3.2
-----------

Release 3.2 repairs faults of release 3.1's function that show at its
ports. Its release run, run ``release_3_2``, passed the sign-off with the
placement's density target raised to 65% (:doc:`../runs/release_3_2`).
Everything else is release 3.1's: register map, ID, clocks, outline,
pins, pin order, supply straps and the SRAM macros. At the settings that the
bench's earlier tests use, every port equals release 3.0's in every cycle
(``make check-port-trace``), and a difference is accepted only from the first
cycle in which a repair acts.

.. list-table:: Repairs
   :header-rows: 1

   * - Fault of release 3.1
     - Cause
     - Repair
   * - ``rst_sample_n`` in the ``clk_core`` cycle after the done synchronizer
       rises overwrites the reported record with the next samples
     - ``arm`` fell only on a synchronized acknowledge, which the reset had
       cleared, so the sample domain acknowledged the arm again
     - ``arm`` falls with ``armed`` once an acknowledge of this arm has been
       seen, at the capture's completion and after DISARM alike
   * - a measurement with large TIMING_GAIN shifts never ends
     - the phase register took the proportional term unlimited while the step
       was limited, and drifted by thousands of samples, so a pass could start
       past the record's last pair
     - the phase takes each step as limited and each integral step only where
       taken, and a pass start still outside the first step after one fold
       becomes sample 0
   * - records near 6.0 and 12.0 samples per symbol read 4% to 15% EVM
     - the step had no room for the proportional term at the ends of the range,
       and the phase drifted from the strobes there
     - the frequency word has 5.5 to 12.5 samples and the step 6.0 to 13.0,
       or 5.0 once the word has been below 6.5, with the interpolator's reads
       slowed one cycle in six so that one lane's strobes stay six cycles
       apart. The records at 11.9 and 12.0 that the seams still left above
       the bound are repaired in release 3.3 (below)
   * - pass 4 starts off the loops' phase
     - each seam extrapolates the loops' phase back by the pass's count times
       a frequency word that is itself off
     - repaired in release 3.3 (below)

The pair whose on-time strobe lies on sample 4,087 takes a step of at most
12.0, so its mid-symbol strobe lies at most six samples later and the last
pair rule of release 3.1 holds with steps up to 13.0. With steps of at least
5.0 a pass has at most 819 pairs, within the 10-bit pair index.

The model study of release 3.2's seams is recorded in
:doc:`../runs/seam_study`.

Release 3.3
-----------

Release 3.3 repairs the pass seams that release 3.2 left open. Each pass
started from the loops' phase extrapolated back over the pass by frequency
words that were themselves off, so some records read above the chain's bound,
at 8.0 samples per symbol and more often near 12.0 (review rows Y3 and Y4 of
:doc:`design_review`). Passes now alternate in direction, so each seam hands
both loops on where they are (Measurement). The register map, ID, ports,
clocks, outline, pins, pin order, supply straps and SRAM macros are release
3.2's, and so are the chain and its order, the four passes, one symbol per
eight core cycles, the carrier loop's eight cycles and the capture read's four.
The RTL change reopens the layout from synthesis.

.. list-table:: Changes
   :header-rows: 1

   * - Unit
     - Release 3.2
     - Release 3.3, with release 3.4's changes marked
   * - ``capture_read``
     - every pass reads sample 0 to 4,095
     - passes 1 and 3 read sample 4,095 to 0 (``read_reverse``), and the first
       read of a pass that turns round waits one cycle
   * - ``timing_recovery``, ``farrow_interpolator``
     - the next pass starts at P(N) - N F, folded once, from a 44-bit phase
       register that each landing updated with a landing product from the
       detector's multiplier
     - the next pass starts at the last on-time strobe mirrored about the
       record's end, folded by up to two steps, and the fold count goes to the
       carrier loop. The phase register, its products and the landing
       product are removed, and the correction queue carries the landing pair
       instead
   * - timing gains
     - acquisition shifts in pass 1, tracking shifts in passes 2 to 4
     - 3.4: pass 1 on the proportional acquisition shift alone, pass 2 to
       pair 256 on it with the mean integral shift, the mean shifts to the end
       of pass 3, tracking shifts in pass 4. 3.4 adds the pass-1 half-symbol
       move (:doc:`spec_front`, Gain schedule)
   * - ``carrier_loop``
     - starts at CARRIER_FREQ, and each last symbol rewinds the phase by the
       pass's count times the word, formed in the rotator's multipliers.
       Acquires for the first 256 symbols of pass 2
     - starts at minus CARRIER_FREQ, and the last symbol of passes 1 to 3
       advances the phase by 0, 1 or 2 words and negates the word. Acquires
       through pass 2. 3.4: pass 2 adds a ring corner only in the outer
       quarters of the slicer cell
   * - ``lms_equalizer``
     - one direction
     - turns round for pass 4, whose output is centred one symbol later

The model and the RTL agree bit for bit on the eight front-end unit cases, the
four back-end unit cases, whose passes 1 and 3 run in reverse with fold counts
of 0 to 2, and every top-level case. The repair's tests are the model checks
``seams_offsets_taps_13`` and ``_25``, ``seams_rate_order_2_taps_13`` and
``_25``, ``seams_rate_order_3_taps_13`` and ``_25`` and ``case_<name>`` of
:doc:`spec_model`, the fourteen seam cases of :doc:`testbench`, seven at 13
taps in the bench's ``offsets`` run and seven at 25 taps in ``make
check-seams``, and the two unit benches. The seam cases read outside their EVM
windows on release 3.2's RTL and within them on this RTL (:doc:`testbench`,
Seam cases).

Release 3.4
-----------

Release 3.4 repairs two faults of release 3.3 (review rows Y7 and Y8 of
:doc:`design_review`). A record whose pass-1 strobe started near half a symbol
held the Gardner detector at its null, and the escape, in pass 1 or pass 2,
moved the frequency word by up to 0.01 samples, so pass 4 inherited an error
of about 0.002 samples per symbol and some records at 10 to 12 samples per
symbol read above the chain's bound. Pass 1 now holds the frequency word and
moves the strobe by half a symbol where the mid-symbol outputs are the larger
(:doc:`spec_front`, Gain schedule). At 256-QAM the pass-2 carrier reference of
ring symbols off the diagonal, the decision plus the quadrant corner, kicked
some records into false locks 8 degrees off. Pass 2 now adds the corner only
where the rotated sample lies in the outer quarters of its slicer cell
(:doc:`spec_back`, Acquisition). The chain, its order, the four passes, the
latencies, the register map, ports, clocks and outline are release 3.3's.

The tests are the fault cases of :doc:`testbench` (Fault cases), which read
outside their windows on the RTL that they name and within them on this RTL,
and the model's probes (:doc:`spec_model`, Checks). One fault case,
``timing_10p369_taps_25``, still reads outside its window on this RTL, and the
README lists it among the known misses.
