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

This document covers releases 3.4, 3.3, 3.2 and 3.1. Release 3.4 repairs the
timing and carrier acquisition of release 3.3, and release 3.3 the pass seams
of release 3.2. Release 3.2 is the block that the chip takes in place of
release 3.1, the 135 MHz speed grade signed off on the kit's own standard-cell
Liberty. The figures of release 3.2 come from run ``release_3_2``
(:doc:`../runs/release_3_2`), those of release 3.1 from run ``release_3_1d``
(:doc:`../runs/release_3_1d`), which builds the block with ``make release`` in
a clean checkout, those of release 3.0 from run ``release_3_0``, those of
release 2.1 from run ``release_2_1`` (:doc:`../runs/release_2_1`), those of
release 2.0 from run ``release_2_0`` (:doc:`../runs/release_2_0`), and those of
release 1.1 from run ``release_1_1`` (:doc:`../runs/release_1_1`). Each table
names the run or the command that made its figures.

Release 3.4
-----------

Release 3.4 repairs two faults of release 3.3 (:doc:`specification`, Release
3.4). Pass 1 of the timing loop moves its strobe by half a symbol where it
starts at the Gardner detector's null, and pass 2 of the carrier loop adds the
ring corners to its reference only in the outer quarters of the slicer cell.
The register map, the ID 0x514D_0002, the ports, clocks, outline, pins, pin
order and supply straps are release 3.3's, so software needs no change. Records
at 10 to 12 samples per symbol that release 3.3 read above the chain's bound,
and 256-QAM records that it locked 8 degrees off, read within the bound, with
the exceptions listed in the README's known misses. PASS_CYCLES of the
workload record stays 16,428 in the bench, on the RTL of commit ``3a6d26d``.

The change reopens the layout from synthesis. Run ``layout_3_4``
(:doc:`../runs/layout_3_4`) built it with ``make signoff`` at six threads and
passed the sign-off, with setup +0.023 ns at the slow corner, hold +0.0501 ns
at the fast corner, ``clk_core`` skew 0.587 ns and insertion 2.624 ns, and
40.262 mW at the workload. Release 3.4 has had no release run, so the chip
takes release 3.2 until one passes.

Release 3.3
-----------

Release 3.3 repairs the pass seams of release 3.2 (:doc:`specification`,
Release 3.3). Passes 1 and 3 now read the record from its end, and each seam
hands the timing and carrier loops on to the next pass where they are. The
register map, the ID 0x514D_0002, the ports, clocks, outline, pins, pin order
and supply straps are release 3.2's, so software cannot tell release 3.3 from
release 3.2 by ID and needs no change. What software sees of the change:

.. list-table:: Release 3.3 against release 3.2 at the registers
   :header-rows: 1

   * - Case
     - Release 3.2
     - Release 3.3
   * - records whose seams started a pass off the loops' phase, among them
       256-QAM at 8.0 samples per symbol with carrier offsets up to 2 x 10^-4
       cycles per symbol, and records at 11.9 and 12.0
     - some read above the chain's EVM bound
     - within it in the model's seam checks and the bench's seam cases, with
       the exceptions of review rows Y7 and Y8 of :doc:`design_review`, which
       release 3.4 repairs
   * - order of the stored symbols and of the stream
     - time order
     - time order, since pass 4 still reads the record forward
   * - CARRIER_FREQ_EST
     - the carrier word at the end of pass 4, in the sense of CARRIER_FREQ
     - the same. Passes 1 and 3 run with the negated word, and the last symbol
       of pass 4 does not turn it
   * - TIMING_STEP_EST
     - the timing loop's word at the end of pass 4
     - the same
   * - PASS_CYCLES of the workload record
     - 16,428 in the bench (run ``bench_3_2``)
     - 16,428 in the bench on the RTL of commit ``14f1ce1``, against the limit
       of 16,500. Each of the three turns adds one cycle's wait to the reads

The change reopens the layout from synthesis, so the base layers, cells,
clock tree and hand-off views of release 3.3 are new. Run ``layout_3_3``
(:doc:`../runs/layout_3_3`) built them with ``make signoff`` at six threads and
passed the sign-off, with setup +0.025 ns at the slow corner, hold +0.0498 ns
at the fast corner, ``clk_core`` skew 0.550 ns and insertion 2.573 ns, and
40.075 mW at the workload. Release 3.3 has had no release run and is
replaced by release 3.4.

Release 3.2
-----------

Release 3.2 repairs faults of release 3.1's function (:doc:`specification`,
Release 3.2), and the chip takes it in place of release 3.1. Its release run
``release_3_2`` (:doc:`../runs/release_3_2`) passed the sign-off under the
release bars. The project's starting utilization check failed there at 53.4%
against 52% within one point, since the repairs added cells on the fixed
outline, and nothing that the chip sees depends on that figure. Release 3.2
keeps the register map, the ID 0x514D_0002, the clocks, outline, pins, pin
order and supply straps of release 3.1, so software cannot tell
it from release 3.1 by ID. What software sees of the repairs:

.. list-table:: Release 3.2 against release 3.1 at the registers
   :header-rows: 1

   * - Case
     - Release 3.1
     - Release 3.2
   * - ``rst_sample_n`` just after the capture's completion, or around DISARM
     - the sample domain can write up to three samples over the record or after the DISARM
     - the record is kept as captured, or the capture restarts
   * - TIMING_GAIN with large shifts
     - a measurement can hold BUSY until ``rst_core_n``
     - every measurement ends, within 34,400 ``clk_core`` cycles of START
   * - records at 6.0 to 6.3 samples per symbol
     - 4% to 15% EVM
     - within the chain's bound
   * - TIMING_STEP outside 5.5 to 12.5
     - TIMING_STEP_EST reads TIMING_STEP where the loop makes no integral step
     - the loop starts from TIMING_STEP held within 5.5 to 12.5, and TIMING_STEP_EST reads that value

The hand-off views have the same names and come from run ``release_3_2``'s
database. Where the sections below give release 3.1's figures, release 3.2's
differ as this table shows.

.. list-table:: Release 3.2 against release 3.1 at the block's edge (``release_3_2`` and ``release_3_1d``)
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.2
   * - setup and hold inside the block, slow and fast corner
     - +0.043 ns, +0.050 ns
     - +0.028 ns, +0.050 ns
   * - ``clk_core`` insertion and skew, slow corner
     - 2.602 ns, 0.578 ns
     - 2.627 ns, 0.597 ns
   * - power at the workload, typical corner
     - 40.661 mW
     - 40.849 mW
   * - IR drop on VDD
     - 0.090%
     - 0.092%
   * - timing models against the block
     - none optimistic
     - none optimistic, the largest pessimism 0.009 ns
   * - spare cells
     - 651
     - 662

