release_1_1 sign-off power (run release_1_1)
============================================

Release 1.1 draws 57.70 mW at the workload in the sign-off's power check
(bench ``test=workload``, mode ``func``, typical corner, the whole 693.7 us
run). Release 2.0 must reach 45.0 mW by clock gating in the RTL. This record
splits the sign-off's own figure by kind of cell, by clock root, by unit and
by clock gate, gives each gate's enable activity over the workload, measures
how busy each datapath unit is in each pass, and explains the SRAMs' small
share. It changes no design file.

The breakdown reads the sign-off's per-instance power table
(``power/instances.tsv`` of the sign-off run on
``signoff/qam_analyzer_evm_limit.toml``), its activity annotation
(``activity/activity.tcl``) and the routed netlist
``build/evm_limit/14_eco.v``. It traces the clock pin of every register and
macro and the input of every clock buffer back through buffers and
``sg13g2_slgcp_1`` gates (``CLK`` to ``GCLK``) to ``clk_core``, ``clk_axi``
or ``clk_sample``. Every register and macro reaches a root, and no clock net
reaches a data pin. The tables below were printed by::

   python3 scripts/power_breakdown.py --instances $SIGNOFF/power/instances.tsv \
     --netlist build/evm_limit/14_eco.v --activity $SIGNOFF/activity/activity.tcl \
     --liberty $LIB/sg13g2_stdcell_typ_1p20V_25C.lib $SIGNOFF/power/macro0.lib $SIGNOFF/power/macro1.lib
   tests/power/run_busy.sh

where ``$SIGNOFF`` is the sign-off's output folder for the configuration and
``$LIB`` the flow platform's Liberty folder that the sign-off read.

By kind
-------

The kinds add up to the sign-off's groups. Clock buffers and gates give its
16.42 mW clock network, the two register kinds its 24.29 mW, and logic and
SRAMs its 16.66 mW and 0.32 mW. The 401,041 filler rows of the table carry no
power.

=================================  =====  ===========  ============  ==========  ========  =====
kind                               cells  internal mW  switching mW  leakage mW  total mW      %
=================================  =====  ===========  ============  ==========  ========  =====
clock buffers and balancing cells   3428        8.852         7.237       0.002    16.090   27.9
clock gates                          155        0.321         0.009       0.000     0.330    0.6
gated registers                     4514        3.423         0.265       0.003     3.691    6.4
ungated registers                   3197       18.787         1.811       0.002    20.601   35.7
logic                              67270        5.857        10.797       0.009    16.662   28.9
SRAMs                                  9        0.313         0.005       0.003     0.321    0.6
total                              78573       37.552        20.125       0.019    57.696  100.0
=================================  =====  ===========  ============  ==========  ========  =====

An ungated register draws 6.4 uW on average and a gated one 0.8 uW. The
difference is the internal power of the flop's clock pin, which toggles on
every edge of an ungated flop. The 3,197 ungated registers are 41% of the
registers and draw 85% of the register power. The clock tree's 16.09 mW splits
into 5.16 mW of trunk and branches shared by several units, 1.50 mW of
buffers behind the gates, and 9.43 mW of buffers that drive ungated registers
and the macros' clock pins within one unit.

.. list-table:: By clock root
   :header-rows: 1

   * - Root
     - Clock buffers
     - Buffers (mW)
     - Gates
     - Registers
     - Gated registers
     - Registers (mW)
     - SRAM clock pins
   * - ``clk_core``
     - 3,047
     - 15.364
     - 135
     - 7,173
     - 4,087
     - 23.972
     - 9
   * - ``clk_axi``
     - 298
     - 0.237
     - 18
     - 445
     - 398
     - 0.117
     - 0
   * - ``clk_sample``
     - 83
     - 0.490
     - 2
     - 93
     - 29
     - 0.203
     - 8

By unit
-------

A register or named cell belongs to the unit of its instance name's prefix.
Synthesis leaves most logic cells unnamed, so such a cell belongs to the
nearest register, macro or named cell that its output reaches through data
pins, and reset, scan and tie cells to the unit of most of their loads. A
clock buffer belongs to the unit of the sinks below it, or to the shared tree
when they lie in more than one unit. The eight capture banks are one row, and
so are the five reset synchronizers. Clock counts buffers and gates.

