Reference model
===============

The reference model in ``model/`` computes, from a record and the register
settings, every value that the analyzer reports: the stored symbols (and so the
stream), the result registers, the symbol count and the two loop estimates. It
follows the RTL bit for bit at the level of symbol sequences, so a testbench
compares the design's output words with the model's for equality. It is
written in Python 3 with NumPy.

Organization
------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``front.py``
     - ``Front``: Farrow interpolator, matched filter and timing recovery
       (:doc:`spec_front`)
   * - ``back.py``
     - ``Back``: carrier loop, equalizer and the ``slice`` function
       (:doc:`spec_back`)
   * - ``fitter.py``
     - the least-squares fitter (:doc:`spec_fitter`)
   * - ``analyzer.py``
     - the whole chain, and the register words of a measurement
   * - ``signals.py``
     - synthesis of test records with known impairments
   * - ``make_cases.py``
     - the test cases under ``tests/cases``
   * - ``check_model.py``
     - checks of the model against the impairments of its records

``analyzer.measure`` runs one measurement. It builds a ``Front`` and a
``Back`` from the register words, passes the 4,096 samples of the record
through the front end four times, passes 1 and 3 from the record's end
(``Front.run`` handles the seams between the passes and the fill after pass
4), and passes every symbol of the front end through ``Back.step`` in order.
``Front.folds`` lists the fold count of each seam, and ``Back.folds`` takes
that list, so that the carrier loop reads at the last symbol of each pass the
count of its seam. The words that ``Back`` marks for storage are
the symbols of pass 4 whose whole window lies inside the record. They go to
``fitter.fit_levels`` with the levels from ``back.slice``. The result holds the
stored words {q[15:0], i[15:0]}, the register values EVM, OFFSET_I, OFFSET_Q,
GAIN_IMBALANCE, QUADRATURE_ERROR, SYMBOL_COUNT, TIMING_STEP_EST and
CARRIER_FREQ_EST, and the decoded results as real numbers.

``analyzer.registers`` gives the register words for a record whose rails have
a given rms in ADC steps. It takes the loop settings of ``back.defaults``,
one SLICER_SCALE step below the default so that the constellation rms at the
slicer is about 6,500, and scales the default matched-filter coefficients so
that an ideal symbol lands on the slicer's levels. MODE sets STREAM_ENABLE.
Where the settings leave the carrier loop's acquisition shifts at 0, it sets
them to 15 - ORDER (proportional) and the back end's gear step plus 1
(integral). TIMING_GAIN follows the level rule of :doc:`interface` for the
constellation rms, which gives the reset value 0x0003_5857 for every order.
The earlier reset value, 0x0003_6968, had every shift one step higher and was
set for symbols of 4,000 rms, so at about 6,500 the timing loop ran at 2.6
times its intended gain. Its frequency word then ended pass 3 up to 1.4e-3
samples per symbol off, the seam of that time, which rewound the phase by
511 times that word, started pass 4 0.7 samples early, and the first 100
stored symbols carried the resulting intersymbol interference. The check
``phase_45.0`` read 3.1% EVM against its bound of 2.9% with the earlier
value, and reads 1.39% with the present one at commit ``986f5c8``.
TIMING_STEP is always the nominal eight samples per symbol, so
that the timing loop has to find any rate offset itself.

Test records
------------

``signals.record`` builds a record as a transmitter and a channel would. The
symbols are uniform over the constellation, normalized to unit power. The
transmitter applies the I/Q mixing matrix

.. math::

   \begin{pmatrix} y_i \\ y_q \end{pmatrix} =
   \begin{pmatrix} g_I \cos(\varphi/2) & g_Q \sin(\varphi/2) \\
                   g_I \sin(\varphi/2) & g_Q \cos(\varphi/2) \end{pmatrix}
   \begin{pmatrix} d_i \\ d_q \end{pmatrix} + c

with g_I / g_Q = 1 + the gain imbalance, g_I + g_Q = 2, phi the quadrature
error and c the I/Q offset, the matrix and offset that the fitter measures.
Noise at the chosen signal-to-noise ratio (Es/N0) is added per symbol, so that
it occupies the signal's band as it would after the down-converter's filters.
The symbols are then shaped by a root-raised-cosine pulse of roll-off 0.25,
spanning 10 symbols each side, and sampled at the chosen number of samples
per symbol (8 nominal) with a timing offset. A multipath channel adds delayed
and scaled copies of the pulse. The carrier offset (cycles per symbol) and
phase rotate the signal, and the rails are scaled to the chosen rms, rounded
and clipped to 12 bits. The records use an rms of 500 ADC steps per rail,
and none of the cases clips.

``Impairments.truth`` gives the results that an ideal analyzer would report
for these impairments: the EVM of the noise and the offsets relative to the
rms of the mixed constellation, the gain imbalance and sin(phi).

Test cases
----------

