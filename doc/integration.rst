Integration
===========

The modulation analyzer, ``qam_analyzer``, is handed to the chip as one hard
block on IHP SG13G2. It sits between the digital down-converter to the west and
the trace memory to the east, takes its clocks and resets from the chip's clock
generator at its south-west corner, and is reached by software over AXI4-Lite
on its south edge. This document gives what the chip team needs to place,
supply, clock, constrain and test the block. Ports, registers and the
behaviour at the ports are specified in :doc:`interface`, and the design in
:doc:`specification`.

Release 1.1 and what it changes for the chip are in the first section below.
Every other figure comes from run ``release_1``, which built release 1.0 from
commit ``9e43e0e`` in a clean checkout, on the clock ECO's database
``build/flow/12_eco.odb`` with its netlist ``12_eco.v`` (recorded in
``runs/release_1.rst``), and each table names the command that made it. The
run's full sign-off under the command's release bars (``make release``) ended
``SIGNOFF PASS``, so the block is signed off on that database and the views
below are built from it.

Release 1.1
-----------

Release 1.1 is release 1.0 with the EVM limit test of :doc:`interface` (EVM
limit test), built as an ECO on release 1.0's routed database
(:doc:`specification`, Release 1.1). Run ``release_1_1`` built it from commit
``8da04cb`` and its sign-off under the release bars ended ``SIGNOFF PASS``
(:doc:`../runs/release_1_1`). The ECO moved and removed no cell of release 1.0
and kept its ports, pins, pin order, outline and supply straps, which the
sign-off's frozen check holds, so the outline, pins, keep-out, power grid and
clock structure below hold for both releases. It added 339 cells, 19 of
them registers.

.. list-table:: What the chip sees of release 1.1
   :header-rows: 1

   * - Item
     - Change
   * - EVM_LIMIT at 0x124
     - new RW register, bits 15:0, reset 0, refused while BUSY like the other configuration registers
   * - STATUS bit 6
     - OVER_LIMIT, valid while DONE is 1
   * - IRQ_STATUS bit 4, IRQ_ENABLE bit 4
     - OVER_LIMIT and its enable, a new source of ``irq``
   * - ports, pins, pin order, outline
     - unchanged
   * - timing models
     - an early and a late model for each corner (Timing models)

Software finds release 1.1 by EVM_LIMIT, which answers OKAY, where release
1.0 answers SLVERR. ID is the same in both.

``make evm-limit`` writes release 1.1's views into ``build/evm_limit/views``
from ``build/evm_limit/14_eco.odb``, with the same names and the same
methods as release 1.0's. The views of release 1.0 from before this release
carried the optimistic timing models described under Timing models.
``make views`` now writes release 1.0's models the same way as release 1.1's,
and those are the corrected views of release 1.0.

.. list-table:: Release 1.1 against release 1.0 (``release_1_1`` and ``release_1``)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - worst setup slack, slow corner, ``func``
     - +0.213 ns
     - +0.213 ns
   * - worst hold slack, fast corner
     - +0.065 ns
     - +0.063 ns
   * - ``clk_core`` insertion delay, slow corner
     - 2.678 ns
     - 2.678 ns
   * - skew ``clk_core``, ``clk_axi``, ``clk_sample``, slow corner
     - 0.539, 0.396, 0.246 ns
     - 0.539, 0.375, 0.247 ns
   * - power, typical corner
     - 57.6 mW
     - 57.7 mW
   * - static IR drop on VDD
     - 0.474%
     - 0.474%
   * - scan chain 6 (``clk_axi``), chain 2, longest chain
     - 427, 1,196, 1,196 registers
     - 445, 1,197, 1,197 registers

