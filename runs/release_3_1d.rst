Run release_3_1d: release 3.1's release run
===========================================

Run ``release_3_1d`` is one ``make release`` of commit ``cf38ad3``, started at
00:40 in a clean clone with the locked limits beside it, an empty build folder
and an empty ``HOME``, at twelve threads on twelve cores (``taskset -c
0-11``), with no commit taken during it. It ended at 02:23. Its commit is run
``release_3_1c``'s flow with three changes: the clock ECO stage uses the skew
on purpose on failing paths and buffers their slow edges, the reset ports'
bound ends at the registers and clock gates, and the timing models are
sampled at three points between each pair of table points. ``tb/pending`` is
empty.

The sign-off passed every check under the release bars, and so did the own
checks and the correlation::

   PASS  slack        39 of 39 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS qam_analyzer: 31 passed; not applicable: frozen, rebuilt, levels
   own checks exit 0, correlation exit 0, signoff exit 0

.. image:: release_3_1d.png
   :width: 480

Stages
------

Every stage ran to its end. The databases from synthesis to the second ECO
stage (``1_synth.v`` to ``11_eco.odb``) are byte for byte those of run
``release_3_1c``, since the new bound on the reset ports changed no decision of
the flow. The clock ECO stage's netlist equals that of trial skew_4
(:doc:`trial_3_1`), which ran the same stage on ``release_3_1c``'s database.
The stage logged::

   [INFO FLW-0073] earliest clk_core clock pin at 2.024 ns, branches later than 2.574 ns made earlier
   [INFO FLW-0074] 8 cells of useful skew: sg13g2_dlygate4sd1_1 ahead of u_lms_equalizer.output_q[21]_reg/CLK ...
   [INFO FLW-0075] 0 skew cells made buffers:
   [INFO FLW-0077] 6 nets with a slow edge on paths below 0.025 ns split: _019570_ _019614_ ...
   [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 6 hold buffers.

Its repair read -0.193 ns before routing, on nets that had no parasitics yet.
Its own view after routing, on its own extraction, read +0.043 ns, as the
sign-off did.

.. list-table:: Useful skew in run release_3_1d
   :header-rows: 1

   * - Cell
     - Registers behind it
     - Why
   * - ``sg13g2_dlygate4sd1_1``, five cells, one for each leaf net
     - ``u_lms_equalizer.output_q`` bits 12, 13, 14, and 16 to 21
     - the equalizer's final sum, captured 0.38 ns before its products launched
   * - ``sg13g2_dlygate4sd1_1``
     - ``u_farrow_interpolator.horner[1].operand[13]``
     - the interpolator's second Horner operand, from the window registers
   * - ``sg13g2_dlygate4sd1_1``
     - ``u_lms_equalizer.update_error_i[1]``
     - the slicer error from ``output_i``, at -0.036 ns in run ``release_3_1c``
   * - ``sg13g2_buf_2``
     - ``u_matched_filter.lanes[1].product_high[22]``
     - the matched filter's lane product, at +0.014 ns in run ``release_3_1c``, where a delay cell did not meet the stage's rule

The skewed registers clock at most 2.602 ns after the clock edge at the slow
corner (``output_q[13]``), 0.578 ns after the symbol buffer's macro.

Sign-off
--------

The worst setup at the slow corner is the symbol buffer's read, which no
change touched::

   setup/func/slow_1p08V_125C  0.042577 ns (at least 0),
   u_symbol_buffer.u_sram/A_DOUT[11] to u_symbol_store.fit_data[11]_reg/D

Hold is +0.168 ns at the slow corner and +0.050 ns at the fast one. Power is
40.661 mW at the workload, IR drop 0.090% on VDD and 0.051% on VSS. DRC ran
590 rules of the main deck with no marker, LVS found no open or short, and no
net breaks an antenna rule. Gate-level simulation passed 24 of 24, mutants 29
of 30 and 18 of 20 in control, coverage 99.3% of lines and 98.5% of branches,
the RTL comparison 7 of 7 and the faults 9 of 9. The record passed 17 of 17
against the figures taken from trial skew_4, power against release_3_1's
40.657 mW.

``make review-timing`` read::

   setup  slow  revision 0.1.3  worst slack   +0.070 ns  total negative slack     0.000 ns
   hold   fast  revision 0.1.3  worst slack   +0.066 ns  total negative slack     0.000 ns
   setup  slow  revision 0.1.4  worst slack   +0.043 ns  total negative slack     0.000 ns
   hold   fast  revision 0.1.4  worst slack   +0.050 ns  total negative slack     0.000 ns

.. list-table:: Worst setup slack by class, slow corner, ``func`` (``scripts/timing_classes.tcl``)
   :header-rows: 1

   * - Class
     - release_3_1c, revision 0.1.4
     - release_3_1d, revision 0.1.4
     - release_3_1d, revision 0.1.3
   * - SRAM read, symbol buffer
     - +0.043 ns
     - +0.043 ns
     - +0.070 ns
   * - arithmetic, matched filter
     - +0.014 ns
     - +0.068 ns
     - +0.384 ns
   * - arithmetic, interpolator
     - -0.246 ns
     - +0.075 ns
     - +0.400 ns
   * - arithmetic, equalizer
     - -0.291 ns
     - +0.085 ns, now its multipliers
     - +0.284 ns
   * - arithmetic, fitter
     - +0.167 ns
     - +0.167 ns
     - +0.460 ns
   * - carrier loop
     - +0.230 ns
     - +0.230 ns
     - +0.476 ns
   * - timing loop
     - +0.346 ns
     - +0.346 ns
     - met by over 0.5 ns

Own checks
----------

The clock tree passed with ``clk_core`` at 2.024 to 2.602 ns, a skew of
0.578 ns against the 0.6 ns limit and an insertion of 2.602 ns against 2.7 ns.
``make correlate`` passed, with the largest gap +0.003 ns (fast hold) and
+0.000 ns at slow setup. ``make compare-models`` passed at all six corner and
mode pairs, 0 optimistic, the largest pessimism 0.010 ns. ``make trial-eco``
passed: 7 nets routed again, every clock net kept its wires, and ``frozen``
9 of 9. The port comparison (20 of 20), unit equivalence, capture read proof,
adders, scan shift, reset, abstract, withdrawn macro, TopMetal2 and
utilization (52.9% at the start, 60.1% at the end) checks passed. Placement
put 651 spare cells.

Not run
-------

The run was not repeated. Power in ``runs/signoff.csv`` is release_3_1's
figure, and the other recorded figures come from trial skew_4, whose netlist
this run reproduced. DRC's extra rule sets and density rules were not run.