Release 3.1
-----------

Release 3.1 is release 3.0 signed off at every corner with the kit's own
standard-cell Liberty, revision 0.1.4, the one in
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, where release 3.0 and
every earlier release were signed off on the sign-off command's copy,
revision 0.1.3. Its release run ``release_3_1d``, one ``make release`` of
commit ``cf38ad3``, ended ``SIGNOFF PASS`` under the release bars with every
own check passing. The block runs the clocks of release 3.0 and keeps what
the chip sees of it, which is release 2.1's, so the chip takes release 3.1 in
place of 3.0 or 2.1 with no change to its floorplan, straps or software.

.. list-table:: What the chip sees of release 3.1
   :header-rows: 1

   * - Item
     - Against release 3.0
   * - outline, pins, pin places and pin order, supply straps
     - unchanged, held by ``make check-abstract`` against release 3.0's abstract, which equals release 2.0's (``runs/abstract_2_0.txt``)
   * - register map, ID 0x514D_0002 and behaviour at every port
     - unchanged in every cycle, held by ``make check-port-trace`` against release 3.0, so software cannot tell release 3.1 from 3.0 or 2.1
   * - clocks and port budgets
     - unchanged, ``clk_core`` 135 MHz and ``clk_axi`` 67.5 MHz
   * - standard-cell Liberty of the sign-off and of the timing models
     - revision 0.1.4 at the slow, typical and fast corners, in place of 0.1.3
   * - base layers, cells and clock tree
     - new
   * - views and timing models
     - new, from run ``release_3_1d``'s database (``build/flow/12_eco.odb``), with the same file names (Hand-off views, Timing models)
   * - power at the workload
     - 40.66 mW at 135 MHz on the typical corner (Power)
   * - spare cells
     - 651, placed anew (Spare cells)

The inner changes are the specification's (:doc:`specification`, Release 3.1).
None of them changes a latency or a port. The last ECO stage clocks a few
registers of the equalizer, the interpolator and the matched filter later on
purpose, which stays inside the block and within its skew limit. The reset
ports' bound inside the block now ends at the registers and clock gates, and
the timing models are sampled more finely between their table points.

.. list-table:: Release 3.1 against release 3.0 (``release_3_1d`` and ``release_3_0``, ``signoff run`` and ``make backend-checks``)
   :header-rows: 1

   * - Figure
     - Release 3.0, revision 0.1.3
     - Release 3.1, revision 0.1.4
   * - worst setup slack, slow corner, ``func``
     - +0.012 ns
     - +0.043 ns
   * - worst hold slack, fast corner
     - +0.068 ns
     - +0.050 ns
   * - ``clk_core`` insertion delay, slow corner
     - 2.593 ns
     - 2.602 ns
   * - skew ``clk_core``, ``clk_axi``, ``clk_sample``, slow corner
     - 0.475, 0.279, 0.359 ns
     - 0.578, 0.223, 0.273 ns
   * - power at the workload, typical corner
     - 39.96 mW
     - 40.66 mW
   * - static IR drop
     - 0.147%
     - 0.090%
   * - cells in synthesis (``synth_cells``)
     - 69,136
     - 69,212
   * - spare cells
     - 651
     - 651

On revision 0.1.3 release 3.1's database reads +0.070 ns of setup at the slow
corner and +0.066 ns of hold at the fast one (``make review-timing``), so a
chip that still times its own cells with 0.1.3 sees more margin than the
block's sign-off.

Release 3.0
-----------

Release 3.0 runs ``clk_core`` at 135 MHz (7.407 ns) and ``clk_axi``, still
``clk_core`` divided by two, at 67.5 MHz (14.814 ns). ``clk_sample`` stays at
61.44 MHz and scan shift at 25 MHz. The block is built anew from its RTL, so
its cells, netlist, parasitics, clock tree and base layers are new, and what
the chip sees of release 2.1 stays as it was. The chip takes it with the same
floorplan, straps and software.

.. list-table:: What the chip sees of release 3.0
   :header-rows: 1

   * - Item
     - Against release 2.1
   * - outline, pins, pin places and pin order
     - unchanged, held by ``make check-abstract``
   * - supply straps on TopMetal1
     - unchanged, held by ``make check-abstract``
   * - register map and ID (0x514D_0002)
     - unchanged, so software cannot tell release 3.0 from release 2.1 and needs no change
   * - behaviour at every port
     - unchanged in every cycle, held by ``make check-port-trace``
   * - core and AXI clocks
     - 135 MHz and 67.5 MHz, in place of 117.5 MHz and 58.75 MHz
   * - a measurement of four passes
     - 16,428 cycles as before, 121.7 us in place of 139.8 us
   * - port budgets
     - the requirements' figures in ns, unchanged, against the shorter periods
   * - base layers, cells and clock tree
     - new
   * - views and timing models
     - new, at the new clocks (Hand-off views, Timing models)
   * - power at the workload
     - 39.96 mW at 135 MHz (Power)
   * - spare cells
     - 651, placed anew (Spare cells)

The inner changes are the specification's (:doc:`specification`, Release 3.0).
The capture banks' read takes two core cycles into the bank registers, which
the constraints give as a multicycle path inside the block. Nothing of it
crosses the block's edge, and the chip needs no exception for it. An at-speed
scan test of the banks, which the chip does not run today, would need the same
two-cycle path.

.. list-table:: Release 3.0 against release 2.1 (``release_3_0`` and ``release_2_1``, ``signoff run`` and ``make backend-checks``)
   :header-rows: 1

   * - Figure
     - Release 2.1, 8.51 ns
     - Release 3.0, 7.407 ns
   * - worst setup slack, slow corner, ``func``
     - +0.147 ns
     - +0.012 ns
   * - worst hold slack, fast corner
     - +0.056 ns
     - +0.068 ns
   * - ``clk_core`` insertion delay, slow corner
     - 2.621 ns
     - 2.593 ns
   * - skew ``clk_core``, ``clk_axi``, ``clk_sample``, slow corner
     - 0.454, 0.244, 0.422 ns
     - 0.475, 0.279, 0.359 ns
   * - power at the workload, typical corner
     - 34.88 mW
     - 39.96 mW
   * - static IR drop
     - 0.192%
     - 0.147% (1.77 mV)
   * - cells in synthesis (``synth_cells``)
     - 64,684
     - 69,136
   * - spare cells
     - 600
     - 651

