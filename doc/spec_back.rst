Back end: carrier loop, equalizer and slicer
============================================

The back end turns each matched-filter symbol into an equalized symbol. The
``carrier_loop`` rotates the symbol by the phase of its carrier NCO, slices it,
measures the phase error and closes a proportional-integral loop onto the NCO.
The ``lms_equalizer`` filters the rotated symbols with an 8-tap complex FIR,
slices its output and updates the taps with the least-mean-squares rule. The
``symbol_slicer`` makes the QPSK, 16-, 64- and 256-QAM decisions for both. The
carrier loop uses six real multipliers and the equalizer sixteen, and every
multiplier is one product with multiplexed operands.

Both loops close within one eight-cycle symbol slot, so every result is a
function of the symbol sequence and the configuration only, and skipped slots
change nothing. The reference model (``model/back.py``) is bit-exact at the
sequence level. The unit testbench (``tests/unit/back_bench.sv``) compares
every equalized word, its flags and the final frequency word against it.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - unit of one LSB
   * - symbol in, rotated and equalized symbol
     - signed 16 bits
     - one output LSB of the matched filter
   * - constellation point
     - odd multiple of 2^SCALE, level index from -(L - 1) to L - 1
     - 2^SCALE
   * - carrier phase, frequency word
     - 32 bits, modulo one cycle
     - 2^-32 cycles (per symbol for the frequency)
   * - cosine and sine
     - signed 13 bits, amplitude 4,095
     - 2^-12
   * - phase detector error
     - signed 19 bits
     - (symbol / 16) x level index
   * - equalizer tap
     - signed 22 bits, Q2.20
     - 2^-20
   * - tap in the FIR
     - signed 13 bits, Q2.11 (the top 13 bits of the tap)
     - 2^-11
   * - update error
     - signed 10 bits, saturated
     - 2^EQ_STEP output LSBs
   * - update sample
     - signed 10 bits
     - 64 output LSBs

L is the number of levels per rail: 2, 4, 8 and 16 for QPSK, 16-, 64- and
256-QAM. The constellation points lie at odd multiples of 2^SCALE on both
rails, so the slicer needs no multiplier. The front end's coefficients set the
symbol amplitude, and they must bring it onto this grid within 3% at 256-QAM
and within 10% at the other orders. The equalizer removes the remaining gain
error.

Registers
---------

The register map and access rules are in :doc:`interface`. The reset value of
every register below is 0, so software writes the values for its order before
START.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - meaning
   * - MODE
     - 1:0
     - ORDER
     - 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
   * -
     - 5
     - CARRIER_TRACK
     - the carrier loop tracks the equalized symbols in passes 3 and 4
   * - SLICER_SCALE
     - 3:0
     - SCALE
     - points at odd multiples of 2^SCALE, at most 14 - ORDER
   * - CARRIER_FREQ
     - 31:0
     - FREQUENCY
     - starting frequency word, signed, 2^-32 cycles per symbol
   * - CARRIER_GAIN
     - 3:0
     - PROPORTIONAL_TRACK
     - proportional shift with full decisions
   * -
     - 11:8
     - INTEGRAL_TRACK
     - integral shift with full decisions
   * -
     - 19:16
     - PROPORTIONAL_ACQUIRE
     - proportional shift while acquiring
   * -
     - 27:24
     - INTEGRAL_ACQUIRE
     - integral shift while acquiring
   * - EQ_STEP
     - 2:0
     - STEP
     - the update error is the slicer error shifted right by STEP
   * - CARRIER_FREQ_EST
     - 31:0
     - FREQUENCY
     - frequency word after the last symbol of pass 4, same format as CARRIER_FREQ

A shift n multiplies the phase detector error by 2^n before it is added to
the phase (proportional) or to the frequency word (integral). The detector
gain grows with 2^SCALE, so each step of SCALE below the nominal value needs
one more on every shift. ``back.defaults(order, scale)`` returns the words
below for any scale.

