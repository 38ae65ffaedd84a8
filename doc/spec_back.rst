Back end: carrier loop, equalizer and slicer
============================================

The back end turns each matched-filter symbol into an equalized symbol. The
``carrier_loop`` rotates the symbol by the phase of its carrier NCO, slices it,
measures the phase error and closes a proportional-integral loop onto the NCO.
The ``lms_equalizer`` filters the rotated symbols with an 8-tap complex FIR,
slices its output and updates the taps with the least-mean-squares rule. The
``symbol_slicer`` makes the QPSK, 16-, 64- and 256-QAM decisions for both. The
carrier loop uses five real multipliers and the equalizer sixteen. Every
multiplier has its own operand registers directly before it and its product
register directly after it, with no select, shift or add between them, and no
product is wider than 16 x 12 bits.

Both loops close within one eight-cycle symbol slot in every pass and every
configuration, so every result is a function of the symbol sequence and the
configuration only, and skipped slots change nothing. The reference model
(``model/back.py``) is bit-exact at the sequence level. The unit testbench (``tests/unit/back_bench.sv``) compares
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
     - signed 11 bits, amplitude 1,023
     - 2^-10
   * - rotator input
     - signed 15 bits, the symbol floored to an even value
     - 2 symbol LSBs
   * - phase detector error
     - signed 19 bits
     - (symbol / 16) x level index
   * - equalizer tap
     - signed 22 bits, Q2.20
     - 2^-20
   * - filter input
     - signed 14 bits, the rotated symbol floored and limited to +-8,191
     - 4 symbol LSBs
   * - tap in the filter
     - signed 12 bits, Q2.10 (the top 12 bits of the tap)
     - 2^-10
   * - update error
     - signed 10 bits, saturated
     - 2^EQ_STEP output LSBs
   * - update sample
     - signed 10 bits, limited to +-511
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
   * - SLICER_SCALE
     - 3:0
     - SCALE
     - points at odd multiples of 2^SCALE, at most 14 - ORDER
   * - CARRIER_FREQ
     - 31:0
     - FREQUENCY
     - expected frequency word, signed, 2^-32 cycles per symbol of the record read forward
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
     - frequency word after the last symbol of pass 4, same format and sense as CARRIER_FREQ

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

CARRIER_FREQ is the expected carrier offset, or 0.

Slicer
------

The slicer works on each rail alone. With B = ORDER + 1 + SCALE, a value y
takes the level index

* L - 1 when y >= 2^B
* -(L - 1) when y < -2^B
* 2 floor(y / 2^(SCALE + 1)) + 1 otherwise

and the decision is the level index times 2^SCALE. The decision cells are
half-open, so a value on a boundary takes the level above it. The slicer forms
the cell number floor(y / 2^(SCALE + 1)) with one shift, and y lies beyond the
outer boundaries exactly when that number lies outside -2^ORDER to
2^ORDER - 1, so no second shift is needed. The slicer is combinational and has
three instances: in the carrier loop, in the equalizer and in the fitter.
``back.slice(order, scale, i, q)`` returns the decisions and the level
indices.

Carrier loop
------------

Rotator and table
~~~~~~~~~~~~~~~~~

The rotator multiplies the halved symbol h = floor(x / 2) on each rail by the
conjugate of the NCO phasor:

* y_i = sat16((h_i c + h_q s + 2^8) / 2^9)
* y_q = sat16((h_q c - h_i s + 2^8) / 2^9)

with floor division. Three products form the two rails, c (h_i + h_q),
h_q (s - c) and h_i (c + s), with y_i from the sum of the first two and y_q
from the first less the third. The sums of the operands are formed before the
operand registers, so no operand register drives two multipliers. The cosine c
and sine s come from a 128-entry first-octant table of round(1,023 cos) and
round(1,023 sin) at the centres of the phase steps, (k + 0.5) 2 pi / 1,024. The top three phase bits select the octant, and
the next seven the entry, complemented in odd octants. Octants 1, 2, 5 and 6
swap cosine and sine, octants 2 to 5 negate the cosine and octants 4 to 7
negate the sine. The phase is thus quantized to 1,024 steps and rounded to the
nearest, with an rms error of 0.10 degrees. The table's amplitude error is at
most 0.05%, and halving the symbol adds at most one symbol LSB before the
rotation, both far below the loop's own phase jitter.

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
     - all
     - full decision, plus the quadrant corner of a ring symbol in the outer quarters of its cell
     - acquire
     - on
   * - 3 and 4
     - all
     - full decision
     - track
     - on

