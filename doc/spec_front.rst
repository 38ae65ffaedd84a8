Front end: interpolator, matched filter and timing recovery
============================================================

The front end turns the record, read at one sample per core cycle, into one
matched-filter output per symbol. The ``farrow_interpolator`` resamples the
record to two samples per symbol (on-time and mid-symbol) at instants set by
its timing NCO, and queues them. The record is read four times, passes 1 and 3
from its end and passes 2 and 4 from its start (`Pass seams`_). The
``matched_filter`` takes one on-time and mid-symbol pair from the queue in each
eight-cycle slot and filters both rails at both instants. The
``timing_recovery`` unit computes the Gardner timing error of every symbol,
passes it through a proportional-integral loop filter and returns a step to the
NCO for every pair. The three units use eight real multipliers at 17 taps: two
in the interpolator, ``ceil((TAPS + 1) / 4)`` in the filter and one in the
timing recovery.

Every result of the front end is a function of the record and the
configuration only. Corrections reach the NCO at a fixed pair count, a slot
without a complete pair is skipped as a whole, and no stall or gap in the reads
changes a value. The reference model (``model/front.py``) is bit-exact at the
sequence level, and the unit testbench compares every symbol and the final
frequency word against it.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - unit of one LSB
   * - record sample (``sample_i``, ``sample_q``)
     - signed 12 bits
     - one input step
   * - interpolated sample
     - signed 14 bits
     - half an input step
   * - filter coefficient (``MF_COEF``)
     - signed 16 bits, Q1.15
     - 2^-15
   * - symbol and mid-symbol output
     - signed 16 bits
     - an eighth of an input step (filter sum / 2^13, rounded, saturated)
   * - strobe position, step and frequency word
     - fixed point, 28 fraction bits
     - 2^-28 samples
   * - fractional interval ``mu``
     - unsigned 12 bits
     - 2^-12 samples
   * - timing error ``e``
     - signed 16 bits, saturated
     - Gardner product sum / 2^14

A full-scale input symbol of amplitude A input steps, with the default
coefficients, gives a symbol output of about 8A.

Registers
---------

The front end reads three configuration registers and drives one result. The
register map and access rules are in :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - meaning
     - reset value
   * - TIMING_STEP
     - 31:0
     - STEP
     - nominal samples per symbol, UQ4.28, valid from 6.0 to 12.0
     - 0x8000_0000 (8.0)
   * - TIMING_GAIN
     - 3:0
     - PROPORTIONAL_ACQUIRE
     - proportional shift while acquiring
     - 7
   * -
     - 7:4
     - PROPORTIONAL_TRACK
     - proportional shift while tracking
     - 5
   * -
     - 11:8
     - INTEGRAL_ACQUIRE
     - enters the mean integral shift
     - 8
   * -
     - 15:12
     - INTEGRAL_TRACK
     - integral shift while tracking
     - 5
   * -
     - 16
     - PROPORTIONAL_ENABLE
     - proportional path on
     - 1
   * -
     - 17
     - INTEGRAL_ENABLE
     - integral path on
     - 1
   * - MF_COEF[k]
     - 15:0
     - COEFFICIENT
     - tap k and tap TAPS-1-k, Q1.15
     - see below
   * - TIMING_STEP_EST
     - 31:0
     - STEP
     - loop frequency word after the last pair of pass 4, UQ4.28
     - 0

The reset value of TIMING_GAIN is 0x0003_5857. The shifts are gains of
2^(n + 8) for the proportional path and 2^n for the integral path, both in
units of 2^-28 samples per unit of timing error. Each step of a shift doubles
the gain. The passes use the two sets of shifts and their mean as the gain
schedule under `Timing recovery`_ gives. The Gardner gain grows with the square of the signal
level, so the reset shifts suit one symbol level, and :doc:`interface` gives
that level and the rule by which software sets the shifts for another.

The default coefficients are a root-raised-cosine pulse with a roll-off of
0.25, of unit energy, sampled at half-symbol spacing and multiplied by the
half-symbol spacing, so that the cascade of transmit pulse and filter has unit
gain at the symbol instant.

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - MF_COEF[k] at 17 taps
     - 348
     - -300
     - -615
     - 1070
     - 869
     - -2790
     - -1052
     - 10188
     - 17503

For other lengths the same pulse is used, centred on coefficient
``(TAPS - 1) / 2``. ``front.default_coefficients(taps)`` gives the values.

