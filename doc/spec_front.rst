Front end: interpolator, matched filter and timing recovery
============================================================

The front end turns the record, read at one sample per core cycle, into one
matched-filter output per symbol. The ``farrow_interpolator`` resamples the
record to two samples per symbol (on-time and mid-symbol) at instants set by
its timing NCO, and queues them. The ``matched_filter`` takes one on-time and
mid-symbol pair from the queue in each eight-cycle slot and filters both rails
at both instants. The ``timing_recovery`` unit computes the Gardner timing
error of every symbol, passes it through a proportional-integral loop filter
and returns a step to the NCO for every pair. The three units use eight real
multipliers at 17 taps: two in the interpolator, ``ceil((TAPS + 1) / 4)`` in the
filter and one in the timing recovery.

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
   * - strobe position, step, frequency word and phase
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
     - proportional shift in pass 1
     - 8
   * -
     - 7:4
     - PROPORTIONAL_TRACK
     - proportional shift in passes 2 to 4
     - 6
   * -
     - 11:8
     - INTEGRAL_ACQUIRE
     - integral shift in pass 1
     - 9
   * -
     - 15:12
     - INTEGRAL_TRACK
     - integral shift in passes 2 to 4
     - 6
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

The reset value of TIMING_GAIN is 0x0003_6968. The shifts are gains of
2^(n + 8) for the proportional path and 2^n for the integral path, both in
units of 2^-28 samples per unit of timing error. The Gardner gain grows with
the square of the signal level, so the defaults suit symbols of about 4,000
output LSBs (about -20 dBFS at the input). Each step of a shift doubles the
gain.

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

The branch sums take two pipeline stages. Jobs then alternate between two
lanes, each with one 17 x 13 bit multiplier. A lane evaluates I on even steps
and Q on odd steps, with the product and the following add in separate stages:

.. list-table::
   :header-rows: 1

   * - lane step
     - multiplier
     - adder
   * - 0
     - c3(I) mu
     -
   * - 1
     - c3(Q) mu
     - a1(I)
   * - 2
     - a1(I) mu
     - a1(Q)
   * - 3
     - a1(Q) mu
     - a2(I)
   * - 4
     - a2(I) mu
     - a2(Q)
   * - 5
     - a2(Q) mu
     - y(I)
   * - 6
     -
     - y(Q), written into the queue

Strobes are at least three samples apart and samples arrive at most one per
cycle, so a lane always finishes before its next job. An interpolated sample
is in the queue nine cycles after its window is complete.

Timing NCO
~~~~~~~~~~

The NCO works in pairs. Pair m of a pass has its on-time strobe at position
P(m), in samples from sample 0 of the pass, and uses the step T(m) from the
timing recovery:

* mid-symbol strobe at P(m) + floor(T(m) / 2)
* next on-time strobe at P(m + 1) = P(m) + T(m)

A strobe at position P interpolates between samples floor(P) and floor(P) + 1
with mu equal to the top 12 fraction bits of P. It fires when sample
floor(P) + 2 of the NCO's pass arrives. An interpolated sample is whole when
its four input samples all belong to the current pass.

Pair m belongs to the pass only if floor(P(m)) is at most 4,087. The mid-symbol
strobe then lies at most 6 samples later, and its window ends within the
record. After the last pair of a pass, the NCO moves to the next pass and
starts it at the rewound phase described in `Pass seams`_. After the last pair
of pass 4 it stops, and the interpolator appends ``LAG`` zero pairs, marked as
filler, so that the filter can emit the last symbols of the measurement.

The step request for pair m is raised in the cycle after the mid-symbol strobe
of pair m - 1 fires. The step arrives three cycles later, and the next
mid-symbol strobe is at least six cycles after that firing.

Output queue and read hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue holds six interpolated samples. At the last cycle of every
eight-cycle slot, a pair leaves the queue for the filter if the queue holds at
least two entries. Otherwise the whole slot is skipped and nothing after the
queue advances.

``sample_hold`` is registered and rises when the queue entries, the jobs in
the interpolator pipeline and a strobe firing in the current cycle number five
or more. The reads already issued when the hold takes effect cover at most six
samples, which carry at most two strobes, so the queue can never overflow.
The plan's four entries do not suffice for this rule, because the nine-cycle
pipeline holds two to three jobs at the nominal rate, and counting them
against four entries stalls the reads in about one slot in three. In the unit
tests the queue holds at most four entries.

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
     - select the two taps of the step and pre-add them (15 bits)
   * - 2
     - multiply by the coefficient (31-bit product)
   * - 3
     - register the product
   * - 4
     - accumulate the two products of one output per multiplier
   * - 5 to 7
     - adder tree over the multipliers
   * - 8
     - add 2^12, shift right by 13, saturate to 16 bits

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

which is positive when the strobes are early. The two products and the sum
take separate stages on the unit's one 17 x 16 bit multiplier. The error
updates the loop only when symbols k - 1 and k are both whole.