.. list-table:: Nominal register values
   :header-rows: 1

   * - ORDER
     - SLICER_SCALE
     - CARRIER_GAIN
     - EQ_STEP
     - constellation rms
   * - 0 (QPSK)
     - 13
     - 0x070E_070E
     - 1
     - 11,585
   * - 1 (16-QAM)
     - 12
     - 0x060E_060D
     - 1
     - 12,953
   * - 2 (64-QAM)
     - 11
     - 0x040C_050C
     - 1
     - 13,272
   * - 3 (256-QAM)
     - 10
     - 0x050D_040B
     - 1
     - 13,351

MODE carries CARRIER_TRACK set, and CARRIER_FREQ is the expected carrier
offset, or 0.

Slicer
------

The slicer works on each rail alone. With B = ORDER + 1 + SCALE, a value y
takes the level index

* L - 1 when y >= 2^B
* -(L - 1) when y < -2^B
* 2 floor(y / 2^(SCALE + 1)) + 1 otherwise

and the decision is the level index times 2^SCALE. The decision cells are
half-open, so a value on a boundary takes the level above it. The slicer is
combinational and has three instances: in the carrier loop, in the equalizer
and in the fitter. ``back.slice(order, scale, i, q)`` returns the decisions
and the level indices.

Carrier loop
------------

Rotator and table
~~~~~~~~~~~~~~~~~

The rotator multiplies the symbol by the conjugate of the NCO phasor:

* y_i = sat16((x_i c + x_q s + 2^11) / 2^12)
* y_q = sat16((x_q c - x_i s + 2^11) / 2^12)

with floor division. The cosine c and sine s come from a 128-entry first-octant
table of round(4,095 cos) and round(4,095 sin) at the centres of the phase
steps, (k + 0.5) 2 pi / 1,024. The top three phase bits select the octant, and
the next seven the entry, complemented in odd octants. Octants 1, 2, 5 and 6
swap cosine and sine, octants 2 to 5 negate the cosine and octants 4 to 7
negate the sine. The phase is thus quantized to 1,024 steps and rounded to the
nearest, with an rms error of 0.10 degrees.

Phase detector and loop filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detector is Im(y conj(d)) on the level indices a and b of the reference:

* e = floor(y_q / 16) a - floor(y_i / 16) b

The integral path adds e x 2^INTEGRAL to the frequency word. The NCO then
advances the phase by the frequency word of the previous symbol plus
e x 2^PROPORTIONAL. All sums wrap modulo 2^32.

The reference depends on the pass and the symbol count n since the pass's
first symbol (n = 1 for ``symbol_first``):

.. list-table::
   :header-rows: 1

   * - pass
     - symbols
     - reference
     - shifts
     - integral path
   * - 1
     - all
     - quadrant corner of ring symbols, zero otherwise
     - acquire
     - held for n <= 128
   * - 2
     - n <= 256
     - full decision plus the quadrant corner of ring symbols
     - acquire
     - on
   * - 2
     - n > 256
     - full decision
     - track
     - on
   * - 3 and 4
     - all
     - previous equalized symbol and its decision, when CARRIER_TRACK is set
     - track
     - on

A ring symbol has max(|y_i|, |y_q|) + min(|y_i|, |y_q|) / 2 at or above a
threshold of 0, 3.5, 8.5 and 20.5 times 2^SCALE for QPSK, 16-, 64- and
256-QAM, where |y| is the ones' complement magnitude. Its quadrant corner is
(L - 1) times the signs of y_i and y_q. At 256-QAM the ring holds the
corner points and their neighbours, about 6% of the symbols.

A symbol updates the loop only when it and the seven symbols before it in the
same pass are whole. In passes 3 and 4 the error comes instead from the
equalized symbol of the previous input symbol, with the same detector on the
equalizer's output and its decision, and only when that output's window is
whole. With CARRIER_TRACK clear, the loop runs free in passes 3 and 4 at the
frequency word that pass 2 left.

Pass seams
~~~~~~~~~~

The last symbol of a pass (``symbol_last``) rewinds the phase. Its NCO step is

* frequency - N x frequency + e x 2^PROPORTIONAL