With a_i and a_q the ones' complement magnitudes of y_i and y_q, a ring
symbol has max(a_i, a_q) + min(a_i, a_q) / 2 at or above a threshold of 0,
3.5, 8.5 and 20.5 times 2^SCALE for QPSK, 16-, 64- and 256-QAM. Its quadrant corner is
(L - 1) times the signs of y_i and y_q. At 256-QAM the ring holds the
corner points and their neighbours, about 6% of the symbols. A rotated sample
lies in the outer quarters of its slicer cell on a rail where bits SCALE and
SCALE - 1 of that rail are equal.

A symbol updates the loop only when it and the seven symbols before it in the
same pass are whole. The loop never takes an error from the equalizer, so its
path from the rotator back to the rotator is the same in every pass.

Pass seams
~~~~~~~~~~

Passes 1 and 3 read the record from its end (:doc:`spec_front`, Pass seams),
so their symbols run backwards in time and the carrier turns the other way.
``clear`` therefore sets the frequency word to minus CARRIER_FREQ, and the
phase, the symbol count and the whole history to 0.

The last symbol of passes 1 to 3 (``symbol_last``) hands the loop on to the
next pass, which runs the other way. The next pass's first symbol lies at the
instant of this last symbol moved on by f symbols in this pass's direction,
where f is the timing loop's fold count of the seam (``seam_folds``), which is
0, 1 or 2. The last symbol's NCO step is therefore

* f x frequency + e x 2^PROPORTIONAL

in place of one frequency word, so that the next pass's first symbol gets the
phase of its own instant. The frequency word is the one in force before the
symbol's update, as for every symbol, and f x frequency is 0, the word or the
word shifted left by one, so no multiplier is needed. The integral update of
the same symbol turns the word round for the next pass:

* frequency = -(frequency + e x 2^INTEGRAL)

The integrator forms this in its own adder. The negation of a sum is the
inverse of the sum less one, so the last symbol adds all ones as a third term
and the result is inverted. The last symbol of pass 4 turns nothing, so pass 4
ends on a word in the sense of CARRIER_FREQ, which CARRIER_FREQ_EST reports.
The timing loop sets ``seam_folds`` at its seam, before the last symbols of
the pass are published, and holds it through the next pass, so the last
symbol always reads the count of its own seam.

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
the frequency word away. At the seam the loop turns round as above. Pass 2
acquires on full decisions with the acquisition shifts, from its first symbol
to its last, and adds the quadrant corner of a ring symbol only where the
rotated sample lies in the outer quarters of its cell on either rail. Such a
sample is far from its decision, so the corner restores a large error, while
near lock the ring symbols lie near their decisions and a corner off the
diagonal, which would turn their reference by up to 4.6 degrees, is left out.
Passes 3 and 4 track
on full decisions with the tracking shifts. Pass 1's timing loop does not see
the carrier phase, so acquiring in pass 1 costs nothing.

``tests/unit/back_acquisition.py`` sweeps the starting phase over a quarter
turn with the nominal registers, on records of 512 symbols on the slicer grid
with 5 partial symbols at each end and white noise, and checks the EVM of the
stored symbols against the transmitted ones, allowing any quarter-turn
rotation. The records go straight to the carrier loop, without the front end,
so the limits below hold for the back end alone. Records through the whole
block are held to the bounds of the section Checks of :doc:`spec_model`
instead. Passes 1 and 3 take the record from its end, as the front end feeds
them, and each pass starts on the symbol that the last one ended on. The
figures below and in the next section are those of commit ``3a6d26d``.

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
     - 1.07%, 1.15%
     - 1.5%
   * - 64-QAM
     - 0 to 87 degrees in steps of 3
     - -2e-4, 0, 2e-4
     - 2%
     - 2.10%, 2.23%
     - 3%
   * - 16-QAM
     - 0 to 87 degrees in steps of 3
     - -2e-4, 0, 2e-4
     - 3%
     - 3.13%, 3.29%
     - 4.5%
   * - QPSK
     - 0 to 87 degrees in steps of 3
     - -2e-4, 0, 2e-4
     - 5%
     - 5.16%, 5.52%
     - 7.5%