Interpolator
------------

The interpolator is a cubic Farrow structure with the cubic convolution basis
(Keys, a = -1/2), whose branch coefficients are halves, so the branch filters
are shifts and adds. For a strobe between samples x0 and x1 with neighbours xm
and x2, and with a = x1 - xm, b = x2 - x0 and d = x0 - x1, the branches in half
input steps are

* c3 = a + b + 4d
* c2 = -(2a + b) - 6d
* c1 = a
* c0 = 2 x0

and the output is evaluated by Horner's rule with a floor after each product:

* a1 = floor(c3 mu / 2^12) + c2
* a2 = floor(a1 mu / 2^12) + c1
* y = floor(a2 mu / 2^12) + c0

Strobes alternate between two lanes. A lane evaluates I on even steps and Q
on odd steps. Its multiplier operand and ``mu`` are registers, and the 17 x 12
bit product is formed as two 17 x 6 bit partial products, on the upper and the
lower six bits of ``mu``, which the add stage sums with the branch coefficient.
The product and the add are in separate stages:

.. list-table::
   :header-rows: 1

   * - cycle after the strobe
     - operand register loaded with
     - partial products of
     - add stage
   * - 0 (strobe)
     - c3(I)
     -
     -
   * - 1
     - c3(Q)
     - c3(I) mu
     -
   * - 2
     - a1(I)
     - c3(Q) mu
     - a1(I)
   * - 3
     - a1(Q)
     - a1(I) mu
     - a1(Q)
   * - 4
     - a2(I)
     - a1(Q) mu
     - a2(I)
   * - 5
     - a2(Q)
     - a2(I) mu
     - a2(Q)
   * - 6
     -
     - a2(Q) mu
     - y(I)
   * - 7
     -
     -
     - y(Q), written into the queue

c3(I) is formed at the strobe from the window and the arriving sample. One
cycle later the four-sample window holds exactly the strobe's samples, and
c3(Q), c2, c1 and x0 of both rails are taken from it. The addends then shift
through the lane in their order of use, so the add stage has no operand
select. A lane's strobes are one step apart, that is at least five samples.
Steps below six samples occur only at a low rate, where reads stop one cycle in
six (`Output queue and read hold`_), so a lane's next strobe is at least six
cycles after its last one and starts while the lane finishes.
An interpolated sample is in the queue eight cycles after its strobe.

Timing NCO
~~~~~~~~~~

The NCO works in pairs. Pair m of a pass has its on-time strobe at position
P(m), in samples from the first sample that the pass reads, and uses the step
T(m) from the timing recovery:

* mid-symbol strobe at P(m) + floor(T(m) / 2)
* next on-time strobe at P(m + 1) = P(m) + T(m)

A strobe at position P interpolates between samples floor(P) and floor(P) + 1
with mu equal to the top 12 fraction bits of P. It fires when sample
floor(P) + 2 of the NCO's pass arrives. An interpolated sample is whole when
its four input samples all belong to the current pass.

Pair m belongs to the pass only if floor(P(m)) is at most 4,087. A pair whose
on-time strobe lies on sample 4,087 takes a step of at most 12.0 (``step_final``
with its request), so every mid-symbol strobe lies at most 6 samples after
sample 4,087 and its window ends within the record. After the last pair of a
pass, the NCO moves to the next pass and starts it at the mirrored position
described in `Pass seams`_. After the last pair of pass 4 it stops, and the
interpolator appends ``LAG`` zero pairs, marked as filler, so that the filter
can emit the last symbols of the measurement.

The step request for pair m is raised in the cycle after the mid-symbol strobe
of pair m - 1 fires, and the position moves to P(m) in the same cycle. The step
arrives one cycle later and stays on its port until the next request. The
mid-symbol position and the next on-time position are then added in two
cycles, fraction first and integer part second, so they are ready four cycles
after the firing. The next mid-symbol strobe fires at least five cycles after
it, because mid-symbol strobes are at least five samples apart.

