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

The study replaced the seam of the model, or the loops' gains around it,
without changing the RTL, and measured three record sets with each
replacement. ``python3 model/seam_study.py`` runs it, in two minutes on
fifteen processes, and printed the table below at commit ``894232f``. Every record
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
   * - tracking shifts one lower in passes 2 to 4, both loops
     - 33, 2.07%, 7.57%
     - 23, 3.06%, 7.26%
     - 14, 2.31%, 13.55%
   * - tracking shifts one higher in passes 2 to 4, both loops
     - 1, 1.92%, 3.12%
     - 12, 2.36%, 6.90%
     - 2, 1.92%, 3.45%
   * - tracking shifts one lower in passes 2 and 3 only
     - 25, 1.99%, 7.43%
     - 21, 2.89%, 7.35%
     - 12, 2.16%, 9.15%
   * - tracking shifts one higher in pass 4 only
     - 4, 1.92%, 4.68%
     - 13, 2.45%, 6.85%
     - 2, 1.89%, 4.27%
   * - tracking shifts from pair and symbol 256 of pass 1
     - 10, 1.62%, 7.59%
     - 29, 3.72%, 7.47%
     - 4, 1.77%, 14.23%
   * - rewind by, and next pass on, a running mean of each word
     - 6, 1.54%, 6.16%
     - 28, 3.57%, 7.68%
     - 1, 1.51%, 7.04%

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

The last six rows keep the rewind's form. Five change the loops' gains around
it, and the last rewinds by a running mean of each word. Lower tracking shifts pull a start error in sooner but leave a
noisier word at each seam, and every set gets worse. Higher shifts remove the
worst records at 8.0 samples per symbol but raise the mean EVM by a third of a
point and still leave 12 records above the bound at 11.5. Handing pass 1 to
the tracking shifts from pair 256 leaves its acquisition unfinished at 11.5, and a
running mean of the word lags the pull-in, so both lose.

Why neither kind of change helps shows in the timing loop of one record at
11.5 samples per symbol (seed 1000, ``python3 model/seam_study.py --trace
11.5 48 1000``). The error column is the strobe less the nearest symbol
instant, in samples::

   pass   pair   strobe   error   word
      1    352  4041.86  -0.634  11.4964
      2      0     7.58  +1.584  11.4930
      2    192  2213.37  -0.630  11.4911
      2    352  4052.77  -1.221  11.4937
      3      0     7.04  +1.041  11.4933
      3    352  4052.95  -1.051  11.4950
      4      0     6.73  +0.739  11.4947

Each of passes 2 to 4 runs from a positive error to a negative one of about
the same size, with a word 0.005 to 0.009 samples short. Over such a pass the
detector's output averages to zero, so neither the proportional nor the
integral term corrects it, and the rewind by the same short word starts the
next pass where this one started. The seam therefore makes an error that is
centred on the pass a state that the loop hardly sees, and in this record it
shrinks by only about a third a pass. The loop's own trajectory and word carry
no trace of it, which is why no estimate from them helps. Only the detector's
output sees it. By the self-noise figure above, 7.7 samples per symbol, a line
fitted through the detector's output over one pass of 512 symbols would place
the pass start within about 0.7 samples rms, more than the errors it would
remove. That is reasoned from the figure and was not run.

Failing model checks
--------------------

The model checks ``rate_11p9_order_3`` and ``rate_12_order_2`` still fail
after the clamp repair of release 3.2, and ``seams_qam256_rate_11`` fails
from the seams. ``python3 model/seam_study.py --range`` measures their
records (seeds 300 to 307 at 11.9 and 12.0, seeds 1100 to 1123 at 11.0, all
at 48 dB) with the rewind and with the true phase at each seam. The table is
its output at commit ``0edb555``.

.. list-table:: Records above the bound, mean and largest EVM
   :header-rows: 1

   * - Seam
     - 256-QAM, 11.9, 8 records
     - 64-QAM, 12.0, 8 records
     - 256-QAM, 11.0, 24 records
   * - rewind, as the block
     - 6, 3.35%, 6.25%
     - 5, 4.29%, 10.74%
     - 5, 2.17%, 6.55%
   * - both loops at the true phase
     - 0, 0.90%, 1.03%
     - 0, 0.92%, 1.13%
     - 0, 0.84%, 0.92%
   * - timing loop alone at the true phase
     - 2, 2.33%, 6.24%
     - 2, 2.43%, 7.87%
     - 3, 1.47%, 6.51%
   * - carrier loop alone at the true phase
     - 5, 2.55%, 3.96%
     - 3, 2.33%, 4.77%
     - 3, 1.74%, 3.98%

With the true phase at every seam all three sets read within the bound, so
what is left of the range fault at 11.9 and 12.0 is the seam fault. The one
failing record of ``seams_qam256`` (seed 1047) is in the first table's
256-QAM set at 8.0, where the true phase brings every record within the
bound.

Not tried: a decision-directed timing detector for passes 2 to 4, whose
self-noise at a high signal-to-noise ratio is far below the Gardner
detector's, and passes that alternate in direction, so that each starts where
the last one ended and no seam is extrapolated. Each is a new part of the
block rather than a repair of the seam. The study wraps the
model's own methods and changes only the seam or the gains, so its rewind row
is the block's model.