Every start locks. The accepted carrier offset, after CARRIER_FREQ is
subtracted, is 2e-4 cycles per symbol.

Tracking in passes 3 and 4
~~~~~~~~~~~~~~~~~~~~~~~~~~

In passes 3 and 4 the loop tracks on its own full decisions with the tracking
shifts, so it stays inside the eight-cycle loop. The equalizer adapts in pass 4
as well as in pass 3, and its taps take up the phase that the loop leaves, as a
constant rotation of the centre tap.

``python3 tests/unit/back_acquisition.py`` measures the loop and the
equalizer together, with the records and method of "Acquisition", and like
those its limits hold for the back end alone:

.. list-table::
   :header-rows: 1

   * - case
     - starting phases
     - measured EVM, median and worst
     - limit
   * - 256-QAM, offsets of -2e-4 to 2e-4, 1% noise
     - 0 to 89 degrees in steps of 1
     - 1.07%, 1.15%
     - 1.5%
   * - 16-QAM, echoes of 0.25 at one symbol and 0.1 at two with phases of
       0.6 and -1.2 radians, offsets of +-1e-4, 2.5% noise
     - 0 to 87 degrees in steps of 3
     - 4.93%, 5.70%
     - 6%

The loop's decisions are taken ahead of the equalizer, where intersymbol
interference moves the symbols towards their decision boundaries. With echoes
of 0.25 and 0.1 at 16-QAM many decisions are wrong, the detector's error is
noisy and biased by the data, and the phase wanders in passes 3 and 4. The
adapting taps follow the slow part of it. Since release 3.3 the loop reaches
pass 3 without a seam's jump, and the worst start reads 5.70% against 18.0%
with release 3.2's rewind. It still does not reach the figures of a loop that
tracked the equalized symbols (3.1% median and 3.4% worst), because that path
runs through the equalizer and takes 16 cycles or more. The echo case's limit
lies just above its worst start, so that the sweep fails on any further loss.
At 256-QAM without echoes the loop tracks as well as before. Multipath records
at 256-QAM lock at every start only for echoes up to about 5%, as before.

The loop's decisions also see the symbol level before the equalizer corrects
it. At 10% above the grid a symbol still lies inside its decision cell with
room for the noise. At 20% the second-outermost level of a rail moves onto the
boundary of the outer level's cell (level 5 to 6 at 64-QAM), and many
decisions are wrong. The same sweep gives, for 64-QAM with offsets of -2e-4,
0 and 2e-4, 2% noise and starts from 0 to 87 degrees in steps of 3:

.. list-table::
   :header-rows: 1

   * - symbol level
     - measured EVM, median and worst
     - starts over 3%
     - limit
   * - 10% above the grid
     - 1.93%, 2.05%
     - 0 of 90
     - 3%
   * - 20% above the grid
     - 2.53%, 4.40%
     - 11 of 90
     - none, outside the accepted range

The loop's own decisions therefore start to fail between 10% and 20% above the
grid, and the 10% of "Number formats" is the edge of the accepted range. The
generated case ``level_edge`` puts a 64-QAM record at 34 dB exactly there, and
the model of commit ``3a6d26d`` at 17 taps reads 2.27% EVM on it within the
bounds of 1.84% to 3.45%. The case ``hot_signal`` at 30% above the grid lies
outside the accepted range, and that model reads 11.45% on it.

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
     - octant swap and signs from the table register, operand sums
     - rotator operands, flags, count, whole history
   * - 1
     - three rotator products, loop mode from the pass and count
     - products, loop mode and shifts
   * - 2
     - rotator sums, rounding, saturation
     - rotated symbol to the equalizer
   * - 3
     - slicer, ring test, detector reference
     - detector operands
   * - 4
     - two detector products, phase advance
     - detector products; the frequency word as the advance, or on a last
       symbol 0, 1 or 2 words by ``seam_folds``
   * - 5
     - error, proportional and integral shifts
     - phase step, frequency step
   * - 6
     - NCO sum, integral sum, turned on the last symbol of passes 1 to 3
     - phase, frequency word
   * - 7
     - table lookup
     - table register
   * - 8
     - the next symbol's cycle 0, at the earliest
     - rotator operands