Each error is queued with its pass and the product (m(k) + D) e(k), formed on
the same multiplier, where m(k) is the index of symbol k in its pass. The
correction lands on the NCO at pair k + D, counted from the clear, with
D = LAG + 7 (11 at 17 taps). A correction whose landing pair lies in another
pass than symbol k is dropped, so the last corrections of a pass never reach
the next. The correction queue has eight entries and held at most six in the
unit tests. Entries produced after the last pair of pass 4 are dropped.

At the landing pair, with shifts p and i of the pair's pass,

* F = clamp(F + e 2^i)
* T = clamp(F + e 2^(p + 8))
* phase = phase + e 2^(p + 8) - (m + D) e 2^i

where clamp limits a value to 6.0 to 12.0 samples and the phase is a signed
44-bit value. Pairs without a correction use T = F. F starts from TIMING_STEP
at the clear and carries over between passes. TIMING_STEP_EST is F.

Pass seams
----------

A pass restarts the record at sample 0 while the previous pass drains. The
phase register holds P(m) - m F for the current pair, that is the position of
pair 0 implied by the current frequency word. At the end of a pass of N pairs
it equals P(N) - N F, the phase at the end of the pass less the pass's pair
count times the frequency word. The rewind is exact while neither clamp
engages. The next pass starts at this phase folded once into one step:

* if the phase is negative, F is added
* otherwise, if it is F or more, F is subtracted
* a result that is still negative becomes 0

The first strobe of a pass therefore lies at sample 0 or later and fires on
sample 2 of the pass or later, after every strobe of the previous pass.

The filter window of the last symbols of a pass reaches into the first pairs
of the next pass, and the first symbols of a pass have windows that start in
the previous pass. These symbols are not whole, produce no loop update, and
the last symbols of each pass are published only once the next pass's first
pairs have been interpolated. At 17 taps about 503 symbols of a pass are whole.
The pass 1 NCO starts at position 0.

Interface between the units
---------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``step_request``, ``step_pass``, ``step_seam``
     - interpolator, timing recovery
     - pulse for every pair, its pass, and the first pair of a pass
   * - ``step_valid``, ``step_value[31:0]``
     - timing recovery, interpolator
     - step of the requested pair, three cycles after the request
   * - ``pass_phase[40:0]``
     - timing recovery, interpolator
     - folded phase, taken one cycle after the last pair of a pass
   * - ``step_ended``
     - interpolator, timing recovery
     - the last pair of pass 4 has been produced
   * - ``pair_valid``, ``pair_on_*``, ``pair_mid_*``, ``pair_real``, ``pair_last``, ``pair_pass``, ``pair_index``
     - interpolator, filter
     - a pair at the slot boundary, its whole flags and its pair flags
   * - ``symbol_valid``, ``symbol_*``, ``symbol_mid_i``, ``symbol_mid_q``, ``symbol_index``
     - filter, timing recovery and the back end
     - published symbol, the mid-symbol output for the Gardner detector

``clear`` returns every unit to its reset state in one cycle. Pipeline data
registers carry no reset or clear, and their valid bits do.

Cell counts
-----------

Each unit was synthesized alone with Yosys (``synth -booth``), mapped to the
slow-corner library and counted. The figures are first estimates without
placement.

.. list-table::
   :header-rows: 1

   * - unit
     - budget
     - cells
     - flops
     - multipliers
   * - ``farrow_interpolator``
     - 2,500
     - 7,327
     - 1,125
     - 2 (17 x 13)
   * - ``matched_filter`` (17 taps)
     - 5,500
     - 10,434
     - 1,406
     - 5 (15 x 16)
   * - ``timing_recovery``
     - 1,500
     - 6,231
     - 978
     - 1 (17 x 16)

A 16 x 16 bit multiplier alone maps to 1,086 cells with Booth recoding and
1,700 without, against the 600 that the architecture plan assumed, so the
planned size of the block must be corrected.

Static timing of the same netlists at the slow corner, before placement and
without buffering, gives a worst slack of -4.6 ns in the interpolator (lane
operand select and multiplier), -3.9 ns in the filter (operand select and
pre-add, driven by the slot step counter without buffering) and -8.3 ns in the
timing recovery (correction queue read, gain shift and frequency sum in one
stage). A registered 16 x 16 bit multiplier alone arrives at 8.4 ns, 0.3 ns
beyond the period less the uncertainty. These figures are unplaced estimates.

Verification
------------

``tests/unit/run_front.sh`` builds the three units with a behavioural capture
read of four-cycle latency that obeys ``sample_hold``, and runs every case in
``tests/cases/unit_front``. ``tests/unit/make_unit_front.py`` writes the cases
from the model. Each case runs four passes back to back and compares every
published symbol, its flags and TIMING_STEP_EST.

.. list-table::
   :header-rows: 1

   * - case
     - record
     - what it covers
   * - ``exact_eighth``
     - 64-QAM, 8.00 samples per symbol, no offset
     - throughput: last symbol 16,443 cycles after the first read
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