``model/make_cases.py`` writes one folder per case under ``tests/cases``.
Each file starts with the line that names its generator, and holds one word
per line in hexadecimal.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``regs.hex``
     - register writes before ARM, as pairs of lines (address, data)
   * - ``stream.hex``
     - sample words {tag, q, i} as the bench drives them: 40 samples with tag
       0x5A, the trigger sample with tag 0xA5 (TRIGGER is 0xFFA5), the rest of
       the record and 16 further samples
   * - ``symbols.hex``
     - the stored symbols in order, which is also the expected stream
   * - ``results.hex``
     - the expected result registers 0x100 to 0x114, 0x11C and 0x120, as
       pairs of lines (address, data)
   * - ``bound.hex``
     - for a seam case, the lowest and the highest EVM word that the bounds of
       ``check_model.py`` accept for the record's true EVM, with the EVM
       register's 16 fraction bits, rounded inwards

.. list-table::
   :header-rows: 1

   * - case
     - order
     - record
     - purpose
   * - ``workload``
     - 64-QAM
     - 8 samples per symbol, no timing offset, 40 dB
     - throughput run (PASS_CYCLES) and activity for power
   * - ``qpsk``
     - QPSK
     - 20 dB, timing offset 0.31, phase -20 degrees
     - lowest order
   * - ``qam16``
     - 16-QAM
     - 28 dB, timing offset -0.22, phase 12 degrees
     -
   * - ``qam64``
     - 64-QAM
     - 34 dB, timing offset 0.45, phase 25 degrees
     -
   * - ``qam256``
     - 256-QAM
     - 40 dB, timing offset 0.12, phase -8 degrees
     - highest order
   * - ``qam256_offsets``
     - 256-QAM
     - carrier offset 1e-4 cycles per symbol, 8.004 samples per symbol, 40 dB
     - both loops handed on at the pass seams
   * - ``impairments``
     - 64-QAM
     - offset 0.03 - 0.02j, gain imbalance 0.04, quadrature error 2.5 degrees,
       36 dB
     - the fitter's results against known values
   * - ``multipath``
     - 16-QAM
     - echoes of 0.15 at one symbol and 0.06 at two, EQ_STEP 0, 32 dB
     - equalizer
   * - ``slow_rate``
     - 16-QAM
     - 8.02 samples per symbol, 30 dB
     - the interpolator's queue runs empty and slots are skipped
   * - ``phase_45``
     - 256-QAM
     - carrier phase 45 degrees, timing offset 0.15, 40 dB, the record of the
       check ``phase_45.0``
     - the start midway between two quarter-turn locks
   * - ``phase_start``
     - 256-QAM
     - carrier phase 36.87 degrees, 40 dB
     - the false-lock angle of 256-QAM
   * - ``level_edge``
     - 64-QAM
     - symbols 10% above the slicer grid, 34 dB
     - the edge of the accepted level range
   * - ``hot_signal``
     - 64-QAM
     - symbols 30% above the slicer grid, 34 dB
     - outside the accepted level range
   * - ``large_offset``
     - QPSK
     - I offset equal to the signal rms, 30 dB
     - outside the fitter's characterization, expected outside the bounds
   * - ``rate_6p05``
     - 64-QAM
     - 6.05 samples per symbol with TIMING_STEP at that rate, 48 dB
     - steps below 6.0, reads slowed at a low rate, 512 of 663 symbols stored
   * - ``rate_11p9``
     - 256-QAM
     - 11.9 samples per symbol with TIMING_STEP at that rate, 48 dB
     - steps above 12.0 and the last pair of a pass held to 12.0
   * - ``large_shifts``
     - 64-QAM settings
     - every sample +2,047 or -2,048 at random, TIMING_GAIN 0x0003_DF66, TIMING_STEP 0x8981_0625
     - a loop far outside its range, every pass started within its first step and ended
   * - ``NAME_taps_13``, ``NAME_taps_25``
     - 256-QAM and 64-QAM
     - the seam cases and fault cases of :doc:`testbench`, each at its filter
       length and with ``bound.hex``
     - records that read outside the bounds on the model that
       :doc:`testbench` names for each, and within them on this one

``python3 model/make_cases.py`` rewrites all cases, and with case names as
arguments only those. A seam case is written at its own filter length, and
every other case at the block's 13 taps. It must be run again whenever a model
file changes, and the cases are committed with the model that wrote them.

Checks
------

``python3 model/check_model.py`` runs the model on its own records and prints
one line per check, then the counts of passed and failed checks, and exits
with 1 if any failed. At commit ``3a6d26d``, with this tree's cases, it ran
in 221 s on seven cores and passed 83 of its 87 checks. ``bounds_large_offset``
fails as its case expects, and ``count_taps_25`` stores 492 symbols against
the listed 491, both as on release 3.2's model. ``bounds_hot_signal`` reads
11.45% on a case outside the accepted level range, and
``case_timing_10p369_taps_25`` is an open record of :doc:`testbench` (Fault
cases).