The loop closes in eight cycles, from the rotator operand registers written at
the end of cycle 0 to the next ones at the end of cycle 8, with one register
per stage. The ring test compares both a_i + a_q / 2 and a_q + a_i / 2 with the
threshold, which equals the test on max(a_i, a_q) + min(a_i, a_q) / 2. The
threshold, shifted by SCALE, is registered from the configuration, so the
slicer stage holds no barrel shift or compare-select. The error stage subtracts
the detector products and shifts the error twice. The NCO stage adds the phase,
the advance and the phase step, and the integrator adds the frequency word, the
integral step and on a turning symbol all ones, each as three terms reduced to
two ahead of a prefix adder. An assertion checks that no symbol of the loop is
in flight when the next symbol arrives and that the table register holds the
current phase. The same pipeline serves all four passes.

Equalizer
---------

Filter and update
~~~~~~~~~~~~~~~~~

The delay line holds the last eight filter inputs x_0 (newest) to x_7, each the
rotated symbol divided by 4, floored and limited to +-8,191. The output for
the window ending at symbol n is centred on symbol n - 3, so tap 3 is the
centre tap. ``clear`` sets tap 3 to 1.0 and the others to 0, and empties the
delay line and its whole history. With these taps the output equals the input
three symbols earlier, floored to a multiple of 4.

* s = 2^7 + sum over k of x_k w_k, with w_k the top 12 bits of tap k
* output = sat16(floor(s / 2^8)), on each rail

The slicer decides the output, and the error is the decision less the output,
shifted right by EQ_STEP and saturated to 10 bits. In passes 3 and 4, when the
window is whole, every tap is updated with

* w_k += floor((e conj(u_k) + 32) / 64)

where u_k is x_k / 16, floored on each rail and limited to +-511. The step
size is about 2^(-4.6 - EQ_STEP) for a constellation rms near 13,000, and taps
wrap at 22 bits. The taps are held in passes 1 and 2.

Turn for pass 4
~~~~~~~~~~~~~~~

Pass 4 reads the record the other way from pass 3, so the filter that pass 3
adapted must run with its taps in reverse order. At that seam the taps stay
where they are, and tap t reads delay-line position 7 - t instead of t, for
the filter and for the update alike (``turned`` and ``update_turned``). The
filter's reads turn after step 3 of the last symbol of pass 3, and each update
reads the line in the direction in which its symbol was filtered. ``clear``
turns the filter back. The equalizer's clock stops in passes 1 and 2, so it
takes no turn at the first two seams, where its taps still hold the unit tap.
In pass 4 the centre tap 3 reads position 4, so the output for the window
ending at symbol n is centred on symbol n - 4, one symbol later than in pass 3.
The whole window and the store flag are those of the delay line and do not
change.

The filter input and the taps in the filter were narrowed to keep each product
within 14 x 12 bits. Dropping two input bits adds about 1.2 LSB rms to an
output of about 13,000 rms, and the update in passes 3 and 4 adapts the 12-bit taps
that the filter uses. Noiseless records at a carrier offset of 1e-4 cycles per
symbol give 0.18% to 0.31% EVM with these widths, against 0.19% to 0.33% with
the earlier 16-bit input, 13-bit table and 13-bit taps, so the narrowing costs
less than the loops' own jitter. The limits change a value only at the most
negative input.

Schedule
~~~~~~~~

The taps are held in a ring of four positions, one pair per position, which
turns by one position every cycle. The filter multipliers read position 0
directly. An update is added in as its pair moves from position 1 into
position 0, so no tap select lies in front of a multiplier. The order in which
the pairs are read depends on the ring's position when a symbol arrives, and
the update follows the same order. The delay-line samples are fetched a cycle
ahead, then registered once as they are and once negated, so that each
multiplier has its own operand register. The products of the Q rail that take
the negated copy enter the sum inverted.

