Seam study
==========

At each pass seam the timing loop and the carrier loop restart at the phase
that their frequency words imply for sample 0 of the record. The timing loop
starts at P(N) - N F and the carrier loop at its phase less the pass's symbol
count times its frequency word. The rewind is exact only where the word is.
The words are still off at the end of passes 1 to 3, so passes 2 to 4 start
off the symbol instants and the carrier, and pass 4 measures its first 100 to
200 symbols while the loops pull in. Up to 1.5% of 256-QAM records at 8.0
samples per symbol, and a third of those at 11.5, then read above the chain's
bound of 1.08 sqrt(EVM^2 + 0.025^2).

The study replaced the seam of the model, without changing the RTL, and
measured three record sets with each replacement. ``python3
model/seam_study.py`` runs it, in about ten minutes on three processes. Every record
has a random timing offset, a carrier phase from 0 to 90 degrees and a
carrier offset within 10^-4 cycles per symbol, with the reference model's
registers and TIMING_STEP at the record's rate, 13 taps, seeds 1000 on.

.. list-table:: Records above the bound, mean and largest EVM
   :header-rows: 1

   * - Seam
     - 256-QAM, 8.0, 40 dB, 200 records
     - 256-QAM, 11.5, 48 dB, 48 records
     - 64-QAM, 8.0, 40 dB, 100 records
   * - rewind, as the block
     - 3, 1.57%, 6.74%
     - 16, 2.45%, 7.10%
     - 2, 1.55%, 4.85%
   * - both loops at the true phase
     - 0, 1.30%, 1.54%
     - 0, 0.84%, 1.39%
     - 0, 1.29%, 1.51%
   * - timing loop alone at the true phase
     - 2, 1.34%, 6.58%
     - 8, 1.72%, 7.10%
     - 0, 1.30%, 1.60%
   * - carrier loop alone at the true phase
     - 1, 1.52%, 3.15%
     - 10, 1.91%, 5.39%
     - 3, 1.53%, 4.48%
   * - straight line through the last 256 pairs and symbols, phase and word
     - 3, 1.43%, 4.33%
     - 6, 2.04%, 7.59%
     - 8, 1.90%, 13.50%
   * - the same line, phase only
     - 3, 1.44%, 6.50%
     - 15, 2.76%, 8.15%
     - 7, 2.11%, 13.94%
   * - timing rewind with the mean word of the last 128 pairs
     - 9, 1.66%, 6.64%
     - 30, 3.71%, 8.04%
     - 3, 1.66%, 17.05%
   * - timing rewind from pair 192 with the last word
     - 6, 1.52%, 7.33%
     - 13, 2.20%, 6.74%
     - 1, 1.51%, 14.18%
   * - corner-aided acquisition for the first 256 symbols of pass 3
     - 1, 1.54%, 3.15%
     - 18, 2.58%, 6.83%
     - 3, 1.58%, 4.75%

Starting both loops at the true phase brings every record within the bound,
and at 11.5 samples per symbol it takes the mean EVM from 2.45% to 0.84%, so
the seams do cause the excess. Each loop alone at its true phase removes only
part of it, so both seams matter.

No estimate from the loops' own trajectories comes near. The loops wander
slowly within a pass, by 0.05 to 0.2 samples and a few degrees, and the
tracking gains pull a start error in over 100 to 300 symbols. A line fitted to
the end of a pass therefore carries the pull-in of that pass and overshoots
the start of the next, a mean of the word carries the word's own excursion
during the pull-in, and a rewind from an earlier pair carries the wander at
that pair. The line through the last 256 pairs helps at 11.5 samples per
symbol and loses at 64-QAM. Corner-aided acquisition at the start of pass 3
removes the two worst 256-QAM records at 8.0 samples per symbol, where the
carrier loop had settled in passes 2 and 3 at a wrong frequency, and loses at
11.5. None of them does better than the rewind on all three sets, and each
would change every measurement's results, so the block keeps the rewind.

Not tried: a least-squares fit over a whole pass with the detector's output
added back to the trajectory (the Gardner detector's self-noise on 256-QAM
was 7.7 samples per symbol against a gain of 222 per sample, so the points are
far noisier than the loop's own state), a second pass run backwards, and
loop gains scaled with the rate. The study wraps the model's own methods and
changes only the seam, so its rewind row is the block's model.