.. list-table::
   :header-rows: 1

   * - check
     - what it requires
   * - ``fitter_order_<n>_<snr>_db``
     - ten sets of 500 symbols per order at 30 dB and 40 dB, built at the
       slicer's input as in :doc:`spec_fitter`, within the fitter's own bounds
   * - ``bounds_<case>``
     - every case within the bounds below, and no clipped sample, except ``large_shifts``, which
       carries no constellation
   * - ``count_taps_13``, ``count_taps_17``, ``count_taps_25``
     - the workload record stores 497, 495 and 491 symbols at 13, 17 and 25
       taps, and its results stay within the bounds at each length
   * - ``phase_0.0`` to ``phase_90.0``
     - 256-QAM at 40 dB started at every 7.5 degrees from 0 to 90, within the
       bounds
   * - ``offsets_r1``
     - the ``qam256_offsets`` case within the bounds, CARRIER_FREQ_EST within
       5 % of the carrier offset and TIMING_STEP_EST within 2 x 10^-4 of the
       symbol period
   * - ``rate_<rate>_order_<n>``
     - eight records at 48 dB with random timing, carrier phase from 0 to 90
       degrees and carrier offset within 10^-4 cycles per symbol, TIMING_STEP at
       the record's rate, within the bounds, at 6.0, 6.05, 6.1, 6.3, 11.9 and
       12.0 samples per symbol
   * - ``large_shifts_<gain>``
     - full-scale random records with four TIMING_GAIN words of large shifts:
       passes 2 to 4 start within one step of their first sample and pass 4
       ends
   * - ``seams_qam256``, ``seams_qam256_rate_11``
     - 48 records of 256-QAM at 40 dB and 8.0 samples per symbol, and 24 at
       48 dB and 11.0, with random timing, carrier phase and offset as above,
       within the bounds
   * - ``seams_offsets_taps_13``, ``seams_offsets_taps_25``
     - 48 records of 256-QAM at 40 dB and 8.0 samples per symbol, seeds 2000
       to 2047, with random timing, carrier phase from 0 to 90 degrees and
       carrier offset within 2 x 10^-4 cycles per symbol, within the bounds at
       13 and at 25 taps
   * - ``seams_rate_order_3_taps_13``, ``seams_rate_order_3_taps_25``
     - 24 records of 256-QAM at 48 dB and 10.0 to 12.0 samples per symbol,
       seeds 2200 to 2223, otherwise as above
   * - ``seams_rate_order_2_taps_13``, ``seams_rate_order_2_taps_25``
     - 24 records of 64-QAM at 48 dB and 10.0 to 12.0 samples per symbol,
       seeds 2300 to 2323, otherwise as above
   * - ``case_<name>``
     - each seam case and fault case within the bounds at its own filter length
   * - ``probe_lock_qam256``, ``probe_lock_qam64``
     - 400 records each at 40 dB and 8.0 samples per symbol, seeds from 50000
       and 40000, alternately at 13 and 25 taps, with random timing, carrier
       phase from 0 to 90 degrees and carrier offset within 2 x 10^-4 cycles
       per symbol, within the bounds
   * - ``probe_lock_freq_qam256``, ``probe_lock_freq_qam64``
     - 200 records each as above, seeds from 51000 and 41000, with CARRIER_FREQ
       drawn within 2.5 x 10^-3 cycles per symbol and the carrier offset within
       2 x 10^-4 of it
   * - ``probe_rate_qam256``, ``probe_rate_qam64``
     - 1,000 records each at 48 dB and 10.0 to 12.0 samples per symbol, seeds
       from 52000 and 42000, alternately at 13 and 25 taps, otherwise as
       ``probe_lock``

The stored count is 512 symbol intervals less the filter's span of
(TAPS - 1) / 2 symbols, the equalizer's 7 symbols and 2 symbols for the
interpolator's window and the first and last pairs, at eight samples per
symbol with no timing offset.

The bounds take the fitter's own bounds (:doc:`spec_fitter`) with s =
EVM / sqrt(N) from the reported EVM, and add an allowance for the rest of
the chain:

.. list-table::
   :header-rows: 1

   * - result
     - reported value must lie within
   * - EVM
     - 0.92 of the true EVM to 1.08 x sqrt(EVM_true^2 + 0.025^2)
   * - OFFSET_I, OFFSET_Q
     - 3 s + 0.004 + 3 % of the true value
   * - GAIN_IMBALANCE, QUADRATURE_ERROR
     - 5 s + 0.004 + 3 % of the true value

The allowance of 0.025 on the EVM covers the chain's own error (timing and
carrier jitter, equalizer misadjustment and the filter's truncation), which
leaves 1.6 % to 2 % EVM on a record at 40 dB. The 0.004 covers the offset that
the interpolator's rounding leaves (about 0.001 to 0.002) and the loops'
residual distortion. A check was shown to fail by setting the expected count
at 17 taps to 497.
