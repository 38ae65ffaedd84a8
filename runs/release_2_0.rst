Run release_2_0: release 2.0
============================

Run ``release_2_0`` built release 2.0's database, its GDS and views, ran the
project's own checks and the sign-off command under its release bars. The
database was built as run ``trial_2`` in a clean clone of commit ``4888121``
whose tree stage script was replaced by the one committed next as
``a62219e``. Before the views the clone was brought forward to the release
commit ``701be73``. Between the two, only the clock ECO's script changed
(commit ``701be73``, below), and the content stamps of every other stage
matched, so every stage of the database ran once with the release commit's
scripts. The run used 8 threads on CPUs 0 to 7, with the locked limits beside
the clone.

Flow
----

Synthesis gave 64,537 cells (60,027 without ABC's buffers) with 163 clock
gates, of which 114 sit below one of the six unit gates. The starting
utilization on release 1.1's die was 52.0%, and the placement stage added
600 spare cells. Placement took 4 minutes, the tree 5, global routing 10,
detailed routing 63, and the three ECO stages 47.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Setup slack
     - Hold slack
   * - placement (``4_place``)
     - -0.154 ns
     - -0.650 ns
   * - tree (``6_cts``)
     - 0.00 ns
     - +0.04 ns
   * - global route (``7_grt``)
     - -0.18 ns
     - +0.05 ns
   * - routed (``9_final``)
     - +0.10 ns
     - -0.07 ns
   * - second ECO (``11_eco``)
     - +0.12 ns
     - +0.03 ns

The tree stage estimated ``clk_core`` at 2.171 to 2.606 ns (skew 0.436 ns).
The clock ECO found no late branch to swap, so the routed tree meets the
insertion limit by itself.

Clock ECO opens
---------------

The first sign-off run of the figure checks on the first clock ECO's database
failed routing::

   FAIL  routing      5 of 6 items passed, 601 s
     fail opens: 4 of 78406 signal nets open: clock_pin26316 (u_symbol_store.stored_count[3]_reg/CLK
     on Metal1 at 2094.677 629.625 um does not reach clock_pin_buffer26317/X), ...

The clock ECO buffers each clock pin whose slew exceeds 0.22 ns at the slow
corner. It inserted the eleven buffers before the incremental global route
started, so their new nets got no guides, and four of them were never routed
(no wires at all in the database). The router reported no marker. The stage
now inserts the buffers after ``global_route -start_incremental`` and stops
(FLW-0066) when any net of two pins or more has no wires after the detailed
route. That check fails on ``11_eco.odb`` with one net's wires removed::

   [ERROR FLW-0066] 1 nets left without wires: _005000_

Only the clock ECO ran again, and all eleven clock-pin nets have wires.

Sign-off
--------

Before the sign-off the figure checks ran once with ``--record`` and wrote
release 2.0's figures into ``runs/signoff.csv``. The own checks
(``make backend-checks``) all passed: every chain flushed over 2,464 cycles,
no control output unknown from reset, starting utilization 52.0%, no
TopMetal2 shape, no withdrawn macro in any view, the abstract equal to
release 1.1's, and the port comparison 20 of 20 equal. The clock check gave::

   func slow: pass: clk_core skew 0.452 ns, limit 0.600
   func slow: pass: clk_core insertion 2.619 ns, limit 2.700
   func slow: pass: clk_axi skew 0.242 ns, limit 0.600
   func slow: pass: clk_sample skew 0.423 ns, limit 0.600

The sign-off command then ran under its release bars, with the locked limits
beside the clone::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  ir           2 of 2 items passed, 1270 s
   PASS  lvs          11 of 11 items passed, 1416 s
   PASS  mutants      2 of 2 items passed, 1606 s
   PASS  drc          3 of 3 items passed, 1664 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 328 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS qam_analyzer: 31 passed; not applicable: frozen, rebuilt, levels

.. list-table:: Release 2.0 against release 1.1
   :header-rows: 1

   * - Figure
     - ``release_1_1``
     - ``release_2_0``
   * - worst setup slack, slow corner
     - +0.213 ns
     - +0.147 ns
   * - worst hold slack, fast corner
     - +0.063 ns
     - +0.056 ns
   * - ``clk_core`` insertion, slow corner
     - 2.678 ns, after the clock ECO's swaps
     - 2.619 ns, from the tree alone
   * - power at the workload
     - 57.70 mW
     - 34.88 mW
   * - static IR drop
     - 0.474%
     - 0.192%
   * - coverage, lines and branches
     - 99.3%, 98.5%
     - 99.3%, 98.5%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20

The new surviving mutants are the symbol buffer's read enable held high,
which the port comparison's assertion catches, and the fitter's ``fit_done``
set at a clear, which the pass sequencer ignores outside the fit.

Power
-----

The sign-off's power check gives 34.88 mW at the workload, against 57.70 mW
for release 1.1 and the 45.0 mW goal. ``scripts/power_breakdown.py`` splits
it as below, from the power table of the first clock ECO's database. The
final database, whose clock ECO routed the same eleven buffers again, gives
the same 34.88 mW.

.. list-table:: Power by kind, mW
   :header-rows: 1

   * - Kind
     - Cells
     - Release 1.1
     - Release 2.0
   * - clock buffers and balancing cells
     - 2,524
     - 16.09
     - 7.15
   * - clock gates
     - 163
     - 0.33
     - 0.25
   * - gated registers
     - 7,482
     - 3.69
     - 13.00
   * - ungated registers
     - 254
     - 20.60
     - 1.00
   * - logic
     - 68,444
     - 16.66
     - 9.73
   * - SRAMs
     - 9
     - 0.32
     - 3.76
   * - total
     - 78,876
     - 57.70
     - 34.88

The six unit gates pass 0.62 clock pulses per core cycle to the front units,
0.33 to the equalizer and 0.31 to the fitter. Their registers and branches
draw 13.7 mW, and every register of the front units now sits behind a gate.
The SRAMs' 3.76 mW counts every access, where release 1.1's 0.32 mW did not.

Not run
-------

DRC ran without the kit's extra rule sets and density rules, as every release
did. ``make compare-models`` is not part of the release target. Run after it on
the same views, it compared 2,942 figures in ``func`` and 2,939 in ``shift``
at 192 ports at each corner, with none optimistic and at most 8 ps of
pessimism.
The layout picture is below.

.. image:: release_2_0.png
   :width: 480