where N is the pass's symbol count and the frequency word is the one in force
before that symbol's update. The next pass's first symbol therefore gets the
phase that the final frequency implies for the first symbol of the record.
The product N x frequency modulo 2^32 is formed in the rotator's multipliers
in the cycle after the last symbol's rotation. The rotator input register
takes bits 14:0 and 29:15 of the frequency word and N, and the rewind is the
first product plus the second shifted left by 15, plus the low two bits of
N x (bits 31:30) shifted left by 30.

``clear`` sets the phase to 0, the frequency word to CARRIER_FREQ and the
symbol count and whole history to 0.

Acquisition
~~~~~~~~~~~

Full decisions at 256-QAM have stable false locks: a rotation of 36.87 degrees
maps the point (15, 5) onto (9, 13), and the averaged detector also crosses
zero with the restoring slope near 8.5 degrees. The quadrant corners of ring
symbols have no false lock within a quarter turn, since their averaged error
keeps its sign from 1 to 44 degrees of error. Their own spread of about 4
degrees per symbol leaves a jitter of 1 to 3 degrees, too much to hand over to
full decisions, which lose lock beyond about 5 degrees.

Pass 1 therefore acquires on the ring symbols alone. The integral path stays
off for the first 128 symbols, so that a large starting error does not drive
the frequency word away. At the seam the phase is rewound as above. Pass 2
starts with full decisions plus the ring corners for 256 symbols. The sum
keeps a restoring sign over the whole quarter turn and has the jitter of full
decisions. Full decisions with the tracking shifts then refine the frequency
word for the rest of pass 2. Pass 1's timing loop does not see the carrier
phase, so acquiring in pass 1 costs nothing.

``tests/unit/back_acquisition.py`` sweeps the starting phase over a quarter
turn with the nominal registers, on records of 512 symbols with 5 partial
symbols at each end and white noise, and checks the EVM of the stored symbols
against the transmitted ones, allowing any quarter-turn rotation:

.. list-table::
   :header-rows: 1

   * - order
     - starting phases
     - carrier offsets (cycles per symbol)
     - noise (EVM)
     - measured EVM, median and worst
     - limit
   * - 256-QAM
     - 0 to 89 degrees in steps of 1
     - -2e-4, -1e-4, 0, 1e-4, 2e-4
     - 1%
     - 1.06%, 1.13%
     - 1.5%
   * - 64-QAM
     - 0 to 87 degrees in steps of 3
     - -2e-4, 0, 2e-4
     - 2%
     - 2.08%, 2.20%
     - 3%
   * - 16-QAM
     - 0 to 87 degrees in steps of 3
     - -2e-4, 0, 2e-4
     - 3%
     - 3.10%, 3.33%
     - 4.5%
   * - QPSK
     - 0 to 87 degrees in steps of 3
     - -2e-4, 0, 2e-4
     - 5%
     - 5.11%, 5.39%
     - 7.5%

Every start locks. The accepted carrier offset, after CARRIER_FREQ is
subtracted, is 2e-4 cycles per symbol.

Tracking in passes 3 and 4
~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop's own decisions are taken ahead of the equalizer, where the channel's
intersymbol interference closes the eye long before it troubles the
equalized symbols. In passes 3 and 4 the loop therefore takes its error from
the equalized symbols. The error of the equalized symbol of input symbol n
updates the phase at symbol n + 1, so it acts on the rotation of symbol n + 2.
The three symbols of the equalizer's centre delay add to this, and a loop
delay of five symbols costs the tracking loop about 9 degrees of phase margin.

Tracking is the default, because it holds at 256-QAM with the largest
accepted offsets and because it is needed with intersymbol interference. The
model gives, over 30 starting phases each:

.. list-table::
   :header-rows: 1

   * - case
     - CARRIER_TRACK = 1
     - CARRIER_TRACK = 0
   * - 256-QAM, offsets of +-2e-4, 1% noise
     - median 1.05%, worst 1.09%
     - median 1.17%, worst 1.76%
   * - 16-QAM, echoes of 0.25 and 0.1, offsets of +-1e-4, 2.5% noise
     - median 3.09%, worst 3.35%
     - median 6.32%, worst 17.1%

