First placement
===============

The first placement of the full block (``TAPS`` = 17, plain multiplier
mapping, 80,333 cells) missed the period by 3.853 ns at the slow corner, with
358 ns of total negative slack. The run placed every cell legally, with no
unconnected supply pin and no unconstrained endpoint.

::

   worst setup slack -3.853 ns
   total negative setup slack -358.229 ns
   worst hold slack -0.646 ns
   u_axil_registers.config_slicer_scale[1]_reg -> u_lms_equalizer.update_error_q[4]_reg  -3.853
   u_axil_registers.config_slicer_scale[0]_reg -> u_lms_equalizer.update_error_i[2]_reg  -3.259

The worst paths started at AXI configuration registers on ``clk_axi`` and
ended in the equalizer's slicer and error stage on ``clk_core``. Such a path
has half an AXI period, one core period, because the two clocks are in phase,
and it ran through the slicer's compare chain and a barrel shift. The
configuration cannot change while a measurement runs (writes are refused while
BUSY), so the datapath now reads it through one ``clk_core`` register stage in
the top level. Unit timing before placement also showed each multiplier stage
carrying an operand select or an add. A registered 16 x 16 product on its own
arrives with -0.18 ns of slack at the slow corner before wires and derate.
Every multiplier was given registered operands and a registered product, at
most about 16 x 12 bits, with wider products split into partial products that
the next stage sums. The two loops kept their eight stages.

.. list-table:: Before and after, slow corner, ideal clocks
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Cells
     - Worst unit
   * - ``place_1``
     - -3.853
     - -358.2
     - 80,333
     - equalizer
   * - ``place_2``
     - -0.440
     - -4.12
     - 65,328
     - fitter

The hold figures before the clock tree are the macros' own input hold times
against ideal clocks, and are repaired after the tree.
