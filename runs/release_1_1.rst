Release 1.1
===========

Run ``release_1_1`` built release 1.1 of the block in a clean clone of
``main`` with an empty build folder and an empty ``HOME``, on cores 8 to 14 at
8 threads. ``make eco`` first rebuilt release 1.0's database from commit
``08bb026`` in 2 hours 3 minutes, and its netlist ``12_eco.v`` came out equal,
byte for byte, to that of ``release_1``. The clone then took the ECO's
commits, which change no file that release 1.0's stages read, and ``make
release-evm-limit`` built the ECO, its GDS and views, the own checks and the
sign-off under the release bars. The ECO's second stage stopped twice on the
way, and the clone took each fix and went on from that stage (below), so the
database is the one that commit ``8da04cb`` builds. The sign-off ended
``SIGNOFF PASS qam_analyzer_evm_limit: 31 passed; not applicable: lock,
rebuilt, levels``, and the own checks exited 0.

.. image:: release_1_1.png
   :width: 600

The change
----------

The patched RTL synthesized by the released script has 64,286 cells, and the
cones of the 19 new registers and of the 20 kept terms hold 238 of them
besides the registers. The functional ECO (``13_eco``) built 313 cells into
release 1.0's database and routed 433 changed nets, then 76 more after one
antenna round::

   [INFO FLW-0087] 313 cells added, 19 of them registers
   [INFO FLW-0089] new cells legalized within 68.4 um of their targets
   [INFO FLW-0094] 433 nets to route
   [INFO FLW-0096] antenna round 1: 76 nets to route again
   [INFO FLW-0097] 491 nets routed again in all

The second stage (``14_eco``) moved the new loads of ten released nets behind
a buffer each (the EVM's sign bit had 22 loads, 16 of them new), design repair
added seven buffers on four of the patch's nets, and two rounds of hold repair
put nine delay cells ahead of the 67 endpoints that the patch changed::

   [INFO FLW-0107] result_evm\[16\]: 16 of its 22 loads moved behind a buffer
   [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
   [INFO FLW-0108] 67 endpoints changed by the patch
   [INFO FLW-0109] hold round 1: 8 endpoints under 0.08 ns, 8 delay cells
   [INFO FLW-0109] hold round 2: 1 endpoints under 0.08 ns, 1 delay cells
   [INFO FLW-0105] 55 nets routed again in all

Each new register went on a ``clk_axi`` leaf (or, for the comparison result, a
``clk_core`` leaf) with room and among its sinks, and joined the chain of its
clock. Chain 6 (``clk_axi``) grew from 427 to 445 registers and chain 2 from
1,196 to 1,197, so the longest chain still loads in 1,197 cycles.

What failed on the way
----------------------

Design repair in the second stage first stopped on a released net whose new
loads broke the fanout limit, since the net's released loads were held::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_056243_/B2' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net result_evm\[16\]

The stage now moves those new loads behind a buffer of their own first. Hold
repair with a margin of 0.08 ns then stopped on released endpoints that the
margin took in (341 endpoints under it), whose held nets it could not buffer::

   [INFO RSZ-0046] Found 341 endpoints with hold violations.
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_065626_/Y'.

The stage now repairs hold only at the endpoints whose paths the patch
changed. The trial ``evm_limit_1`` had found the other faults before this run
(:doc:`evm_limit_1`).

Results
-------

.. list-table:: Release 1.0 against release 1.1 (sign-off unless named)
   :header-rows: 1

   * - Figure
     - ``release_1``
     - ``release_1_1``
   * - setup slack, slow corner
     - +0.213 ns
     - +0.213 ns
   * - hold slack, fast corner
     - +0.065 ns
     - +0.063 ns
   * - ``clk_core`` insertion, slow (own check)
     - 2.678 ns
     - 2.678 ns
   * - skew ``clk_core``, ``clk_axi``, ``clk_sample``, slow (own check)
     - 0.539, 0.396, 0.246 ns
     - 0.539, 0.375, 0.247 ns
   * - power, typical corner
     - 57.6 mW
     - 57.7 mW
   * - wire length
     - 3.800 m
     - 3.842 m
   * - utilization, final (own check)
     - 59.2%
     - 59.3%
   * - cells added, removed, moved (frozen)
     - n/a
     - 339, 0, 0, and none resized
   * - nets routed again (frozen)
     - n/a
     - 661
   * - static IR drop, VDD
     - 0.474%
     - 0.474%
   * - DRC (main deck) and LVS
     - pass
     - pass
   * - mutants caught
     - 28 of 30, 19 of 20 in control
     - 28 of 30, 19 of 20 in control

The own checks all passed: scan shift through every chain of the ECO's
netlist (2,458 cycles), the four-state reset of the patched RTL, utilization
(51.9% at the start, 59.3% final), the clock tree at every corner in both
modes, the withdrawn macro in no view, no TopMetal2 shape, and the timing
models of release 1.1 against the block at every port and corner (762
figures at 192 ports a corner, largest pessimism 2 ps at the SDC load, none
optimistic). The sign-off figures were first written to ``runs/signoff.csv``
by a ``--record`` run of the figure checks on this database, beside the
release run, since the release bars compare with a record that a new
configuration does not have.

The sign-off took 46 minutes at 8 jobs. Its frozen check found no change to
ports, pins, pin order, outline, placement or the clock tree beyond the 19
excepted sinks, and its goals and record lines read::

   goals cells_added pass 339 (at most 385)
   goals cells_removed pass 0 (at most 0)
   goals cells_moved pass 0 (at most 0)
   goals nets_rerouted pass 661 (at most 899)
   record hold_slack_ns pass 0.062907, recorded as 0.062907 (within 0.17)
   faults limit_equal_fails pass caught by bench:run/test=axi: BENCH FAIL

The worst hold is a released scan hop, ``u_axil_registers.coefficient[18]_reg``
to ``command[1]_reg``, at +0.063 ns. Its capturing register sits on the
``clk_axi`` leaf that took four of the new registers, whose clock arrives a
little later for it.

Not run: the kit's extra DRC rule sets and the density rules, as for release
1.0, and the model comparison in ``shift``. After each fix the second stage
ran again whole from the first stage's database, so every stage ran once with
the final scripts, but the make target was started three times.