Pipeline
~~~~~~~~

Cycle 0 is the cycle in which ``symbol_valid`` is high. Each line names the
work of the cycle and the register written at its end.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
     - register written
   * - 0
     - octant swap and signs from the table register
     - rotator input (symbol, cosine, sine), flags, count, whole history
   * - 1
     - four rotator products
     - products; on a last symbol the rotator input takes the rewind operands
   * - 2
     - rotator sums, rounding, saturation
     - rotated symbol to the equalizer; products of the rewind operands
   * - 3
     - slicer, ring test
     - level indices, ring, signs, detector samples; rewind on a last symbol
   * - 4
     - two detector products
     - detector products; frequency word less the rewind on a last symbol
   * - 5
     - error, shifts, loop filter
     - phase step, frequency word
   * - 6
     - NCO sum
     - phase
   * - 7
     - table lookup
     - table register
   * - 8
     - the next symbol's cycle 0, at the earliest
     - rotator input

The loop closes in eight cycles, from the rotator input register written at
the end of cycle 0 to the next one at the end of cycle 8, with one register
per stage. An assertion checks that no symbol of the loop is in flight when
the next symbol arrives and that the table register holds the current phase.
In passes 3 and 4 the equalized symbol arrives in cycle 8, its detector
samples are registered at the end of cycle 8 and its products at the end of
cycle 9. The next symbol's own detector products are not written, and its
cycle 5 (at cycle 13 or later) takes the error. A second assertion checks that
the products are fresh.

Equalizer
---------

Filter and update
~~~~~~~~~~~~~~~~~

The delay line holds the last eight rotated symbols x_0 (newest) to x_7. The
output for the window ending at symbol n is centred on symbol n - 3, so tap 3
is the centre tap. ``clear`` sets tap 3 to 1.0 and the others to 0, and empties
the delay line and its whole history. With these taps the output equals the
input three symbols earlier.

* s = 2^10 + sum over k of x_k w_k, with w_k the top 13 bits of tap k
* output = sat16(floor(s / 2^11)), on each rail

The slicer decides the output, and the error is the decision less the output,
shifted right by EQ_STEP and saturated to 10 bits. In pass 3, when the window
is whole, every tap is updated with

* w_k += floor((e conj(x_k / 64) + 32) / 64)

where x_k / 64 is the floor of each rail. The step size is about 2^(-4.6 -
EQ_STEP) for a constellation rms near 13,000, and taps wrap at 22 bits. The
taps are held in passes 1, 2 and 4.

Schedule
~~~~~~~~

Step 0 is the cycle in which the rotated symbol arrives (cycle 3 of the carrier
loop). The delay line shifts at the end of step 1, so the filter reads the
incoming symbol and x_0 before the shift and x_4 to x_7 after it.

.. list-table::
   :header-rows: 1

   * - step
     - filter multipliers
     - update multipliers
     - adds
   * - 0
     - taps 0, 1 with the input and x_0
     -
     -
   * - 1
     - taps 2, 3 with x_1, x_2
     -
     - sum of taps 0, 1
   * - 2
     - taps 4, 5 with x_4, x_5
     -
     - sum of taps 2, 3
   * - 3
     - taps 6, 7 with x_6, x_7
     -
     - sum of taps 4, 5
   * - 4
     -
     -
     - final sum, rounding, saturation: equalized symbol
   * - 5
     -
     -
     - slicer, error, shift, saturation
   * - 6
     -
     - taps 0, 1
     -
   * - 7
     -
     - taps 2, 3
     - taps 0, 1 written
   * - 8
     - (next symbol, taps 0, 1)
     - taps 4, 5
     - taps 2, 3 written
   * - 9
     - (next symbol, taps 2, 3)
     - taps 6, 7
     - taps 4, 5 written
   * - 10
     - (next symbol, taps 4, 5)
     -
     - taps 6, 7 written