Step 0 is the cycle after ``rotated_valid`` (cycle 4 of the carrier loop). The
delay line shifts at the end of step 1, so the pairs fetched for steps 0 and 1
see the incoming symbol at the line's input.

.. list-table::
   :header-rows: 1

   * - step
     - filter
     - update
   * - 0
     - operands of the first pair
     -
   * - 1
     - products of the first pair, operands of the second
     -
   * - 2
     - products of the second pair, carry-save sum of the first
     -
   * - 3
     - products of the third pair, carry-save sum of the second
     -
   * - 4
     - products of the fourth pair, carry-save sum of the third
     -
   * - 5
     - sum of the fourth pair and carry-propagate add: filter output
     -
   * - 6
     - saturated output
     - error, operands of the first pair
   * - 7
     -
     - products of the first pair
   * - 8
     - (next symbol, step 0)
     - first pair written, products of the second
   * - 9
     - (next symbol, products of the first pair)
     - second pair written, products of the third
   * - 10
     - (next symbol, products of the second pair)
     - third pair written, products of the fourth
   * - 11
     - (next symbol, products of the third pair)
     - fourth pair written

Each tap pair is written at the end of the cycle before the next symbol's
filter reads it, so the loop closes in eight cycles with the product and the
add in separate stages. The accumulator is kept in carry-save form, so steps 2
to 4 have no carry chain and step 5 holds the one carry-propagate add. The
error stage takes the unsaturated output. Inside the outer levels the error is
2^SCALE less the output modulo 2^(SCALE + 1), and beyond them it is the outer
point less the saturated output. The candidates are formed side by side and
selected afterwards, which gives exactly the slicer's decision less the
saturated output. The slicer's constants (cell mask, cell centre, outer point, its
negation and the clamp mask) are registered from the configuration. A bit that
always equals a bit of another constant is taken from that one instead of a
register of its own. The mask's top bit is the centre's bit 15, bit 0 of both
outer points is the centre's bit 0 (the outer level is odd), and the clamp
mask's bits from 15 up are the cell mask's bit 0, since the clamp's shift is a
4-bit sum. An assertion checks that no pair is read while its update is
pending and that each write meets a pending pair.

Outputs and flags
~~~~~~~~~~~~~~~~~

``equalized_valid`` is high in step 7, eleven cycles after ``symbol_valid``,
once for every input symbol. ``equalized_last`` and ``equalized_pass`` are those of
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
     - starts at minus CARRIER_FREQ, acquires on ring symbols, integral path
       after 128 symbols
     - holds (output = input delayed by three symbols)
   * - 2
     - full decisions, with ring corners in the outer quarters, acquisition shifts
     - holds
   * - 3
     - full decisions
     - adapts
   * - 4
     - full decisions, and the word is not turned after the last symbol
     - adapts with its taps turned, and whole windows are stored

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
   * - ``seam_folds`` [1:0]
     - timing recovery to carrier loop
     - fold count of the latest seam, read at the last symbol of a pass

Nothing passes from the equalizer back to the carrier loop.

Cell count and timing
---------------------

Each unit was synthesized alone with ``synth -booth``, mapped to the kit's slow
Liberty (1.08 V, 125 C) with ``abc -D 4000``, and timed with OpenSTA at
8.51 ns with zero input delay, no wires and no derate. The slicer is counted
alone, and again inside both units.

.. list-table::
   :header-rows: 1

   * - unit
     - budget
     - cells
     - flops
     - worst slack
   * - ``carrier_loop`` (with its slicer)
     - 5,000
     - 7,275
     - 547
     - +0.73 ns
   * - ``lms_equalizer`` (with its slicer)
     - 11,000
     - 15,774
     - 1,508
     - -0.27 ns
   * - ``symbol_slicer``
     - 300
     - 291
     - 0
     - +4.57 ns