=====================  =====  ========  ===============  ========  =================  ==========  ========  =======  ========
unit                   cells  clock mW  gated registers  gated mW  ungated registers  ungated mW  logic mW  SRAM mW  total mW
=====================  =====  ========  ===============  ========  =================  ==========  ========  =======  ========
u_lms_equalizer        19571     3.368              334     0.303               1169       8.382     7.545    0.000    19.598
u_matched_filter       11540     1.466              595     0.526                586       4.866     5.448    0.000    12.307
u_farrow_interpolator   8799     1.316              564     0.940                292       1.855     1.711    0.000     5.823
clock tree, shared       875     5.158                0     0.000                  0       0.000     0.000    0.000     5.158
u_timing_recovery       7275     1.253              606     0.570                295       1.420     0.591    0.000     3.835
u_lsq_fitter           10775     1.241             1078     0.373                219       1.194     0.501    0.000     3.310
u_capture_read          2138     0.589              316     0.580                 74       0.375     0.369    0.000     1.913
u_carrier_loop          8533     0.545              381     0.217                164       0.745     0.280    0.000     1.786
top level               1098     0.360                4     0.000                226       1.190     0.064    0.000     1.614
u_bank0 to u_bank7      2984     0.431                0     0.000                  0       0.000     0.108    0.281     0.820
u_capture_write          449     0.235               29     0.033                 62       0.165     0.005    0.000     0.437
u_symbol_store           628     0.106               97     0.037                 39       0.183     0.007    0.000     0.334
u_pass_sequencer         774     0.112              112     0.111                 18       0.084     0.013    0.000     0.320
u_axil_registers        2808     0.184              398     0.001                 43       0.105     0.001    0.000     0.291
u_symbol_buffer          294     0.026                0     0.000                  0       0.000     0.018    0.040     0.084
reset synchronizers       32     0.030                0     0.000                 10       0.036     0.000    0.000     0.066
=====================  =====  ========  ===============  ========  =================  ==========  ========  =======  ========

The equalizer and the matched filter draw 31.9 mW, 55% of the block, and
hold 1,755 of the 3,197 ungated registers. The 226 ungated registers at the
top level are the ``held_*`` copies of the configuration, which load on every
core edge although the configuration changes only between measurements. They
draw 1.19 mW.

Clock gates
-----------

The activity annotation gives each gate's ``GATE`` pin its duty (the fraction
of time the enable is high) and its ``GCLK`` pin its toggle rate. Pulses per
cycle are ``GCLK`` toggles over the root's toggles. The enable is a register
output that changes on clock edges, so the duty and the pulses per cycle
agree. The table lists the 15 gates with the most power behind them (their
registers, the buffers of their branch and the gate itself). The last row
covers all 155 gates, with duty and pulses weighted by registers.

=============  ==========  =====================  =========  ============  =========  =======  =========  ================  ===================
gate                 root                   unit  registers  registers mW  branch mW  gate mW  GATE duty  pulses per cycle  GCLK toggles per us
=============  ==========  =====================  =========  ============  =========  =======  =========  ================  ===================
_072050_         clk_core  u_farrow_interpolator         96         0.456      0.193    0.003      0.603             0.603               141.72
_106936_         clk_core       u_matched_filter        453         0.326      0.100    0.003      0.075             0.075                17.71
_057795_         clk_core         u_capture_read         50         0.223      0.088    0.003      0.603             0.603               141.72
_089147_         clk_core        u_lms_equalizer        232         0.198      0.063    0.003      0.075             0.075                17.68
_107236_         clk_core       u_pass_sequencer         24         0.107      0.086    0.004      0.895             0.895               210.27
_057794_         clk_core         u_capture_read         24         0.116      0.053    0.003      0.603             0.603               141.72
_072040_         clk_core  u_farrow_interpolator         22         0.064      0.057    0.003      0.603             0.603               141.73
_106935_         clk_core       u_matched_filter         74         0.079      0.025    0.003      0.075             0.075                17.70
_112887_         clk_core      u_timing_recovery         24         0.064      0.022    0.004      0.226             0.226                53.01
_097306_         clk_core           u_lsq_fitter         11         0.040      0.042    0.004      0.779             0.779               183.19
_057982_       clk_sample        u_capture_write         13         0.033      0.049    0.002      0.999             0.999               122.78
_089146_         clk_core        u_lms_equalizer         46         0.067      0.014    0.003      0.075             0.075                17.67
_097329_         clk_core           u_lsq_fitter         10         0.037      0.041    0.004      0.779             0.779               183.19
_057790_         clk_core         u_capture_read         13         0.039      0.034    0.003      0.603             0.603               141.72
_112893_         clk_core      u_timing_recovery         65         0.048      0.024    0.003      0.075             0.075                17.68
all 155 gates                                          4514         3.691      1.503    0.330      0.082             0.082
=============  ==========  =====================  =========  ============  =========  =======  =========  ================  ===================

.. list-table:: Gates by pulses per cycle
   :header-rows: 1

   * - Pulses per cycle
     - Gates
     - Registers
   * - below 0.05
     - 87
     - 2,089
   * - 0.05 to 0.25
     - 56
     - 2,144
   * - 0.25 to 0.75
     - 8
     - 223
   * - 0.75 and above
     - 4
     - 58