Release 2.1
-----------

Release 2.1 changes two things of function and nothing else. ID reads
0x514D_0002, and a measurement that stores no symbol fails a limit that is not
0 (:doc:`interface`, Registers and EVM limit test). Software finds release 2.1
by ID, which reads 0x514D_0001 in releases 1.0, 1.1 and 2.0. It tells release
1.1 and later from release 1.0 by EVM_LIMIT, as before.

The change is an ECO on release 2.0's signed-off routed database, which
``make base`` rebuilds from release 2.0's commit. Eighteen of the spare cells
that release 2.0 placed take the patch's logic, their inputs move from their
own tie cells to the logic, and three pins of release 2.0's cells move to the
patch's outputs. No cell is added, removed, moved or resized, and filler, tap
and tie cells stay. Only the changed nets are routed again, with the clock
nets that carry a non-default rule, which the detailed router would otherwise
cut (:doc:`design_review`, row M1). The sign-off holds base layers,
placement, pins, pin order, outline, ports, clock tree, TopMetal1 and TopVia1
to release 2.0's database (``frozen``), and the four cell counts to 0.

.. list-table:: Masks of release 2.1 against release 2.0 (``make check-masks`` in ``release_2_1``)
   :header-rows: 1

   * - Masks
     - Against release 2.0
   * - base layers (active, poly, implants, wells, contact and every other layer below Metal1)
     - unchanged
   * - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
     - changed
   * - TopVia1, TopMetal1 (supply straps), and the pin and text layers
     - unchanged

Every routing mask below the supply straps changes. The patch's own nets
need Via1 to Metal3 at least, those over 100 um run on Metal4 and Metal5 to
keep within the antenna rule without a diode, the clock nets routed again lie
on Metal4 and Metal5, and the router's pin-access patches touch Metal1 by
less than 1 um2. A change on fewer masks would need the clock nets' kept wires
to survive the detailed router (:doc:`../runs/eco_2_1`).

``scripts/compare_masks.py`` compares the two GDS files layer by layer by a
tiled XOR and fails on a change to any base layer, to TopMetal1 or TopVia1,
or on a layer present in one file only. A cell moved by one site makes it fail
(``tests/faults/move_base_cell.py``).

.. list-table:: Spare cells that release 2.1 uses (``build/flow/reports/spare_map.txt``)
   :header-rows: 1

   * - Gate
     - Spare
     - Place (um)
     - Function
   * - ``id_word_low``
     - ``spare_carrier_loop_nor3_0`` (sg13g2_nor3_1)
     - 1385.5, 92.6
     - read address bits 0 to 2 all 0
   * - ``id_word_middle``
     - ``spare_axil_registers_nor3_0`` (sg13g2_nor3_1)
     - 1233.8, 277.8
     - read address bits 3 to 5 all 0
   * - ``id_word_high``
     - ``spare_timing_recovery_nor3_0`` (sg13g2_nor3_1)
     - 982.3, 35.9
     - read address bits 6 to 8 all 0
   * - ``id_word_top``
     - ``spare_axil_registers_nor2_0`` (sg13g2_nor2_1)
     - 1282.6, 85.0
     - read address bit 9 at 0 and the address aligned
   * - ``id_miss_low``
     - ``spare_carrier_loop_nand2_1`` (sg13g2_nand2_1)
     - 1434.2, 134.2
     - not word 0, from bits 0 to 5
   * - ``id_miss_high``
     - ``spare_axil_registers_nand2_0`` (sg13g2_nand2_1)
     - 1231.2, 58.6
     - not word 0, from bits 6 to 9 and the alignment
   * - ``id_bit0_inverted``
     - ``spare_axil_registers_oai_0`` (sg13g2_o21ai_1)
     - 1233.8, 138.0
     - read data bit 0 with ID cleared, inverted
   * - ``id_bit0``
     - ``spare_pass_sequencer_inv_0`` (sg13g2_inv_2)
     - 1283.0, 141.8
     - read data bit 0 into the read data register
   * - ``id_bit1_inverted``
     - ``spare_axil_registers_inv_0`` (sg13g2_inv_2)
     - 1139.5, 35.9
     - read data bit 1 of release 2.0, inverted
   * - ``id_bit1``
     - ``spare_pass_sequencer_oai_0`` (sg13g2_o21ai_1)
     - 1182.0, 334.5
     - read data bit 1 with ID set, into the read data register
   * - ``count_low``
     - ``spare_lsq_fitter_nor3_4`` (sg13g2_nor3_1)
     - 2232.2, 587.8
     - symbol count bits 0 to 2 all 0
   * - ``count_middle``
     - ``spare_lms_equalizer_nor3_4`` (sg13g2_nor3_1)
     - 2079.6, 780.6
     - symbol count bits 3 to 5 all 0
   * - ``count_high``
     - ``spare_grid_nor3_4`` (sg13g2_nor3_1)
     - 2385.8, 584.0
     - symbol count bits 6 to 8 all 0
   * - ``count_low_bits``
     - ``spare_lsq_fitter_nand3_4`` (sg13g2_nand3_1)
     - 2340.2, 587.8
     - a symbol count bit from 0 to 8 set
   * - ``count_zero``
     - ``spare_lsq_fitter_nor2_8`` (sg13g2_nor2_1)
     - 2187.4, 538.6
     - no symbol stored
   * - ``count_zero_buffered``
     - ``spare_lsq_fitter_buf_7`` (sg13g2_buf_2)
     - 2133.4, 497.1
     - drives the 1.2 mm net to the limit test
   * - ``evm_over``
     - ``spare_lsq_fitter_inv_3`` (sg13g2_inv_2)
     - 1284.5, 187.1
     - EVM over the limit
   * - ``limit_pass``
     - ``spare_capture_read_nor2_0`` (sg13g2_nor2_1)
     - 1286.9, 376.1
     - a symbol stored and the EVM within the limit, into the comparison