Output queue and read hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue holds six interpolated samples of 30 bits (I, Q, the whole flag and
the pair's last flag). At the last cycle of every eight-cycle slot, a pair
leaves the queue for the filter if the queue holds at least two entries.
Otherwise the whole slot is skipped and nothing after the queue advances. The
pair index and pass are counted at the release from the previous pair's last
flag, and every pair after the last pair of pass 4 is filler.

``sample_hold`` is registered and rises when the queue entries, the strobes
in the interpolator pipeline and a strobe firing in the current cycle number
five or more. The reads already issued when the hold takes effect cover at
most five samples, which carry at most two strobes, so the queue can never
overflow.

Once the timing recovery reports a low rate (``low_rate``, below), the hold
also rises in one cycle of every six until the next clear. The reads follow the
hold one for one, five cycles later, so at most five samples arrive in any six
cycles and strobes five samples apart are six cycles apart. At such rates the
filter's slot, not the reads, sets the pace, so the pass takes no longer.

The architecture plan gives the queue four entries. Six are kept because the
hold counts every strobe in flight as an occupied entry. At the nominal rate a
strobe fires every four cycles, so two strobes are always in the eight-cycle
pipeline while two or three entries wait for the slot boundary. With four or
five entries the hold then rises in most slots, and four passes at exactly
eight samples per symbol take 24,587 cycles in the unit test, against the
limit of 16,500. In the unit tests of commit ``986f5c8`` the six-entry queue
holds at most four entries (cases ``rate_7p98``, ``rate_6p05`` and
``large_shifts``).

Matched filter
--------------

The filter holds ``TAPS + 1`` interpolated samples per rail, newest first. A
pair enters at the slot boundary, mid-symbol first in entry 0 and on-time in
entry 1. Two windows of ``TAPS`` entries are filtered in every slot: window A
(entries 0 to TAPS-1) and window B (entries 1 to TAPS). Their centres are
half a symbol apart, so one is on-time and the other mid-symbol:

.. list-table::
   :header-rows: 1

   * - TAPS
     - 13
     - 15
     - 17
     - 19
     - 21
     - 23
     - 25
   * - on-time window
     - B
     - A
     - B
     - A
     - B
     - A
     - B
   * - LAG (pairs from the newest pair to the on-time output)
     - 3
     - 3
     - 4
     - 4
     - 5
     - 5
     - 6
   * - multipliers
     - 4
     - 4
     - 5
     - 5
     - 6
     - 6
     - 7

Where window B is on-time, the mid-symbol output follows the symbol, and the
timing recovery uses the mid-symbol output of the previous slot. Where window
A is on-time, it uses the mid-symbol output of the same slot.

The filter is folded: each of the ``(TAPS + 1) / 2`` coefficients multiplies
the sum of its two taps (the centre tap alone). Multiplier u serves
coefficients 2u and 2u + 1. In slot step c, from 0 to 7, every multiplier
works on output c / 2 (on-time I, on-time Q, mid-symbol I, mid-symbol Q) with
coefficient 2u + (c mod 2):

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - select the two taps and the coefficient of the step, pre-add the taps (15 bits)
   * - 2
     - two partial products, pre-sum times the signed upper and the unsigned lower coefficient byte
   * - 3
     - accumulate both partial products of the two steps of one output per multiplier (32 bits)
   * - 4 to 5
     - adder tree over the multipliers, with 2^12 for rounding in the last addition, which keeps the bits from 2^13 up (22 bits)
   * - 6
     - saturate to 16 bits

Each multiplier counts the slot steps with its own counter, so that the
operand select of all multipliers does not hang on one register.

Up to four multipliers (``TAPS`` up to 15) need one level of pair sums, and
the last addition then falls in stage 5. Five to seven multipliers take a
second level of pair sums in stage 5, and the last addition moves into stage
6 before the saturation. The tree holds no register that is constant or
unread, since the rounding constant never stands alone in a register and no
register keeps a sum bit below 2^13 that nothing reads.

The on-time I output of a slot is ready in slot step 7, the mid-symbol Q output
in step 13, that is step 5 of the next slot. The symbol is published on the
``symbol_*`` outputs in the next cycle with ``symbol_valid``, 15 cycles after
the pair entered the filter, and is held until the next publication, at
least eight cycles later. Filler symbols are not published.

A symbol is whole when every entry of its on-time window is whole and of one
pass. The filter counts consecutive whole entries of one pass and compares the
count with ``TAPS``. ``symbol_first`` marks pair 0 of a pass, ``symbol_last``
its last pair, and ``symbol_pass`` the pass of the pair.

Timing recovery
---------------

For symbol k, with on-time outputs y(k - 1) and y(k) and the mid-symbol output
between them, the error is

* e(k) = saturate16(floor(((yI(k-1) - yI(k)) mI + (yQ(k-1) - yQ(k)) mQ) / 2^14))

which is positive when the strobes are early. The unit has one 16 x 11 bit
multiplier. Each 17-bit difference is split into its signed upper 7 bits and
unsigned lower 10 bits, so the two Gardner products take four multiplier
cycles, and the upper and lower partial sums are joined in a further stage.
The error updates the loop only when symbols k - 1 and k are both whole.

Each error is queued with its pass and its landing pair m(k) + D, where m(k) is
the index of symbol k in its pass. The correction lands on the NCO at pair
k + D, counted from the clear, with D = LAG + 7 (11 at 17 taps). A correction whose
landing pair lies in another pass than symbol k is dropped, so the last
corrections of a pass never reach the next. Entries produced after the last
pair of pass 4 are dropped.

The correction queue has six entries. Symbol k is filtered only after pair
k + LAG has left the interpolator, and pair k + LAG + 1 is requested as soon as
that pair's mid-symbol strobe fires. When symbol k is queued, at least
k + LAG + 2 pairs have therefore been requested and D - LAG - 1 = 6 entries at
most are waiting, whatever the filter length. The unit tests reach six.

At the landing pair, with the shifts p and i that the gain schedule below
gives for the correction's pass and landing pair,

* F = F + e 2^i, if that lies within 5.5 to 12.5 samples, and F otherwise
* T = limit(F + e 2^(p + 8))

where F in the second line is the new frequency word. limit holds a step within
6.0 to 13.0 samples. The lower bound is 5.0 from the request after the one at
which the low-rate flag was set, and the upper bound is 12.0 for a pair whose
on-time strobe lies on sample 4,087. The low-rate flag is set at the first
request at which F is below 6.5 and stays set until the clear. Pairs without a
correction use T = limit(F). F starts from TIMING_STEP, held within 5.5 to
12.5, at the clear and carries over between passes. TIMING_STEP_EST is F.

The frequency word has half a sample of room past the valid TIMING_STEP range
and the step one sample, so that a record at 6.0 or 12.0 samples per symbol
still has both terms of the loop.

.. list-table:: Gain schedule
   :header-rows: 1

   * - corrections
     - proportional shift p
     - integral shift i
     - at the reset value
   * - pass 1
     - PROPORTIONAL_ACQUIRE
     - none, F is held
     - 7, none
   * - pass 2 landing before pair 256
     - PROPORTIONAL_ACQUIRE
     - (INTEGRAL_ACQUIRE + INTEGRAL_TRACK) / 2, floored
     - 7, 6
   * - pass 2 landing on pair 256 or later, and pass 3
     - (PROPORTIONAL_ACQUIRE + PROPORTIONAL_TRACK) / 2, floored
     - (INTEGRAL_ACQUIRE + INTEGRAL_TRACK) / 2, floored
     - 6, 6
   * - pass 4
     - PROPORTIONAL_TRACK
     - INTEGRAL_TRACK
     - 5, 5

The loop thus pulls in the phase through pass 1, acquires F through about the
first half of pass 2, settles on the mean shifts to the end of pass 3, and
tracks in pass 4, the pass that is measured. The shifts follow the landing pair
that the queue entry carries, so they change at a fixed pair count. Pass 1 holds
F so that the phase error of its first pairs, up to half a symbol, never moves
the frequency word.

A strobe that starts near half a symbol sits at the Gardner detector's null,
where for the roll-off of 0.25 the detector's pattern noise can hold it for
most of a pass. Pass 1 therefore compares the sizes of the on-time and
mid-symbol outputs. For each whole pass-1 symbol whose correction lands on
pairs 16 to 79, the unit adds

* s(k) = |yI(k)| + |yQ(k)| - |mI(k)| - |mQ(k)|

where each magnitude is the ones' complement magnitude without its low six
bits. Near the symbol instants the on-time outputs are the larger and the sum is
positive. If the sum is negative, pairs 80 and 81 of pass 1 each step by
F - floor(F / 4) - 2^-28 where F is 8.0 or above, and by F + floor(F / 4)
below it, in place of T, which moves the strobe by half a symbol. The decision rides in the
correction queue as one bit of the entries landing on those pairs. Three or
five quarters of F lie within the step limits over the whole range of F.

The new F and T of the queue head are prepared before its landing pair is
requested. The head is copied into a register and its shifts are chosen from
its pass and landing pair, e 2^i is formed in the next cycle, and the new F the
cycle after, where the room of F to each end of its range is kept in registers
so that the range test needs no sum. F + e 2^(p + 8) is added in the fourth
cycle. The head and F change only at a pop or at a push into an empty queue,
the result is ready four cycles after such a change, and requests are at least
five cycles apart. An assertion checks this at every landing. The request only
selects the step, which is on ``step_value`` one cycle later.

Pass seams
----------

Passes alternate in direction. Passes 1 and 3 read the record from sample
4,095 down to sample 0, and passes 2 and 4 from sample 0 up, so pass 4 reads
the record forward and the symbols that it stores keep their time order. The
interpolator counts positions from the first sample that its pass reads, so
the read order is the only difference between the passes. Each pass starts
reading while the previous one drains.

At a seam the next pass continues this pass's grid of strobes from the other
end of the record. Position x of a pass is position 4,095 - x of the next, so
the last pair's on-time strobe at P lies at the mirror M = 4,095 - P in the
next pass. The next pass starts at M, folded towards its first sample by whole
steps of the frequency word F:

* at M, if M is less than F
* otherwise at M - F, if that is less than F
* otherwise at M - 2F, if that is less than F
* otherwise at sample 0

The number of steps taken is the seam's fold count, 0, 1 or 2, and 2 for a
start at sample 0. The first pair of the next pass then lies at the instant of
this pass's last pair moved on by that many steps in this pass's direction, and
the count goes to the carrier loop as ``seam_folds`` (:doc:`spec_back`, Pass
seams). The first strobe of a pass lies within one step of its first sample
and fires on its sample 2 or later, after every strobe of the previous pass.
With steps of at most 13.0 every pass then reaches its last pair and ends,
whatever state the loop is in.

The last pair of a pass starts within 13 samples of sample 4,087, so M lies
between 7 and 21 samples. Three steps of 7.0 or more reach past 21 samples,
so only a frequency word below 7.0 can start a pass at sample 0. M is formed as
4,095 x 2^28 less the position, modulo 2^33, which holds 32 samples.

The mirror, its three differences and the fold choice take one cycle each.
The position of the last pair and F are final one cycle after its request, and
M is registered in the next cycle, together with 3F. The differences M - F,
M - 2F and M - 3F, each formed as the inverted word with a carry in, are
registered the cycle after, and their signs choose the start and the fold
count without a compare. The start is ready four cycles after the request,
and the seam's request comes at least five cycles after the last request,
which an assertion checks. The interpolator takes the start from
``pass_phase`` with the seam's request, and the timing recovery registers the
fold count as ``seam_folds`` at the same request and holds it until the next
seam or clear.

The filter window of the last symbols of a pass reaches into the first pairs
of the next pass, and the first symbols of a pass have windows that start in
the previous pass. These symbols are not whole, produce no loop update, and
the last symbols of each pass are published only once the next pass's first
pairs have been interpolated. At 17 taps about 503 symbols of a pass are whole.
The NCO of pass 1 starts at position 0, on the record's last sample.

Interface between the units
---------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``step_request``, ``step_pass``, ``step_seam``, ``step_final``
     - interpolator, timing recovery
     - pulse for every pair, its pass, the first pair of a pass, and a pair on sample 4,087
   * - ``step_valid``, ``step_value[31:0]``
     - timing recovery, interpolator
     - step of the requested pair, one cycle after the request, held until the next request
   * - ``pair_position[40:0]``
     - interpolator, timing recovery
     - on-time position of the latest requested pair
   * - ``pass_phase[40:0]``
     - timing recovery, interpolator
     - start of the next pass, taken with the seam's request in the cycle after the mid-symbol strobe of the last pair of a pass
   * - ``seam_folds[1:0]``
     - timing recovery, carrier loop
     - fold count of the latest seam, held until the next seam or clear
   * - ``step_ended``
     - interpolator, timing recovery
     - the last pair of pass 4 has been produced
   * - ``low_rate``
     - timing recovery, interpolator
     - F has been below 6.5 since the clear, so reads stop one cycle in six
   * - ``pair_valid``, ``pair_on_*``, ``pair_mid_*``, ``pair_real``, ``pair_last``, ``pair_pass``, ``pair_index``
     - interpolator, filter
     - a pair at the slot boundary, its whole flags and its pair flags
   * - ``symbol_valid``, ``symbol_*``, ``symbol_mid_i``, ``symbol_mid_q``, ``symbol_index``
     - filter, timing recovery and the back end
     - published symbol, the mid-symbol output for the Gardner detector

``clear`` returns every unit to its reset state in one cycle. Pipeline data
registers carry no reset or clear, and their valid bits do.

Cell counts and timing
----------------------

Each unit was synthesized alone with Yosys (``synth -booth``, ``abc -D 8510``),
mapped to the slow-corner library and counted. The figures are estimates
without placement.

.. list-table::
   :header-rows: 1

   * - unit
     - budget
     - cells
     - flops
     - multipliers
   * - ``farrow_interpolator``
     - 2,500
     - 6,756
     - 863
     - 2 (17 x 12, each as two 17 x 6 partial products)
   * - ``matched_filter`` (17 taps)
     - 5,500
     - 12,102
     - 1,506
     - 5 (15 x 16, each as 15 x 8 and 15 x 9 partial products)
   * - ``timing_recovery``
     - 1,500
     - 5,769
     - 901
     - 1 (16 x 11)

The multipliers take most of the cells. A 16 x 16 bit multiplier alone maps to
1,086 cells with Booth recoding and 1,700 without, against the 600 that the
architecture plan assumed, so the planned size of the block must be
corrected.

Every multiplier has its operands registered directly before it and its
product registered directly after it, with at most 17 x 11 bits in one
product. Wider adders, shifts and selects have stages of their own. Static
timing at the slow corner of netlists mapped with ``abc -D 4000``, without
wires, buffering or uncertainty, gives these arrival times at 8.51 ns:

.. list-table::
   :header-rows: 1

   * - unit
     - multiplier stage
     - slowest other path
   * - ``farrow_interpolator``
     - 7.6 ns
     - 5.9 ns (window to lane addend)
   * - ``matched_filter``
     - 8.1 ns
     - 6.7 ns (partial products into the accumulator)
   * - ``timing_recovery``
     - 8.1 ns
     - 6.5 ns (phase carry into the upper half, which release 3.3 removes)

A registered 16 x 12 bit multiplier alone arrives at 7.9 ns in the same setup,
mostly through unbuffered fanout of its operand registers and a ripple carry
adder. Mapped as in the flow, with buffering and sizing, the slowest path of
each unit arrives at 5.5 ns, 5.9 ns and 6.5 ns. The enables that ``pair_valid``
and ``step_request`` drive across unit boundaries reach several hundred flops
and are left to clock gating and buffering in the flow. These figures are those
of the units as first written. They were not measured again for release 3.3,
whose timing recovery loses the phase register and its products and gains the
mirror and its three differences.

Verification
------------

``tests/unit/run_front.sh`` (``make check-front-units``) builds the three
units, with their assertions, and a behavioural capture read of four-cycle
latency that obeys ``sample_hold`` and reads passes 1 and 3 from the record's
end, and runs every case in ``tests/cases/unit_front``.
``tests/unit/make_unit_front.py`` writes the cases from the model. Each case
runs four passes back to back and compares every published symbol, its flags,
TIMING_STEP_EST and the last seam's fold count. The behavioural read has no
banks and takes no wait at a turn. All eight cases passed on commit
``bade683`` (run ``layout_3_4``'s own checks).

.. list-table::
   :header-rows: 1

   * - case
     - record
     - what it covers
   * - ``exact_eighth``
     - 64-QAM, 8.00 samples per symbol, no offset
     - throughput: last symbol 16,435 cycles after the first read
   * - ``nominal``
     - QPSK, 8.00, offset 0.3 symbols
     - acquisition and pass seams
   * - ``rate_8p02``
     - 16-QAM, 8.02, offset -0.3 symbols
     - an empty queue and skipped slots
   * - ``rate_7p98``
     - QPSK, 7.98, offset 0.4 symbols, one read in eight skipped, 20 cycles between passes
     - read hold, gaps and a full queue
   * - ``taps_15``
     - 16-QAM, 8.01, 15 taps, 5 cycles between passes
     - on-time window A
   * - ``rate_6p05``
     - 64-QAM, 6.05, TIMING_STEP at that rate
     - steps below 6.0 and reads slowed at a low rate
   * - ``rate_11p9``
     - 64-QAM, 11.9, TIMING_STEP at that rate
     - steps above 12.0 and the last pair held to 12.0
   * - ``large_shifts``
     - full-scale random samples, TIMING_STEP 0x8981_0625, TIMING_GAIN 0x0003_DF66
     - a loop far outside its range, every pass started within its first step and ended
