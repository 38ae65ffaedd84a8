Release 3.0, measurement and trials
===================================

The measurement ran release 2.1's RTL (commit ``53cbdff``) with its flow and
constraints set to 7.407 ns, try_1 the RTL of commit ``dadb9cd`` and try_2
that of commit ``3a0d49d``. Each ran from synthesis through the tree stage
(``make cts``) at eight threads in a folder of its own on a loaded machine. They were working runs and
their databases were not kept. ``scripts/timing_classes.tcl`` sorted the
failing endpoints of each stage by class and unit at the slow corner in
``func``, on placement parasitics. Setup repair runs first in the tree stage, so
placement shows the synthesized logic as placed and the tree stage shows it
after one round of repair and the hold repair behind it.

.. image:: measure_3_0.png
   :width: 480

Run measure_3_0: release 2.1's RTL
----------------------------------

Release 2.1's RTL and flow at the new clocks synthesized to 64,693 cells at a
starting utilization of 52.0%. After placement 341 endpoints failed::

   class              unit                           worst  count
   arithmetic         u_lms_equalizer               -1.019     54
   carrier loop       u_carrier_loop                -0.806     18
   sram read          u_capture_read                -0.317    192
   timing loop        u_timing_recovery             -0.238     12
   arithmetic         u_lsq_fitter                  -0.224     24
   arithmetic         u_matched_filter              -0.212      8
   arithmetic         u_farrow_interpolator         -0.166      7
   sram read          u_symbol_store                -0.041     26

The tree stage ended at -1.10 ns with a total of -27.1 ns. Its worst path, a
rotator product into the rotated symbol, carried 50 ``rebuffer`` cells in
series that the setup repair had strung on it (4.75 ns of the path), and 1,125
such cells stood in the database. Taking every rebuffer out and repairing
again without rebuffering gave -1.07 ns and a total of -17.7 ns, with the
classes below. The tree stage had read the constraints after the two-cycle
capture read was added to them, so no capture read appears here.

.. list-table:: After the tree, the rebuffers taken out
   :header-rows: 1

   * - Class
     - Unit
     - Worst
     - Endpoints
     - Path
   * - arithmetic
     - ``lms_equalizer``
     - -1.071 ns
     - 33
     - the FIR products through the final sum into ``output_q``
   * - carrier loop
     - ``carrier_loop``
     - -0.400 ns
     - 24
     - ``operand_q`` through a rotator product into ``product_q``
   * - arithmetic
     - ``farrow_interpolator``
     - -0.351 ns
     - 11
     - the window through the c2 coefficient into ``addend_wide``
   * - arithmetic
     - ``lsq_fitter``
     - -0.216 ns
     - 7
     - ``product0`` through lane 0's sum into ``accumulator``
   * - timing loop
     - ``timing_recovery``
     - -0.177 ns
     - 12
     - ``product`` through the stage-5 sum into ``sum_low``
   * - arithmetic
     - ``matched_filter``
     - -0.047 ns
     - 2
     - ``leaf`` into the pair sums

The sums in these paths were carry chains. Synthesis maps each RTL module
alone, and inside a large unit the mapper relaxed every path to the unit's
longest and recovered area on the rest. The equalizer alone, without wires,
mapped its final sum at 5.8 ns as a chain of 16 gates, and 4.1 ns once the sum
was a prefix adder in a module of its own. A rotator product took 6.0 ns in
the carrier unit and 4.1 ns in a module of its own. Giving the mapper a
tighter delay target did nothing, since yosys passes none to a custom ABC
script, and a target written into the script (``map -D 2000``) made the
equalizer 8% larger and no faster.

Trial try_1
-----------

The capture banks read in two cycles, the equalizer's final sums became
``prefix_adder`` instances, and the multipliers of the equalizer's FIR, the
carrier's rotator, the timing loop and the interpolator's Horner steps
became ``signed_multiplier`` instances, with the fitter's lane 0 sum and the
timing loop's stage-5 sum in prefix adders. Synthesis gave 68,536 cells and a
starting utilization of 52.7%. Placement failed 161 endpoints, worst -0.662
ns and total -33.9 ns, led by the fitter's accumulator.

The tree stage ended at -1.69 ns and -48.8 ns. A chain of 50 rebuffers (6.5
ns) sat on the fitter's accumulator path. Taking out the 397 rebuffers that
drive or are driven by another, then repairing without rebuffering, gave
-0.73 ns and -13.3 ns, with the fitter at -0.727 ns (42 endpoints, a carry
chain in lane 1's sum) and the carrier at -0.067 ns. ``flow/repair.tcl`` now
does this in the tree and global-route stages, and the routed ECO stages
repair without rebuffering.

Trial try_2
-----------

The fitter's lane 1 sum and the carrier's rotator sums became prefix adders.
Synthesis gave 69,342 cells and a starting utilization of 52.8%.

.. image:: try_2.png
   :width: 480

.. list-table:: Trial try_2
   :header-rows: 1

   * - Stage
     - Worst setup
     - Total
     - Failing endpoints
   * - placement
     - -0.328 ns
     - -4.02 ns
     - 53
   * - tree, after repair
     - -0.221 ns
     - -1.90 ns
     - 43

The tree stage took out 62 chained rebuffers. What failed after it::

   class              unit                           worst  count
   arithmetic         u_matched_filter              -0.221      4
   arithmetic         u_lsq_fitter                  -0.184      8
   sram read          u_symbol_store                -0.052     31

The matched filter's path was a carry chain of 21 gates in a pair sum, and
those sums became prefix adders. The symbol buffer's read reached its data
register 0.21 ns after that register's clock, with 6.76 ns from the macro's
clock to its data pin and a setup time of 0.32 ns at the scan flop. The tree
now clocks the symbol buffer 0.3 ns ahead of the registers' mean arrival in
place of the 0.1 ns that every macro leads by. The fitter's path, the solve
state's decode ahead of lane 0's sum, was left to repair.