.. list-table:: Spare cells left for the next change, by kind
   :header-rows: 1

   * - Kind
     - Cell
     - Placed in release 2.0
     - Used by release 2.1
     - Left
   * - inverter
     - ``sg13g2_inv_2``
     - 115
     - 3
     - 112
   * - NAND2
     - ``sg13g2_nand2_1``
     - 76
     - 2
     - 74
   * - NAND3
     - ``sg13g2_nand3_1``
     - 36
     - 1
     - 35
   * - NOR2
     - ``sg13g2_nor2_1``
     - 75
     - 3
     - 72
   * - NOR3
     - ``sg13g2_nor3_1``
     - 36
     - 6
     - 30
   * - AOI21
     - ``sg13g2_a21oi_1``
     - 39
     - 0
     - 39
   * - OAI21
     - ``sg13g2_o21ai_1``
     - 38
     - 2
     - 36
   * - MUX2
     - ``sg13g2_mux2_1``
     - 38
     - 0
     - 38
   * - buffer
     - ``sg13g2_buf_2``
     - 75
     - 1
     - 74
   * - scan flip-flop
     - ``sg13g2_sdfrbpq_1``
     - 72
     - 0
     - 72

The change needs no flip-flop. A spare flip-flop that a later ECO uses must
join a scan chain, which changes that chain's order and the chip's test
patterns. A spare cell keeps its own tie cells when it is used, and a tie
whose loads have all moved keeps its net with no load.

.. list-table:: Release 2.1 against release 2.0 (``release_2_1`` and ``release_2_0``, ``signoff run`` and ``make backend-checks``)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - worst setup slack, slow corner, ``func``
     - +0.147 ns
     - +0.147 ns
   * - worst hold slack, fast corner
     - +0.056 ns
     - +0.056 ns
   * - ``clk_core`` insertion delay, slow corner
     - 2.619 ns
     - 2.621 ns
   * - skew ``clk_core``, ``clk_axi``, ``clk_sample``, slow corner
     - 0.452, 0.242, 0.423 ns
     - 0.454, 0.244, 0.422 ns
   * - power at the workload, typical corner
     - 34.88 mW
     - 34.88 mW
   * - static IR drop
     - 0.192%
     - 0.192%
   * - cells in synthesis (``synth_cells``)
     - 64,528
     - 64,684, none of them added to the layout
   * - spare cells used
     - none
     - 18 of 600
   * - nets routed again against release 2.0 (``nets_rerouted``)
     - n/a
     - 76


Release 2.0
-----------

Release 2.0 lowers the block's power at the workload. Its RTL stops the clocks
of six datapath units while their work does not count, loads the held copies
of the configuration only after a write or a reset, and holds release 1.1's
EVM limit test in the RTL itself (:doc:`specification`, Power). The whole flow
builds it from that RTL, from synthesis to the clock ECO, rather than as an
ECO on release 1.1's database. Its cells, netlist, parasitics and clock tree
are therefore new, and only what the chip sees of the block stays as it was.

.. list-table:: What the chip sees of release 2.0
   :header-rows: 1

   * - Item
     - Against release 1.1
   * - outline, pins, pin places and pin order
     - unchanged, held by ``make check-abstract``
   * - supply straps
     - unchanged, held by ``make check-abstract``
   * - register map and ID
     - unchanged
   * - behaviour at every port
     - unchanged in every cycle, held by ``make check-port-trace``
   * - power at the workload
     - lower, from the unit clock gates (Power)
   * - SRAM power
     - counted in full
   * - spare cells
     - new, for metal-only changes (Spare cells)
   * - timing models
     - tables over the input transition and the load, with the arcs of both modes (Timing models)
   * - checks
     - ``make check-abstract``, ``make check-port-trace``, ``make compare-models`` in both modes, ``make review-timing`` with both Liberty revisions

Software cannot tell release 2.0 from release 1.1, since ID and every other
register read the same. Release 2.0's run compared every output port in every
cycle of every bench test with release 1.1's RTL. ``make check-port-trace``
now compares release 2.1's RTL with release 2.0's (commit ``d051faf``) in the
same way, and accepts only the ID's read data and the limit bits of a
measurement that stores no symbol (:doc:`testbench`). A unit gate that misses
the launch of a measurement makes the traces differ
(``tests/faults/gate_misses_launch.patch``).

Release 1.1's sign-off figure for the nine SRAMs was about 2.8 mW too low,
because the timer weighs a Liberty condition by the product of its pins'
duties, and release 1.1's wrappers drove a macro's select and its enable from
one net (:doc:`../runs/power_1_1`). Release 2.0's wrappers start each access
from the select alone, so every access counts in full, and the macros behave as
before.

``make check-abstract`` shows the drop-in. It writes a normalised summary of
the LEF abstract (``scripts/abstract_summary.py``) and compares the outline,
the 201 pins (the 199 signal pins with every port rectangle, and VDD and VSS)
and the 66 supply strap rectangles with release 2.0's summary,
``runs/abstract_2_0.txt``, which the same script generated from release 2.0's
abstract and which equals release 1.1's (``runs/abstract_1_1.txt``). A pin moved by one track fails the check. Obstructions follow the
routing inside the block, so they differ and are not compared, and neither are
the pins' antenna areas.

.. list-table:: Release 2.0 against release 1.1 (``release_2_0`` and ``release_1_1``, ``signoff run`` and ``make backend-checks``)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - worst setup slack, slow corner, ``func``
     - +0.213 ns
     - +0.147 ns
   * - worst hold slack, fast corner
     - +0.063 ns
     - +0.056 ns
   * - ``clk_core`` insertion delay, slow corner
     - 2.678 ns
     - 2.619 ns
   * - skew ``clk_core``, ``clk_axi``, ``clk_sample``, slow corner
     - 0.539, 0.375, 0.247 ns
     - 0.452, 0.242, 0.423 ns
   * - power at the workload, typical corner
     - 57.70 mW
     - 34.88 mW
   * - static IR drop, VDD and VSS
     - 0.474%, 0.073%
     - 0.192% on the sign-off's check (2.30 mV)
   * - cells in synthesis (``synth_cells``)
     - 64,286
     - 64,528
   * - spare cells
     - none
     - 600

The sections after Release 1.1 describe the block as release 3.0 hands it
over. Its floorplan, pins, supply grid, resets, scan and keep-out are release
2.0's, and a table that gives figures of an earlier release names its run.
Release 3.0's own figures are in the table Release 3.0 against release 2.1.

Release 1.1
-----------