Every other figure in this document comes from ``release_1`` and holds for
release 1.1 too, except where a table names ``release_1_1``. The port budgets
and clock arrivals of release 1.1 are in the sign-off report of
``release_1_1`` (``build/signoff/qam_analyzer_evm_limit/report.json``).

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` from the final
database, that of the clock ECO (``12_eco``).

.. list-table:: Views
   :header-rows: 1

   * - File
     - Contents
   * - ``qam_analyzer.lef``
     - abstract with outline, signal pins with their antenna areas, supply pins and obstructions
   * - ``qam_analyzer_pins.csv``
     - pin order, with edge, position, layer and centre of every signal port
   * - ``qam_analyzer.gds``
     - layout, without metal fill
   * - ``qam_analyzer.v``
     - routed netlist, without filler cells
   * - ``qam_analyzer_{slow,typ,fast}.spef``
     - parasitics of the routed block at each corner
   * - ``qam_analyzer_{slow,typ,fast}_late.lib``
     - late timing model at each corner, for setup, with VDD and VSS as supply pins (Timing models)
   * - ``qam_analyzer_{slow,typ,fast}_early.lib``
     - early timing model at each corner, for hold, with VDD and VSS as supply pins (Timing models)
   * - ``qam_analyzer_{func,shift}_{slow,typ,fast}.sdc``
     - the block's constraints of each mode, resolved at each corner
   * - ``qam_analyzer.sdc``
     - the block's source constraints of both modes

Outline and pins
----------------

The block is a rectangle of 2,530.65 x 1,687.10 um with its origin at the
south-west corner. It is placed unrotated (R0), so that the sample input faces
the down-converter, the stream faces the trace memory, and the clock, reset,
scan and AXI4-Lite pins face south. The core, macros included, starts at
least 10 um inside the outline, so the block needs no halo beyond it.

.. list-table:: Pin sides, ``release_1`` (``flow/pin_order.tcl``)
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layer
     - Span along the edge (um)
   * - south
     - ``scan_in``
     - 8
     - Metal2
     - x 10.56 to 20.64
   * - south
     - ``rst_*``, ``scan_out``, ``scan_mode``, ``scan_en``, ``clk_*``
     - 16
     - Metal2
     - x 281.28 to 302.88
   * - south
     - ``s_axil_*``, ``irq``
     - 107
     - Metal2
     - x 1,210.08 to 1,362.72
   * - east
     - ``sym_*``
     - 35
     - Metal3
     - y 800.52 to 843.36
   * - west
     - ``smp_*``
     - 33
     - Metal3
     - y 803.04 to 843.36

The pin placer orders the ports within each interface's region, so bus bits
are interleaved. The order binding for the chip is that of
``qam_analyzer_pins.csv``, which ``flow/pin_order.tcl`` reads from the final
database. It lists the 199 signal ports edge by edge, counter-clockwise from
the south-west corner, with positions counted west to east on the south edge
and south to north on the east and west edges. A later run can change the
order within a region, so the chip takes the file of the run that it
integrates.

South pins are Metal2 shapes of 0.20 x 0.72 um at a 1.44 um pitch, and east and
west pins are Metal3 shapes of 0.72 x 0.20 um at a 1.26 um pitch. Their centres
lie on multiples of 0.48 um in x and 0.42 um in y from the block's origin,
which are the kit's Metal2 and Metal3 track pitches. The chip keeps its tracks
aligned by placing the origin on that same grid.

Keep-out
--------

The abstract (``flow/abstract.tcl``) obstructs Metal1 to Metal5 over the whole
outline, because the block's own cells and signal routes fill those layers.
TopMetal1 is obstructed only at the block's supply straps, so the chip can
route TopMetal1 in the 33.8 um gaps between them. TopMetal2 carries nothing of
the block and is not named in the abstract.

.. list-table:: Layers over the block
   :header-rows: 1

   * - Layer
     - Use by the block
     - Left to the chip
   * - Metal1 to Metal5
     - cells, signal routes, Metal5 supply straps
     - nothing, and no chip cell may be placed in the outline
   * - TopMetal1
     - supply straps, which are the supply pins
     - routes between the straps
   * - TopMetal2
     - none
     - the chip's supply grid and routes

Signals reach the pins from outside the outline, on the pin's own layer. Each
signal pin in the abstract carries the antenna areas of what its net reaches
inside the block, summed from the kit's cell and SRAM abstracts. Inputs give
``ANTENNAGATEAREA``, the gate area behind the pin, and outputs give
``ANTENNADIFFAREA``, the driver's diffusion, so that the chip's router can
judge the wire it joins to each pin. The block's own metal on the port net (``ANTENNAPARTIALMETALAREA``) is not
given. In ``release_1`` each port net reaches its buffer or driver within 110 um
of the pin, except ``scan_mode``, which runs about 680 um into the block and
carries two of the block's antenna diodes, whose diffusion its pin lists. The block's
parasitics contain only its own wires, so coupling from the chip's
TopMetal1 and TopMetal2 wires over the block is in none of the block's figures.

Power
-----

The block has one supply, VDD, and one ground, VSS. The SRAMs' periphery and
array supplies run from VDD inside the block. The supply pins are the
TopMetal1 straps that ``flow/power.tcl`` draws, upright and the full height of
the block, alternating VSS and VDD.

.. list-table:: Supply pins, ``release_1`` abstract
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Pitch
     - West edge of the first and last strap (um)
   * - VSS
     - 33
     - 4.0 um
     - 75.6 um
     - 45.88, 2,465.08
   * - VDD
     - 33
     - 4.0 um
     - 75.6 um
     - 83.68, 2,502.88

The chip's TopMetal2 grid must cross the block and join every strap of its net
through TopVia2. The block's IR-drop figure takes each strap as held at the
supply over its whole length, so the drop along a strap between the chip's
crossings counts against the chip's share below. That drop is small. If the
chip joined each strap only at the block's north and south edges, it would come
to about 1.6 mV (0.13%) at mid-height, by estimate, with 33 straps sharing the
48.0 mA evenly and TopMetal1 at 0.021 ohm per square as the sign-off IR check
takes it.

.. list-table:: Power at the sustained workload, ``release_1`` (``signoff run``, check ``power``)
   :header-rows: 1

   * - Figure
     - Value
   * - total
     - 57.60 mW (48.0 mA at 1.20 V)
   * - internal, switching, leakage
     - 37.50 mW, 20.07 mW, 0.019 mW
   * - clock network, registers, logic, SRAMs
     - 16.37 mW, 24.24 mW, 16.66 mW, 0.32 mW

The figure is for bench run ``test=workload`` (four passes at one symbol per
eight cycles, 693.7 us simulated), in ``func`` at the typical corner (1.20 V,
25 C), on the routed netlist and its parasitics. The activity comes from a
simulation without cell delays, so glitch power is left out. Power at the slow
and fast corners was not measured.

The specification limits the static IR drop to 3% per rail over the whole
supply path. Drops in the block and in the chip's grid add, so the chip's grid, from
its supply to the block's straps, may add at most 3% less the block's own drop.

.. list-table:: Static IR drop, ``release_1`` (``signoff run``, check ``ir``, at 1.20 V with the workload's power)
   :header-rows: 1

   * - Rail
     - Block's drop
     - Worst place
     - Left to the chip's grid
   * - VDD
     - 0.47% (5.68 mV)
     - a NAND gate, ``_083662_``, at (2,498.73, 1,043.56)
     - 2.53% (30.3 mV)
   * - VSS
     - 0.07% (0.87 mV)
     - a clock buffer at (2,080.76, 978.72)
     - 2.93% (35.1 mV)

Dynamic IR drop and electromigration of the chip's connection were not
checked.

Clocks
------

The three clock ports lie on the south edge within 303 um of the south-west
corner (``clk_axi`` at x 298.56 um, ``clk_core`` at 301.44 um and
``clk_sample`` at 302.88 um). Their periods are given in :doc:`specification`.

``clk_axi`` is ``clk_core`` divided by two in the chip's clock generator, and
it enters in phase. Each rising edge of ``clk_axi`` must reach the block's port
between 0.19 ns and 0.40 ns after the ``clk_core`` rising edge it belongs to,
at every corner. The constraints (``constraints/qam_analyzer.sdc``) hold this
window as source latency of ``clk_axi``, and the block's paths between the two
clocks are timed as synchronous paths over it. The margins left at the fast
corner are 0.053 ns of hold from ``clk_core`` to ``clk_axi``, which a later
``clk_axi`` takes from, and 0.169 ns of hold from ``clk_axi`` to ``clk_core``,
which an earlier one takes from (``make review-timing``, ``release_1``). The
chip must therefore hold the divider's lag inside the window. ``clk_sample``
is asynchronous to both.

The chip balances its own clock tree to the block's. The timing model carries
each tree's insertion delay from the port, without the source latency of
``clk_axi`` and without derating, as its minimum and maximum clock tree path.

.. list-table:: Insertion delay in the timing models, rising edge, ``release_1`` (``make views``), ns
   :header-rows: 1

   * - Clock
     - Slow min
     - Slow max
     - Typical min
     - Typical max
     - Fast min
     - Fast max
   * - ``clk_core``
     - 2.003
     - 2.550
     - 1.303
     - 1.635
     - 0.904
     - 1.158
   * - ``clk_axi``
     - 2.320
     - 2.741
     - 1.451
     - 1.698
     - 0.970
     - 1.114
   * - ``clk_sample``
     - 1.327
     - 1.581
     - 0.863
     - 1.041
     - 0.597
     - 0.742

With the 5% late derate, the latest ``clk_core`` sink sits at 2.678 ns at the
slow corner, 0.022 ns inside the specification's 2.7 ns, and the skew within
the domains is 0.539 ns for ``clk_core``, 0.396 ns for ``clk_axi`` and
0.246 ns for ``clk_sample``. At the typical and fast corners the latest
``clk_core`` sink sits at 1.717 ns and 1.215 ns, with a skew of 0.314 ns and
0.236 ns. The check gives the same figures in ``shift`` as in ``func``
(``make backend-checks``, check ``check-clock-tree``, ``release_1``).

The port budgets below count from the mean clock arrival at the block's
registers, midway between early and late, with the derates and, for
``clk_axi``, its source latency. The registers at the ports lie close to that
mean.

.. list-table:: Mean clock arrival and port registers, ``release_1`` (``signoff run``, check ``clocks``), ns
   :header-rows: 1

   * - Clock
     - Mean slow
     - Mean typical
     - Mean fast
     - Farthest port register from the mean, slow
   * - ``clk_core``
     - 2.318
     - 1.494
     - 1.026
     - 0.126
   * - ``clk_axi``
     - 2.758
     - 1.835
     - 1.321
     - 0.259
   * - ``clk_sample``
     - 1.375
     - 0.911
     - 0.644
     - 0.044

Resets
------

Each of the three reset ports is low active and belongs to one clock domain.
Assertion is asynchronous, and release passes through a two-flop synchronizer
of the domain. What a reset of one domain does alone, and the reasons for the
minimum lengths, are given in :doc:`interface` under Resets.

.. list-table:: Reset lengths with the clocks running
   :header-rows: 1

   * - Port
     - Clock
     - Minimum length
     - In time
   * - ``rst_core_n``
     - ``clk_core``
     - 8 cycles
     - 68.08 ns
   * - ``rst_axi_n``
     - ``clk_axi``
     - 4 cycles
     - 68.08 ns
   * - ``rst_sample_n``
     - ``clk_sample``
     - 4 cycles
     - 65.08 ns

The chip may drive the three ports from one reset or from separate ones, in any
order. Inside the block each port reaches every reset pin of its domain within
one core period (8.51 ns, ignoring clock latency), and the block's sign-off
checks that bound. In ``scan_mode`` the synchronizers are bypassed and the
ports drive the flops' resets directly, so the ports must stay high while the
chains shift.

Port budgets
------------

Each input was timed with an ``sg13g2_buf_4`` driving it and each output into a
load of 20 fF, clocks included. The chip's driver at each input must give a
transition at the port no slower than that cell's, and the chip's load on each
output (wire and pins) must not exceed 20 fF. Every input delay and output
delay counts from the mean clock arrival at the block's registers.

.. list-table:: Port budgets in ``func`` (``constraints/qam_analyzer.sdc``, ``signoff/qam_analyzer.limits.toml``), ns
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, min and max
     - Output delay, min and max
   * - sample input
     - ``smp_*``
     - ``clk_sample``
     - 0 and 7.3
     - none
   * - symbol stream
     - ``sym_*``
     - ``clk_core``
     - 0 and 3.8
     - 0 and 3.8
   * - AXI4-Lite and interrupt
     - ``s_axil_*``, ``irq``
     - ``clk_axi``
     - 0 and 7.6
     - 0 and 7.6
   * - scan chains 0 to 5
     - ``scan_in[0:5]``, ``scan_out[0:5]``
     - ``clk_core``
     - 0 and 2.1275
     - 0 and 2.1275
   * - scan chain 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_axi``
     - 0 and 4.255
     - 0 and 4.255
   * - scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_sample``
     - 0 and 4.0675
     - 0 and 4.0675

In ``shift`` every data port, scan ports included, has a minimum of 0 and a
maximum of 10 ns (a quarter of the 40 ns shift period) as input and output
delay.

At an input with a maximum of B, the chip's path from its launching clock edge
to the block's port must take at most B at the slow corner, with the chip's own
derates, when the chip's clock edge is aligned with the block's mean arrival.
The minimum of 0 means that the chip's data must not change at the port
before that edge, at the fast corner. At an output with a maximum of B, the
chip's path from the port to its capturing register, with that register's
setup time, must fit in B. The minimum of 0 means that the capturing register
must need no more hold than its own path from the port supplies. The
``scan_mode`` and ``scan_en`` ports are constant in both modes and have no
budget.

The thinnest hold at the AXI4-Lite inputs is +0.149 ns at the fast corner,
from ``s_axil_awvalid`` to ``u_axil_registers.s_axil_awready_reg``
(``signoff run``, check ``slack``, ``release_1``), and the review script,
which reads the kit's own Liberty (Timing models, below), gives +0.121 ns on
the same path (``make review-timing``, ``release_1``). The worst setup at
these inputs is +5.322 ns at the slow corner.

Scan and memory test
--------------------

Every flop of the block is a scan flop on one of eight chains, stitched by
location after placement (``flow/scan_stitch.tcl``). No chain changes clock.

.. list-table:: Scan chains, ``release_1`` (``build/flow/chains.txt``)
   :header-rows: 1

   * - Chain
     - Clock
     - Input and output
     - Length
   * - 0 to 5
     - ``clk_core``
     - ``scan_in[0:5]``, ``scan_out[0:5]``
     - 1,196 for chains 2 and 5, 1,195 for the others
   * - 6
     - ``clk_axi``
     - ``scan_in[6]``, ``scan_out[6]``
     - 427
   * - 7
     - ``clk_sample``
     - ``scan_in[7]``, ``scan_out[7]``
     - 93

The chains hold all 7,692 registers of the netlist. While shifting,
``scan_mode`` and ``scan_en`` are held at 1 and every clock runs at 40 ns
(25 MHz), so the longest chain loads in 1,196 cycles (47.8 us). ``scan_en``
selects the scan input of every flop and enables every clock gate. ``scan_mode`` bypasses the
reset synchronizers. A scan shift simulation of the ``release_1`` netlist flushed
every chain (``make backend-checks``, check ``check-scan-shift``).

The constraints have a functional and a shift mode only. Capture with
``scan_mode`` at 1 and ``scan_en`` at 0 was not timed as a mode of its own.
``scan_en`` is constant in both modes, so its delay across the block was not
measured, and the test program changes it with the clocks stopped.

The SRAMs have no test access from the chip. The wrappers (``rtl/sram_2p_512x32.sv``
and ``rtl/sram_1p_512x32.sv``) tie the macros' test and BIST inputs as below,
and the block has no memory test port.

.. list-table:: SRAM test pins in the wrappers
   :header-rows: 1

   * - Macro pins
     - Tied to
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - 0, so the functional inputs are always used
   * - ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``, ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``
     - 0
   * - ``A_BM``, ``B_BM``
     - all ones, every bit written
   * - ``A_DLY``, ``B_DLY``
     - 1
   * - ``A_REN`` of the two-port banks, ``B_WEN``, ``B_DIN``
     - 0, since port A only writes and port B only reads

What the chip owns
------------------

The block's GDS has no metal fill. The chip fills the block's area on every
layer to the kit's density rules, and the block's density was not checked.
Fill adds capacitance that the block's parasitics do not hold, while the
block's worst setup slack is 0.213 ns at the slow corner and its worst hold
slack 0.065 ns at the fast corner, into an SRAM address pin (``signoff run``,
check ``slack``, ``release_1``). The chip must therefore time the block
again, flat with its netlist, after fill.

TopMetal2 over the block belongs to the chip, and the block's GDS has no
TopMetal2 shape (``make backend-checks``, check ``check-topmetal2``,
``release_1``). Every TopMetal2 line that the chip draws over the block, power
straps and rings included, must keep the kit's TM2.bR rule. Two TopMetal2 lines
of which one is wider than 5 um, and which run side by side for more than
50 um, need 5 um between them. The block's runs did not check this rule,
since the block has no TopMetal2.

DRC of ``release_1`` ran the kit's main deck (590 rules) without its extra rule
sets and without the density rules, as a release of over 10,000 cells does,
and found no marker. On ``route_3`` the extra sets 1, 2, 3 and 5 found no
marker, and sets 0 (wells, active, gate and fill rules) and 4 (latch-up) were
stopped after more than 150 minutes. The chip's full DRC is thus the first to run sets 0 and
4 and the density rules over the block. The SRAM macros are the kit's, and DRC
and LVS treat them as black boxes.

Timing models
-------------

``flow/timing_model.tcl`` writes two Liberty models per corner from the
routed block, its extracted parasitics and its functional constraints, one
session a corner. The late model bounds the block from above and serves setup
analysis, and the early model bounds it from below and serves hold analysis.
The arcs serve both modes, because the flops' checks do not depend on
``scan_en``. The models rest on the kit's SRAM Liberty at each corner, which
is fully characterised at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -55 C), so they are not estimates on that ground. The standard
cells' fast corner is at -40 C.

The flow, the review script and the models read the kit's standard-cell
Liberty in ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision
0.1.4. The sign-off command reads its reference flow's copy of the same
library, revision 0.1.3, which gives each input pin one capacitance where
0.1.4 gives a range, and whose delay tables differ in the last digits. On one
database and one set of parasitics the worst paths of the two revisions lie up
to 0.051 ns apart. With the kit's revision, timed by hand on the sign-off's parasitics of
``release_1``, the block's worst hold is +0.046 ns at the fast corner and its
worst setup +0.162 ns at the slow corner, both in ``func``, against +0.065 ns
and +0.213 ns in the sign-off. The chip times the block with the revision that
it uses for its own cells.

.. list-table:: Timing models
   :header-rows: 1

   * - File
     - Library
     - Read for
   * - ``qam_analyzer_{slow,typ,fast}_late.lib``
     - ``qam_analyzer_CORNER_late``
     - setup analysis, as ``read_liberty -max``
   * - ``qam_analyzer_{slow,typ,fast}_early.lib``
     - ``qam_analyzer_CORNER_early``
     - hold analysis, as ``read_liberty -min``

The chip reads both files of a corner in one session, the late one for the
maximum and the early one for the minimum delays. A timer that takes one
library for each analysis reads the late model for setup and the early model
for hold. Neither model alone serves both, since each clock-to-output arc
holds one delay.

The flow flattens the block's sign-off timing into the models as follows.
``write_timing_model`` gives the arcs, the output tables and the clock tree
paths, without on-chip-variation derating and with one delay per arc, the
late one. The script then times the block at every port and edge
(``flow/port_timing.tcl``), with the SDC's 5% early and late derates on cells
and nets, propagated clocks, zero port delays against the port's clock, no
input driver, no source latency and no clock uncertainty. It writes these
figures into the models.

- Input setup and hold times are the block's own derated figures, plus a
  margin of 2 ps, and are the same in both models.
- The late clock-to-output tables carry the 5% late derating, and the early
  ones the 5% early derating. Each table meets the block's figure at the SDC's
  port load of 0.020 pF plus 2 ps on the pessimistic side. Above that load the
  late tables rise 10% faster than ``write_timing_model``'s, whose slope falls
  short of the block's.
- The reset ports' setup arcs hold the bound of 8.51 ns from each reset port
  to its reset pins, taken against the port's own clock.
- The minimum and maximum clock tree paths are ``write_timing_model``'s,
  without derating (Clocks, above).

The chip gives the input driver, the source latency of ``clk_axi`` and its
own clock uncertainty again, so the models leave them out. The setup and hold
times are scalars at an ideal input edge, so a slow edge from the chip's
driver, which delays the block's first gate, is not in them.

The models that ``release_1`` handed over were single files per corner with
neither derating nor early delays. Their setup and hold times at the inputs
read up to 0.287 ns and 0.269 ns small at the slow corner, and their minimum
clock-to-output delays up to 0.365 ns late. A chip that timed the block by
them could pass hold at the block's inputs and outputs while the block's own
timing fails it.

``make compare-models`` (``scripts/compare_timing_model.tcl``) times the
routed block and both models at every port, at the three corners, in the
conditions above. It compares input setup and hold at each edge, against the
less pessimistic of the two models, and the late and early clock-to-output
delays at each edge against the late and early model. It compares the
clock-to-output delays also at 0.005, 0.05, 0.1, 0.25 and 0.4 pF. It prints a
table per corner in ``reports/compare_func_CORNER.txt`` and fails where a
model figure is optimistic by more than 1 ps or where either side can't time
a figure. The reset ports have no hold check, and ``s_axil_bresp[0]`` and
``s_axil_rresp[0]`` are tied, so those figures are untimed on both sides.

.. list-table:: Models against block in ``func``, ``release_1`` database (``make compare-models``), ns
   :header-rows: 1

   * - Corner
     - Figures at 0.020 pF
     - Ports
     - Largest pessimism at 0.020 pF
     - Late clock to output, other loads
     - Early clock to output, other loads
     - Optimistic
   * - slow
     - 762
     - 192
     - 0.002
     - 0.079
     - 0.021
     - 0
   * - typical
     - 762
     - 192
     - 0.002
     - 0.048
     - 0.020
     - 0
   * - fast
     - 762
     - 192
     - 0.002
     - 0.029
     - 0.020
     - 0

The largest pessimism is thus 2 ps for every figure at the SDC's port load,
and up to 0.079 ns for the clock-to-output delay between 0.005 pF and 0.4 pF.
The same comparison on the models of ``release_1`` found all 761 figures that
both sides timed optimistic at each corner, and missed the falling setup of
``rst_sample_n``, which that model had no arc for.

.. list-table:: Largest optimism of the models of ``release_1``, at 0.020 pF, ns
   :header-rows: 1

   * - Check at the port
     - Port
     - Slow
     - Typical
     - Fast
   * - input setup time
     - ``s_axil_wstrb[2]``
     - 0.287
     - 0.179
     - 0.120
   * - input hold time
     - ``s_axil_wstrb[2]``
     - 0.269
     - 0.165
     - 0.108
   * - clock-to-output delay
     - ``scan_out`` bits
     - 0.129
     - 0.076
     - 0.050
   * - minimum clock-to-output delay
     - ``s_axil_wready``, ``scan_out[2]``
     - 0.365
     - 0.238
     - 0.164
   * - reset setup bound
     - ``rst_axi_n``, ``rst_core_n``
     - 2.465
     - 1.538
     - 1.025

A model cannot express the checks that stay inside the block: the crossings
between ``clk_sample`` and ``clk_core``, the register-to-register paths, and
the timing of ``scan_en``. The reset ports' setup arcs bound the release of
reset only as a synchronous check. The ``shift`` mode was not compared.

The block's source constraints, ``qam_analyzer.sdc``, place the port budgets
with procedures of the sign-off command's SDC library (``/opt/signoff/sdc.tcl``),
which is not shipped. For the chip, ``flow/timing_model.tcl`` writes the
constraints of each mode as resolved at each corner,
``qam_analyzer_{func,shift}_{slow,typ,fast}.sdc``. They name the register
clock pins inside the block to which each budget refers, so they are used with
the netlist and the SPEF of the same corner, for flat timing of the block in
the chip.

Runs and estimates
------------------

.. list-table:: Sources of the figures
   :header-rows: 1

   * - Figures
     - Run or command
     - Estimate
   * - outline, pins, supply straps
     - ``release_1`` database, ``flow/pin_order.tcl`` and ``flow/abstract.tcl``
     - no
   * - power
     - ``make release``, ``release_1`` (``build/signoff/qam_analyzer``)
     - yes, typical corner only and without glitch power
   * - static IR drop
     - ``make release``, ``release_1``
     - yes, with ideal supplies over the whole strap
   * - drop along a strap, supply current
     - derived here from the power and the IR check's sheet resistance
     - yes
   * - insertion delay in the models, model comparison
     - ``make views`` on ``release_1``, and ``make compare-models`` in its build folder after the release, comparison in ``func`` only
     - no
   * - clock-tree check, scan shift, TopMetal2
     - ``make backend-checks``, ``release_1``
     - no
   * - slack, mean clock arrival, hold at the AXI4-Lite inputs
     - ``make release``, ``release_1``
     - no
   * - lag margins of ``clk_axi``, review hold at the AXI4-Lite inputs
     - ``make review-timing``, ``release_1``
     - no
   * - worst setup and hold with the kit's Liberty revision
     - OpenSTA by hand on the ``release_1`` database and the sign-off's parasitics, not a project check
     - no

The sign-off of ``release_1`` under the release bars ended ``SIGNOFF PASS``.
All 30 checks that had something to judge passed, the comparison with the
recorded figures in ``runs/signoff.csv`` among them, and ``lock``, ``frozen``,
``rebuilt`` and ``levels`` had nothing to judge. The following were not
run: the kit's extra DRC rule sets and density rules on ``release_1``, the
TM2.bR rule over the block, IR drop through the chip's grid, dynamic IR drop,
power at the slow and fast corners, timing of a capture mode and of
``scan_en``, the model comparison in ``shift``, at the typical corner and at
other ports, and the abstract in a chip floorplan.