Each tap pair is written at the end of the cycle before the next symbol's
filter reads it, so the loop closes in eight cycles with the product and the
add in separate stages. The update reads the delay line in steps 6 to 9,
before the next symbol shifts it at the end of its step 1. An assertion checks
that no pair is read while its update is pending and that each pair is
written in its own step.

Outputs and flags
~~~~~~~~~~~~~~~~~

``equalized_valid`` rises in step 5, eight cycles after ``symbol_valid``, once
for every input symbol. ``equalized_last`` and ``equalized_pass`` are those of
the newest input symbol. The window is whole when the eight symbols in the
delay line are whole and belong to the same pass, and ``equalized_store`` is
set for whole windows of pass 4. ``symbol_first`` empties the whole history.
The stored word is ``{equalized_q, equalized_i}``, in the same units as the
symbol input.

Pass behaviour
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - carrier loop
     - equalizer
   * - 1
     - acquires on ring symbols, integral path after 128 symbols
     - holds (output = input delayed by three symbols)
   * - 2
     - ring corners plus full decisions for 256 symbols, then full decisions
     - holds
   * - 3
     - tracks the equalized symbols (CARRIER_TRACK) or runs free
     - adapts
   * - 4
     - tracks the equalized symbols (CARRIER_TRACK) or runs free
     - holds; whole windows are stored

The units follow the pass of each symbol (``symbol_pass``), not
``pass_number``, because symbols of the previous pass are still in flight
after a ``pass_start``. They take neither ``pass_start`` nor
``pass_number``.

Ports between the units
-----------------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``rotated_valid``
     - carrier loop to equalizer
     - one-cycle pulse per symbol, cycle 3
   * - ``rotated_i``, ``rotated_q`` [15:0]
     - carrier loop to equalizer
     - rotated symbol, held until the next symbol
   * - ``rotated_first``, ``rotated_last``, ``rotated_whole``, ``rotated_pass`` [1:0]
     - carrier loop to equalizer
     - the symbol's flags, held with it
   * - ``equalized_level_i``, ``equalized_level_q`` [4:0]
     - equalizer to carrier loop
     - level indices of the equalized symbol's decision
   * - ``equalized_window``
     - equalizer to carrier loop
     - the equalized symbol's window is whole

The carrier loop also takes ``equalized_valid``, ``equalized_i``,
``equalized_q`` and ``equalized_pass``.

Cell count
----------

Each unit was synthesized alone with the kit's slow Liberty, with the flow's
delay-driven mapping at the core period and inferred clock gates. The
multipliers dominate. A 16 x 13 multiplier maps to about 1,030 cells, a
10 x 10 to about 510 and a 12 x 6 to about 440, against the plan's 600 for
16 x 16. Booth encoding (``synth -booth``) removes a fifth of the carrier
loop and a third of the equalizer.

.. list-table::
   :header-rows: 1

   * - unit
     - budget
     - cells
     - cells with Booth encoding
     - flops
     - clock gates
   * - ``carrier_loop`` (with its slicer)
     - 5,000
     - 10,810
     - 8,857
     - 531
     - 12
   * - ``lms_equalizer`` (with its slicer)
     - 11,000
     - 26,633
     - 17,393
     - 1,143
     - 10
   * - ``symbol_slicer``
     - 300
     - 607
     - 607
     - 0
     - 0

The back end thus needs about 26,000 cells with Booth encoding against the
plan's 16,600, and the planned block size must be corrected to match.

Verification
------------

``tests/unit/run_back.sh`` builds the carrier loop and the equalizer with
Verilator and runs every case in ``tests/cases/unit_back/``, which
``tests/unit/make_unit_back.py`` writes from the model. The cases cover each
order over the four passes, carrier offsets up to 1e-4 cycles per symbol,
echoes up to 25% of the main path, CARRIER_TRACK clear, and skipped slots. The
bench compares all 2,036 to 2,056 equalized words with their flags, and the
final frequency word. A corrupted expected word makes the bench fail, and a
symbol spacing of seven cycles or a tap write one step late trips the latency
assertions.