The sign-off adds 0.256 ns of uncertainty, a 5% derate and wires, so a path
should arrive by about 6.5 ns before placement, and a product of at most
16 x 12 bits, which arrives by 7.7 ns here, is the allowed exception. The
carrier loop's worst paths are its rotator products (15 x 12 and 16 x 11 bits,
7.3 to 7.6 ns), and every other carrier path arrives by 6.7 ns. In the
equalizer the filter products (14 x 12 bits) arrive by 7.9 ns and the update
products (10 x 10 bits) by 6.5 ns. The worst equalizer paths are the delay
line's shift enable, which loads 232 flops, and the pair selects of the operand
fetch. This mapping inserts no buffers, so their delay is that of one
unbuffered net. With the flow's mapping, which buffers and sizes, the worst
slack is +1.89 ns in the carrier loop and +2.33 ns in the equalizer. These
figures were not measured again for release 3.3, which takes the rewind out of
the carrier loop and adds the turn to it and to the equalizer.

The back end needs about 23,000 cells against the plan's 16,600, mostly in
multipliers, and the planned block size must be corrected to match.

Verification
------------

``tests/unit/run_back.sh`` (``make check-back-units``) builds the carrier loop
and the equalizer with Verilator and runs every case in
``tests/cases/unit_back/``, which ``tests/unit/make_unit_back.py`` writes from
the model. The cases cover each order over the four passes, with passes 1 and 3
in reverse order, carrier offsets up to 1e-4 cycles per symbol, echoes up to
25% of the main path, and skipped slots. Each case gives the carrier loop a
fold count at each of its three seams, and the four cases together take 0, 1
and 2 at every seam. The bench compares all 2,036 to 2,056 equalized words with
their flags, and the final frequency word. All four cases passed on commit
``bade683`` (run ``layout_3_4``'s own checks), and the sign-off's fault ``turn_drops_ones.patch``, a turned word
one short, is found by them. A corrupted expected word makes the bench fail,
and a symbol spacing of seven cycles or a tap write one step late trips the
latency assertions. The slicer was compared with its earlier two-shift form for
every 16-bit value at every order and every scale up to 14 - ORDER, with no
difference.

RTL changes for tracking ahead of the equalizer
-----------------------------------------------

The RTL of ``carrier_loop``, ``lms_equalizer``, ``axil_registers`` and
``qam_analyzer`` was changed as follows to match the model, and the unit
bench runs every case in ``tests/cases/unit_back`` bit-exactly on it.

In ``carrier_loop`` the stage-1 update flag is set from the whole history
alone (``update <= &whole_history``), so passes 3 and 4 take the full decisions
of stage 3 exactly as the second part of pass 2 does. The loop mode of stage 1
already selects the tracking shifts and the full decisions for any pass above
1 and needs no change. ``carrier_track``, ``equalized_tracking``,
``tracked_load``, ``tracked_update`` and ``tracked_ready`` are removed, the
detector operands load only from stage 3, and ``use_error`` is ``update``. The
two assertions on ``tracked_ready`` and ``tracked_load`` go with them. The
inputs ``equalized_valid``, ``equalized_i``, ``equalized_q``,
``equalized_level_i``, ``equalized_level_q``, ``equalized_window`` and
``equalized_pass`` are removed. The cycle table under "Pipeline" is then the
loop's only schedule. The first assertion, that no symbol is in flight when
the next arrives and that the table register holds the current phase, covers
every pass.

In ``lms_equalizer`` the update condition becomes ``rotated_pass[1]`` (passes 3
and 4) in place of ``rotated_pass == 2'd2``, both for ``adapt`` and for the
``pending`` flags of the latency assertion. The level outputs to the carrier
loop are removed, and with them the slicer that drove them. The store flag is
unchanged.

In ``axil_registers`` the ``config_carrier_track`` flop and port are removed,
and MODE reads ``{26'd0, 1'b0, config_stream_enable, 2'd0, config_order}``. In
``qam_analyzer`` bit 5 of ``config_mode`` is 0.

The testbench needs these additions. The assertion that no carrier symbol is
in flight when the next symbol arrives must be active in every pass of every
run, and the run fails if it fires. The cases ``phase_45`` (256-QAM started at
45 degrees, the model's check record) and ``multipath`` run passes 3 and 4
with the new tracking and adapting taps. A case that writes MODE with bit 5 set
must read it back as 0 and give the same words as with bit 5 clear. The
field check of the ``axi`` run must expect MODE to read 0x0000_0013, not
0x0000_0033, after a write of all ones. The unit cases in
``tests/cases/unit_back`` were regenerated without bit 5.