Release 1.1 added the EVM limit test of :doc:`interface` (EVM limit test) to
release 1.0. It brought the register EVM_LIMIT at 0x124, bit 6 of STATUS
(OVER_LIMIT), and bit 4 of IRQ_STATUS and IRQ_ENABLE as a new source of
``irq``. It was built as an ECO on release 1.0's routed database that kept its
ports, pins, outline and supply straps. Run ``release_1_1`` made it from commit
``8da04cb``, and its sign-off under the release bars ended ``SIGNOFF PASS``.
Software finds release 1.1 and later by EVM_LIMIT, which answers OKAY where
release 1.0 answers SLVERR. ID is the same in all three releases.

Releases 1.0, 1.1 and 2.0 are rebuilt from their commits. ``make release-1.0``
extracts commit ``9e43e0e`` into ``build/releases/1.0`` and runs its ``make
release`` there. ``make release-1.1`` extracts commit ``a22463a``, whose
scripts and configuration are those of ``8da04cb``, into
``build/releases/1.1`` and runs its ``make release-evm-limit``. ``make
release-2.0`` extracts commit ``d051faf`` into ``build/releases/2.0`` and runs
its ``make release``. ``make base``, which release 2.1 starts from, extracts
the same commit into ``build/base`` and builds only its database and GDS. Each release
builds in an empty build folder of its own, writes its views there, and needs a
clone with the full history. The sign-off's lock check finds no locked limits
beside an extracted tree and does not apply there, as in the release runs
themselves, so each release is judged against the limits committed with it.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` from the final
database, in release 3.1 the clock ECO stage's (``build/flow/12_eco.odb``). The
files have the same names as in every release since 2.0, and the chip replaces
all of them.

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
     - late timing model at each corner, for setup, in tables over the input transition and the load, with VDD and VSS as supply pins (Timing models)
   * - ``qam_analyzer_{slow,typ,fast}_early.lib``
     - early timing model at each corner, for hold, in the same tables (Timing models)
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

.. list-table:: Pin sides, releases 1.1 and 2.0 (``flow/pin_order.tcl``, ``make check-abstract``)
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
database. It lists the signal ports edge by edge, counter-clockwise from the
south-west corner, with positions counted west to east on the south edge and
south to north on the east and west edges. Release 2.0's file gives release
1.1's order, since ``make check-abstract`` holds the shape of every pin by its
name.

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
judge the wire it joins to each pin. The block's own metal on the port net
(``ANTENNAPARTIALMETALAREA``) is not given. The areas follow the cells that
each port reaches in release 2.0's own layout, so the chip takes them from
release 2.0's abstract. The block's parasitics contain only its own wires, so
coupling from the chip's TopMetal1 and TopMetal2 wires over the block is in
none of the block's figures.

Power
-----

The block has one supply, VDD, and one ground, VSS. The SRAMs' periphery and
array supplies run from VDD inside the block. The supply pins are the
TopMetal1 straps that ``flow/power.tcl`` draws, upright and the full height of
the block, alternating VSS and VDD.

.. list-table:: Supply pins, releases 1.1 and 2.0 (abstract, ``make check-abstract``)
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
crossings counts against the chip's share below. That drop is small. A strap
of 1,687.1 um by 4.0 um of TopMetal1, at 0.021 ohm per square as the sign-off
IR check takes it, has 8.86 ohm. With release 1.1's 48.1 mA shared evenly by
33 straps, each carries 1.46 mA drawn along its length. If the chip joined
each strap only at the block's north and south edges, the drop at mid-height
would be 1.46 mA x 8.86 ohm / 8, about 1.6 mV (0.13%). The drop scales with
the block's current.

The block's power is taken at the sustained workload, bench run
``test=workload`` (three captures and measurements of four passes each,
693.7 us simulated), in ``func`` at the typical corner (1.20 V, 25 C), on the
routed netlist and its parasitics. The specification's target there is
45.0 mW. Release 2.0's total is in the table Release 2.0 against release 1.1.
Release 2.0 stops the clocks of the interpolator, matched filter, timing
recovery and carrier loop outside the passes, that of the equalizer outside
the launch and passes 3 and 4, and that of the fitter outside the launch and
the fit. The specification gives these clocks and the budget of each unit
under Power. The SRAM row of release 2.0 counts every access, which release
1.1's did not (Release 2.0).

.. list-table:: Power at the workload by group, typical corner (``signoff run``, check ``power``), mW
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 2.0
   * - clock network
     - 16.42
     - 7.40
   * - registers
     - 24.29
     - 14.00
   * - logic
     - 16.66
     - 9.72
   * - SRAMs
     - 0.32
     - 3.76

The activity comes from a simulation without cell delays, so glitch power is
left out. Power at the slow and fast corners was not measured.

The specification limits the static IR drop to 3% per rail over the whole
supply path. Drops in the block and in the chip's grid add, so the chip's grid,
from its supply to the block's straps, may add at most 3% less the block's own
drop, which the table Release 2.0 against release 1.1 gives for each rail.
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
clocks are timed as synchronous paths over it. A later ``clk_axi`` takes from
the hold of the paths from ``clk_core`` to ``clk_axi``, and an earlier one from
the hold of the paths back, so the chip must hold the divider's lag inside the
window. ``clk_sample`` is asynchronous to both.

.. list-table:: Hold between ``clk_core`` and ``clk_axi``, fast corner, ``release_2_0`` (``make review-timing``, the smaller figure of the two Liberty revisions)
   :header-rows: 1

   * - Paths
     - Taken from by
     - Worst hold slack
   * - ``clk_core`` to ``clk_axi``
     - a later ``clk_axi``
     - +0.075 ns
   * - ``clk_axi`` to ``clk_core``
     - an earlier ``clk_axi``
     - +0.194 ns

Six unit clock gates stop the clocks of the datapath units. Each is an
``sg13g2_slgcp_1`` of the ``clock_gate`` wrapper at the top level, at the root
of its unit's subtree of ``clk_core``. The gates that synthesis infers inside a
unit sit below its unit gate, so those registers are clocked through two
gates in series. Reset opens every unit gate, and ``scan_en`` opens every gate
while shifting. The gates lie inside the block, so the chip sees them only
through the insertion delay and skew below.

The chip balances its own clock tree to the block's. Each timing model
carries each tree's insertion delay from the port as its minimum and maximum
clock tree path (Timing models). The table Release 2.0 against release 1.1
gives the latest ``clk_core`` sink at the slow corner with the 5% late derate,
which the specification bounds at 2.7 ns, and the skew within each domain,
which it bounds at 0.6 ns. ``make backend-checks`` (check
``check-clock-tree``) gives both at every corner in both modes.

The port budgets below count from the mean clock arrival at the block's
registers, midway between early and late, with the derates and, for
``clk_axi``, its source latency. The sign-off's clocks check gives that mean
for each clock at each corner in the sign-off report of ``release_2_0``
(``build/signoff/qam_analyzer/report.json``). The resolved constraints of each
corner name the register clock pin to which each budget refers.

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
order. The chip applies ``rst_sample_n`` with ``clk_sample`` running after
power-up, before software's first ARM, since until then ARM can be accepted or
refused by the sample domain's power-up state. Inside the block each port reaches every reset pin of its domain within
one core period (7.407 ns, ignoring clock latency), and the block's sign-off
checks that bound. The bound ends at the registers and clock gates, so the
antenna diodes on a reset tree are no endpoints of it. In ``scan_mode`` the synchronizers are bypassed and the
ports drive the flops' resets directly, so the ports must stay high while the
chains shift.

Port budgets
------------

The constraints are release 1.1's, so the budgets are too. Each input was
timed with an ``sg13g2_buf_4`` driving it and each output into a load of
20 fF, clocks included. The chip's driver at each input must give a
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
budget. ``make review-timing`` lists the worst setup and hold at the
AXI4-Lite inputs and outputs at each corner that it times.

Scan and memory test
--------------------

Every flop of the block but the spare flops is a scan flop on one of eight
chains, stitched by location after placement (``flow/scan_stitch.tcl``). No
chain changes clock. The spare flops have their clocks tied low and lie in no
chain (Spare cells).

.. list-table:: Scan chains, ``release_2_0`` (``build/flow/chains.txt``)
   :header-rows: 1

   * - Chain
     - Clock
     - Input and output
     - Length
   * - 0 to 5
     - ``clk_core``
     - ``scan_in[0:5]``, ``scan_out[0:5]``
     - 1,200 for chains 1, 3 and 5, 1,199 for the others
   * - 6
     - ``clk_axi``
     - ``scan_in[6]``, ``scan_out[6]``
     - 446
   * - 7
     - ``clk_sample``
     - ``scan_in[7]``, ``scan_out[7]``
     - 93

While shifting, ``scan_mode`` and ``scan_en`` are held at 1 and every clock
runs at 40 ns (25 MHz), so a chain loads in as many cycles as it holds
registers. ``scan_en`` selects the scan input of every flop and is the test
enable of every clock gate, the six unit gates included, so that every gate
passes the clock while shifting. ``scan_mode`` bypasses the reset
synchronizers. ``make backend-checks`` flushes every chain of the final
netlist in simulation (check ``check-scan-shift``).

The constraints have a functional and a shift mode only. Capture with
``scan_mode`` at 1 and ``scan_en`` at 0 was not timed as a mode of its own.
``scan_en`` is constant in both modes, so its delay across the block was not
measured, and the test program changes it with the clocks stopped.

The SRAMs have no test access from the chip. The wrappers
(``rtl/sram_2p_512x32.sv`` and ``rtl/sram_1p_512x32.sv``) tie the macros' test
and BIST inputs as below, and the block has no memory test port.

.. list-table:: SRAM test and enable pins tied in the wrappers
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
   * - ``A_WEN`` and ``B_REN`` of the two-port banks
     - 1, so that each port's select alone starts its write or read
   * - ``A_REN`` of the two-port banks, ``B_WEN``, ``B_DIN``
     - 0, since port A only writes and port B only reads

What the chip owns
------------------

The block's GDS has no metal fill. The chip fills the block's area on every
layer to the kit's density rules, and the block's density was not checked.
Fill adds capacitance that the block's parasitics do not hold, while the
block's worst setup and hold slacks (Release 2.0) are fractions of a
nanosecond. The chip must therefore time the block again, flat with its
netlist, after fill.

TopMetal2 over the block belongs to the chip, and ``make backend-checks``
checks that the block's GDS has no TopMetal2 shape (check
``check-topmetal2``). Every TopMetal2 line that the chip draws over the block,
power straps and rings included, must keep the kit's TM2.bR rule. Two
TopMetal2 lines of which one is wider than 5 um, and which run side by side
for more than 50 um, need 5 um between them. The block's runs did not check
this rule, since the block has no TopMetal2.

The sign-off's DRC runs the kit's main deck (590 rules) without its extra rule
sets and without the density rules, as for a release of over 10,000 cells. On
``route_3`` the extra sets 1, 2, 3 and 5 found no marker, and sets 0 (wells,
active, gate and fill rules) and 4 (latch-up) were stopped after more than
150 minutes. The chip's full DRC is thus the first to run sets 0 and 4 and the
density rules over the block. The SRAM macros are the kit's, and DRC and LVS
treat them as black boxes.

Spare cells
-----------

The placement stage adds spare cells after global placement and repair
(``flow/spare_cells.tcl``, called from ``flow/place.tcl``), so that a later
change of function can be made in metal only. It plans one spare for every
hundred standard cells of the synthesized netlist. A fifth of them go on an
even grid over the standard-cell area, into bins of 50 um that hold at least
20 cells, and the rest into unit groups, in proportion to each unit's cells and
spread as those cells are. Each group takes the kinds in a fixed order, so
that a small group is still a mix. Detailed placement then legalizes them with
the other cells.

On release 3.1's netlist, with 65,224 synthesized cells, the stage placed 651
spares (run ``release_3_1d``), as it did on release 3.0's, 130 of them on the
grid and the rest in unit groups (run ``release_3_0``).
On release 2.0's netlist, with 60,016 synthesized cells, the stage placed the
600 spares below (run ``release_2_0``, ``build/flow/reports/spare_cells.txt``).
On release 1.0's netlist legalization moved them by 2.5 um on average and by
21.9 um at most, and the spares with their ties added 13,945 um2 of cell area.
The group ``carrier_clock_gate`` is the one spare that the unit gate of the
carrier loop, whose instance name starts with ``u_``, drew as a unit of its
own.

.. list-table:: Spare cells by kind, ``release_2_0``
   :header-rows: 1

   * - Kind in the name
     - Cell
     - Count
   * - ``inv``
     - ``sg13g2_inv_2``
     - 115
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 76
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 75
   * - ``buf``
     - ``sg13g2_buf_2``
     - 75
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 72
   * - ``aoi``
     - ``sg13g2_a21oi_1``
     - 39
   * - ``oai``
     - ``sg13g2_o21ai_1``
     - 38
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 38
   * - ``nand3``
     - ``sg13g2_nand3_1``
     - 36
   * - ``nor3``
     - ``sg13g2_nor3_1``
     - 36
   * - all kinds
     -
     - 600

.. list-table:: Spare cells by group, ``release_2_0``
   :header-rows: 1

   * - Group
     - Spares
   * - ``lms_equalizer``
     - 129
   * - ``matched_filter``
     - 80
   * - ``lsq_fitter``
     - 78
   * - ``farrow_interpolator``
     - 50
   * - ``timing_recovery``
     - 49
   * - ``carrier_loop``
     - 47
   * - ``axil_registers``, ``capture_read``
     - 16 each
   * - ``pass_sequencer``
     - 8
   * - ``symbol_store``
     - 5
   * - ``capture_write``, ``carrier_clock_gate``
     - 1 each
   * - ``grid``
     - 120

A spare is named ``spare_UNIT_KIND_N``, where UNIT is the unit's instance name
without ``u_``, or ``grid`` for a spare of the grid, KIND is the kind in the
table above, and N counts from 0 within the group and kind, as in
``spare_lms_equalizer_flop_0``. Each spare has tie cells of its own, so that
using one changes no other. ``tie_low_SPARE`` (``sg13g2_tielo``) drives the
net ``SPARE_low``, which holds every input of the spare low but a flop's
``RESET_B``, which ``tie_high_SPARE`` (``sg13g2_tiehi``) holds high on the net
``SPARE_high``. A spare flop thus has ``CLK``, ``D``, ``SCD`` and ``SCE`` low,
never clocks, and lies in no scan chain. The spares, their ties and their tie
nets carry ``dont_touch``, so that no repair of the flow resizes, buffers or
removes them.

A metal-only ECO clears ``dont_touch`` on each spare that it uses and on that
spare's tie nets, since the database refuses to change a connection of either
while it is set. It moves the inputs that the change needs from the tie nets
to the change's nets, connects the spare's output, and routes the nets that
it touched on Metal1 to Metal5 and Via1 to Via4. The clock nets with a
non-default rule are routed again with them, since the detailed router cuts
their kept wires (:doc:`design_review`, row M1). It moves, adds and removes no
cell. The ECO's sign-off configuration holds it to that. It keeps
the base layers, placement, ports, pins, pin order and outline against the
released database, and keeps the layers TopMetal1 and TopVia1, which carry the
supply straps and no signal.

::

   [frozen]
   start = "$base/12_eco.odb"
   keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
   layers = ["TopMetal1", "TopVia1"]

Release 2.1's configuration (``signoff/qam_analyzer.toml``) holds this, with
``$base`` at the rebuilt release 2.0 (``build/base/build/flow``), and bounds
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0.
A change that clocks a spare flop adds a sink to the clock tree, so a
configuration that keeps ``clock_tree`` names each such flop under
``except``.

Timing models
-------------

``flow/timing_model.tcl`` writes two Liberty models per corner from the
routed block and its extracted parasitics, one session a corner. The late
model serves setup analysis and the early model hold analysis.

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
for hold. Neither model alone serves both, since each holds one side of the
clock-to-output delays.

The models hold the block's own figures. ``flow/port_timing.tcl`` times the
routed netlist at every port, in ``func`` and in ``shift`` in sessions of
their own, with the SDC's 5% early and late derates on cells and nets,
propagated clocks, zero port delays against the port's clock, no source
latency and no clock uncertainty. Each clock port keeps the transition that
the SDC's driving cell gives it, and each data input is driven with the
transition of the table point. Every figure is timed at each table point and
at a quarter, a half and three quarters of the way to the next. At each point
the model takes the worse figure of the two modes and moves it out, on the
pessimistic side, by twice the largest bulge of the block's figure between the
points and by a margin of 2 ps. Sampled at the midpoint alone, the early
model of ``sym_tdata[7]`` at the fast corner read 2 ps optimistic at 0.2 pF,
where its output buffer's own table turns.

.. list-table:: Tables in the models
   :header-rows: 1

   * - Figure
     - Model
     - Over
   * - setup and hold at each input, against the port's clock
     - both, the same
     - transition at the pin, 0.01, 0.03, 0.1, 0.3, 0.6 and 1.0 ns
   * - latest clock-to-output delay, with the 5% late derate, and slowest output transition
     - late
     - load beyond the pin's own capacitance, 0.002, 0.01, 0.04, 0.12 and 0.3 pF
   * - earliest clock-to-output delay, with the 5% early derate, and fastest output transition
     - early
     - the same loads
   * - setup of the reset ports, the 7.407 ns bound from each port to every reset pin of its domain, against the port's own clock
     - both
     - transition at the pin
   * - minimum and maximum clock tree path, from ``write_timing_model``
     - both
     - no axis, without derating

Where the figures of the two modes at a port lie within that margin of each
other, one arc serves both. Otherwise each mode has an arc of its own,
conditioned on ``scan_mode``. The reset ports' setup arcs are such a pair,
since ``scan_mode`` joins each reset port to every reset pin of its domain in
``shift``. The chip therefore holds ``scan_mode`` constant in its analysis, at
0 for functional timing and at 1 for shift, so that the timer takes the arcs
of that mode.
The models leave out the input driver, the source latency of ``clk_axi`` and
the clock uncertainty, which the chip gives again. The clock tree paths count
the SDC's driving cell at the clock port, an ``sg13g2_buf_4`` of about
0.02 ns. The models rest on the kit's SRAM Liberty at each corner, which is
characterised at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -55 C). The standard cells' fast corner is at -40 C.

The models have no axis for the clock's transition. Their figures hold for
the clock edge that the SDC's driving cell gives at each clock port, and a
clock edge slowed from ideal to 0.15 ns moves them by 50 to 85 ps. The chip
must therefore deliver each clock with an edge no slower than that cell's, or
count the difference itself. A model cannot express the checks that stay
inside the block, which are the register paths, the crossings between
``clk_sample`` and ``clk_core`` and the timing of ``scan_en``. The reset
ports' setup arcs bound the release of reset only as a synchronous check.

``make compare-models`` (``scripts/compare_timing_model.tcl``) times the
routed block and both models at every port, in both modes at every corner, at
input transitions of 0.05, 0.2 and 0.5 ns and at loads of 0.005, 0.02, 0.05,
0.1 and 0.2 pF, none of which is a table point. It compares setup and hold
against the less pessimistic of the two models, and the latest and earliest
clock-to-output delays against the late and the early model. It writes a table
for each mode and corner into ``reports/compare_MODE_CORNER.txt``, and fails
where a model figure is optimistic by more than 0.01 ps or where one side
times a figure that the other cannot. The reset ports have no hold check,
``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are tied, and in ``shift`` the
falling edge of ``rst_sample_n`` reaches no check, so those figures are
untimed on both sides. A model with one setup value lowered by 10 ps gave one
optimistic figure and failed. The comparison leaves out the output transition
tables. It has no point beyond 0.5 ns and 0.2 pF, so the tables above those
are not checked.

On release 1.1's database, with models written by the current script, the
comparison timed 2,942 figures a corner at 192 ports in ``func`` (660 setup,
642 hold, 820 latest and 820 earliest clock-to-output) and 2,939 in ``shift``,
and none was optimistic. The models that release 1.1 handed over, with scalar
setup and hold times at an ideal input edge, failed it with 531 optimistic
figures at the slow corner in ``func``. Their data setup times read up to
0.230 ns small, and their reset setup arcs 8.66 ns optimistic for
``rst_axi_n`` and 7.91 ns for ``rst_sample_n``.

.. list-table:: Models against the block, largest pessimism in both modes (``make compare-models``), ns
   :header-rows: 1

   * - Corner
     - Release 1.1's database
     - Release 2.0 (``release_2_0``), with optimistic figures
   * - slow
     - 0.008
     - 0.008, none
   * - typical
     - 0.007
     - 0.007, none
   * - fast
     - 0.006
     - 0.006, none

The block's source constraints, ``qam_analyzer.sdc``, place the port budgets
with procedures of the sign-off command's SDC library (``/opt/signoff/sdc.tcl``),
which is not shipped. For the chip, ``flow/timing_model.tcl`` writes the
constraints of each mode as resolved at each corner,
``qam_analyzer_{func,shift}_{slow,typ,fast}.sdc``. They name the register
clock pins inside the block to which each budget refers, so they are used with
the netlist and the SPEF of the same corner and release, for flat timing of
the block in the chip.

Liberty revisions
-----------------

The flow and the models read the kit's standard-cell Liberty in
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision 0.1.4. The
sign-off command reads its reference flow's copy of the same library,
revision 0.1.3, which gives each input pin one capacitance where 0.1.4 gives a
range, and whose delay tables differ in the last digits. ``make
review-timing`` times the final database in ``func`` with each revision at the
slow and fast corners, one session each, on the parasitics of the views. A
Liberty of another revision than the one named fails it.

.. list-table:: Worst slack with each Liberty revision (``make review-timing``), ns
   :header-rows: 1

   * - Check
     - Release 1.1, 0.1.3
     - Release 1.1, 0.1.4
     - Release 2.0, 0.1.4
   * - setup, slow corner
     - +0.213
     - +0.162
     - +0.119
   * - hold, slow corner
     - +0.147
     - +0.108
     - +0.182
   * - setup, fast corner
     - +3.500
     - +3.467
     - +3.436
   * - hold, fast corner
     - +0.063
     - +0.037
     - +0.052

Release 3.1's sign-off names the kit's files at every corner, so its
sign-off and its models use revision 0.1.4. On release 3.0's signed-off
database, revision 0.1.4 gives -0.238 ns of setup at the slow corner and
+0.050 ns of hold at the fast corner, against +0.012 ns and +0.068 ns on
revision 0.1.3 (run ``measure_3_1``). Release 3.1's database gives +0.043 ns
and +0.050 ns on revision 0.1.4, and +0.070 ns and +0.066 ns on revision 0.1.3
(run ``release_3_1d``).

On release 1.1's database the review with revision 0.1.3 gives the sign-off's
own worst setup and hold. With 0.1.4 the worst setup at the slow corner moves
from a capture bank's read (``u_bank6``'s ``B_DOUT[14]`` into
``u_capture_read``'s bank register), which keeps +0.190 ns, to a product of
the equalizer. The chip times the block with
the revision that it uses for its own cells.

Runs and estimates
------------------

.. list-table:: Sources of the figures
   :header-rows: 1

   * - Figures
     - Run or command
     - Estimate
   * - outline, pins, supply straps
     - release 2.0's abstract summary (``runs/abstract_2_0.txt``), held for release 2.1 by ``make check-abstract``
     - no
   * - behaviour at the ports
     - ``make check-port-trace``, release 2.1's RTL against commit ``d051faf``
     - no
   * - slack, power, static IR drop, cells
     - ``make release``, ``release_2_0`` (``build/signoff/qam_analyzer``), and ``make release-evm-limit``, ``release_1_1``, for release 1.1
     - power and IR drop, at the typical corner only, without glitch power and with ideal supplies over the whole strap
   * - SRAM shortfall of release 1.1
     - ``runs/power_1_1.rst``, from the sign-off of ``release_1_1``
     - yes
   * - drop along a strap, supply current
     - derived here from the power and the IR check's sheet resistance
     - yes
   * - insertion delay, skew
     - ``make backend-checks``, check ``check-clock-tree``
     - no
   * - hold between ``clk_core`` and ``clk_axi``, worst slack with each Liberty revision
     - ``make review-timing``, on release 1.1's database and in ``release_2_0``
     - no
   * - model comparison
     - ``make views`` and ``make compare-models``, on release 1.1's database and in ``release_2_0``'s build folder after the release
     - no
   * - scan chains
     - ``build/flow/chains.txt``, ``release_2_0``
     - no
   * - spare cells by kind and group
     - ``flow/spare_cells.tcl``, ``release_2_0``
     - no
   * - frozen configuration of a metal-only ECO
     - a trial rewiring of spare cells
     - no

No run covered the kit's extra DRC rule sets and density rules on a release,
the TM2.bR rule over the block, IR drop through the chip's grid,
dynamic IR drop, power at the slow and fast corners, timing of a capture mode
and of ``scan_en``, the model comparison beyond 0.5 ns and 0.2 pF, on the
output transitions and at other clock transitions, the abstract in a chip
floorplan, or a metal-only ECO on release 2.0's database. ``make
release-1.0``, ``make release-1.1`` and ``make release-3.0`` each ran once to
the end beside release 3.1's work and ended ``SIGNOFF PASS`` with the figures
of their original release runs.