The existing gates work. Their 4,514 registers see 0.082 clock pulses per
cycle on average and draw 3.69 mW, with 1.50 mW of branch buffers and
0.33 mW of gates. The 45 mW goal must come from the ungated registers and
the buffers that drive them, about 30 mW together.

Busy fraction by pass
---------------------

``tests/power/run_busy.sh`` builds the locked bench ``tb/qam_analyzer_tb.sv``
and the RTL with Verilator 5.046, binds ``tests/power/busy_monitor.sv`` into
``qam_analyzer`` (``tests/power/busy_bind.sv``) and runs ``+test=workload``.
The bench passes its 32 checks in 1 s of simulation after a 3.5 minute build.
The monitor counts, on each ``clk_core`` edge, the phase that
``pass_sequencer`` is in (set-up before the first START, passes 1 to 4 by
``pass_number`` with LAUNCH in pass 1, the drain of pass 4, the fit, and idle
between measurements) and, per unit, the cycles in which its valid or slot
signals are active. The RTL is the release 2.0 base, which holds release 1.1's
EVM limit in the RTL proper and keeps its pass timing (``PASS_CYCLES``
16,428).

===================  ===========================  ======  ======  ======  ======  ======  =====  =====  =======  =====
unit                 signal                       set-up  pass 1  pass 2  pass 3  pass 4  drain    fit  between    run
===================  ===========================  ======  ======  ======  ======  ======  =====  =====  =======  =====
sequencer            core cycles                    8194   12297   12288   12288   12288    195  23547      414  81511
capture_read         read pipeline busy            0.000   1.000   1.000   1.000   1.000  0.077  0.000    0.000  0.603
capture_read         sample valid                  0.000   0.998   1.000   1.000   1.000  0.077  0.000    0.000  0.603
farrow_interpolator  samples in flight or queued   0.000   0.999   1.000   1.000   1.000  0.600  0.000    0.000  0.604
farrow_interpolator  pair valid                    0.000   0.124   0.125   0.125   0.125  0.077  0.000    0.000  0.075
matched_filter       slot active                   0.000   0.994   0.998   0.998   1.000  0.831  0.000    0.000  0.603
matched_filter       symbol valid                  0.000   0.123   0.125   0.125   0.125  0.108  0.000    0.000  0.075
timing_recovery      detector stages busy          0.000   0.986   1.000   1.000   1.000  0.969  0.000    0.000  0.603
carrier_loop         stage valid                   0.000   0.861   0.872   0.872   0.873  0.831  0.000    0.000  0.526
lms_equalizer        slot steps busy               0.000   0.983   0.997   0.997   0.999  1.000  0.001    0.000  0.602
lms_equalizer        rotated valid                 0.000   0.123   0.125   0.125   0.125  0.123  0.000    0.000  0.075
symbol_store         buffer or stream busy         0.000   0.000   0.000   0.000   0.120  0.092  0.233    0.000  0.086
symbol_store         store write                   0.000   0.000   0.000   0.000   0.120  0.092  0.000    0.000  0.018
lsq_fitter           state not idle                0.000   0.000   0.000   0.000   0.000  0.000  1.000    0.000  0.289
lsq_fitter           fit data valid                0.000   0.000   0.000   0.000   0.000  0.000  0.127    0.000  0.037
symbol buffer        read or write                 0.000   0.000   0.000   0.000   0.120  0.092  0.190    0.000  0.073
capture banks        any bank read                 0.000   0.999   1.000   1.000   1.000  0.015  0.000    0.000  0.603
pass_sequencer       busy                          0.000   1.000   1.000   1.000   1.000  1.000  1.000    0.000  0.894
axil_registers       AXI valid (core edges)        0.017   0.000   0.000   0.000   0.000  0.000  0.000    0.585  0.005
capture banks        any bank write (core edges)   0.956   0.000   0.000   0.000   0.000  0.000  0.000    0.000  0.096
===================  ===========================  ======  ======  ======  ======  ======  =====  =====  =======  =====

The run has 81,511 core cycles, as many as the sign-off's annotation counted.
Each measurement spends 16,428 cycles in its passes and 7,849 in the fit, so
the fit takes 29% of the run and the capture before the first START another
10%. The front of the datapath (capture reads, interpolator, matched filter,
timing recovery, carrier loop and equalizer) is busy in 60% of the cycles and
idle in the set-up, the fit and between measurements. Within a pass its
slots are full, but a new sample pair or symbol arrives only every eighth
cycle (valid 0.125). The fitter is busy only in the fit, where it reads a
stored symbol in 13% of its cycles and spends the rest on the sequential
solve.

SRAMs
-----

The nine macros take 0.32 mW in the sign-off. The annotation gives their
accesses over the run. Each capture bank is read on 6,144 core edges
(three measurements of four passes of 512 words, read duty 0.0754) and written
on 512 sample edges, and the symbol buffer is written 1,494 times (three times
498 symbols) and read on 4,482 edges by the fitter and the stream. The
Liberty views (the kit's typical views, whose internal power tables
``macro0.lib`` and ``macro1.lib`` keep unchanged) give a clock-edge energy of
36.01 pJ for a read (``MEN & !WEN & REN``), 42.32 pJ for a write
(``MEN & WEN & !REN``) and 0 with ``MEN`` low. The accesses times these
energies give 0.350 mW for each bank and 0.324 mW for the symbol buffer,
3.12 mW in all.

The timer weights each ``when`` condition by the product of its pins' duties,
as if the pins were independent. In the banks' wrapper ``B_MEN`` and
``B_REN`` are one net, so the read condition's weight is 0.0754 squared
instead of 0.0754, and ``A_MEN`` and ``A_WEN`` are one net on the write side.
In the symbol buffer ``A_MEN`` is the OR of the exclusive ``A_REN`` and
``A_WEN``. OpenSTA on one bank with the sign-off's pin annotation reproduces
this. It gives 34.2 uW of internal power as annotated, the sign-off's figure,
and 326.6 uW when only ``B_MEN`` is set to duty 1, which makes the weight the
read duty. The sign-off's SRAM figure is therefore low by about 2.8 mW, ten
times, and the block would draw about 60.5 mW at the workload with the
macros' accesses counted in full. The sign-off's figure is the one that the
45 mW bar is held to.

Project estimate
----------------

``scripts/power_estimate.py`` gives the workload power of a placed database
without the sign-off. It runs the bench's workload test on the synthesized
netlist (``1_synth.v``) in Verilator with cell models from the Liberty
functions and writes a SAIF file, which it keeps for the same netlist, bench
and models. ``flow/power_estimate.tcl`` then reads the database at the typical
corner (the sign-off's standard-cell Liberty and the flow's SRAM views) with
placement parasitics, puts each simulated net's activity on every pin of the
net of the same name, carries it across the buffers and inverters that later
stages added, holds tie cells' nets constant, and reports power by group, kind
and unit. It stops when fewer than 98% of the register outputs are annotated.
Verilator 5.046 fails with an internal error when it traces a net that a clock
gate drives, so those 155 nets are left out of the trace and each takes its
activity from the gate's enable (one pulse for each cycle with the enable
high). A gate below another gate, as in release 2.0, passes a pulse only when
every enable along its cascade is high, so the estimate adds one probe flop
for each such gate that toggles on those edges and takes the gate's pulses
from it. On release 2.0's netlist the probes counted 506,501 pulses over its
114 cascaded gates, the same as the gate outputs' edges in a simulation that
counted them directly. Multiplying the enables' duties instead would have
counted 35.8% fewer.

On release 1.0's databases, against release 1.1's sign-off (the ECO's 348
cells add 0.05 mW there), the estimate reads as follows.

.. list-table:: Estimate beside the sign-off (mW)
   :header-rows: 1

   * - Database
     - Clock
     - Registers
     - Combinational
     - Macros
     - Total
     - Against 57.70
   * - ``4_place.odb``, no clock tree
     - 0.51
     - 28.49
     - 16.65
     - 0.32
     - 45.96
     - -11.74
   * - ``6_cts.odb``
     - 16.41
     - 24.41
     - 16.99
     - 0.32
     - 58.12
     - +0.42
   * - ``12_eco.odb``, routed
     - 16.41
     - 24.40
     - 17.16
     - 0.32
     - 58.29
     - +0.59
   * - sign-off of release 1.1, extracted
     - 16.42
     - 24.29
     - 16.66
     - 0.32
     - 57.70
     -

From the clock tree on, the estimate is within 1% of the sign-off, and the
rest is placement parasitics against extracted ones. At placement the clock
roots are ports that drive every register directly, and a port's net carries
no driver power in the timer, so the tree's 16.1 mW is missing. The registers
read 4.1 mW more there because they still drive their loads without the
buffers that repair adds later. With each SRAM access counted, every row
gains 2.88 mW. The first run on a netlist takes about 10 minutes on four threads, half of
it to build the simulation and two minutes to run it, and a run on another
database of the same netlist about 3.5 minutes.

What was not measured
---------------------

The annotation comes from a zero-delay simulation of the netlist, so glitch
power in the logic is not in the 16.66 mW. The split of unnamed logic by unit
follows connectivity and is not exact where logic feeds several units. The
busy fractions of the AXI and sample domains are sampled on core edges only.
Scan shift power and the other benches' tests were not measured.
