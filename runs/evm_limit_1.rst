EVM limit ECO, trial
====================

Run ``evm_limit_1`` was the first trial of release 1.1's ECO, on a copy of
``release_1``'s build folder (release 1.0's database ``12_eco.odb`` and its
extracted parasitics), with the first version of ``eco/evm_limit``. It built
the functional change (``13_eco``), extracted it, ran a first version of the
hold repair (``14_eco``, margin 0.05 ns, no design repair) and the sign-off's
logic, layout and timing groups on the result, without DRC, LVS, power and the
function group. It was not a release and its database was not kept. Each of
its findings changed the ECO before ``release_1_1``.

The patched netlist gave 19 new registers and 240 gates in the copied cones
(238 after the fix below), and the functional change added 315 cells. Detailed
routing took the 446 changed nets to no violation, and one antenna round
routed 64 nets again.

Findings
--------

The equivalence check against the resynthesized patch, and the RTL
comparison, found one register whose next state differed::

   FAIL  equiv        5 of 6 items passed, 769 s
           fail registers: 1 of 7712 registers' next states differ from the synthesised netlist: u_axil_registers.irq_reg

The released ``irq`` logic takes REFUSED from the released refused event
only. A refused EVM_LIMIT write raises REFUSED through the new term
``limit_refused_event``, which the join ahead of the REFUSED flop carried, but
the join ahead of ``irq`` carried only the new OVER_LIMIT interrupt, so with
IRQ_ENABLE bit 2 set the line stayed low. The patch's ``limit_interrupt`` now
carries both, and the RTL's function is unchanged.

The electrical check found 11 pins over the fanout limit of 8, all on the
patch's nets::

   fail fanout/func/slow_1p08V_125C: 11 pins over; worst u_lsq_fitter.evm[16]_reg/Q 22 (at most 8), evm_limit_057314_/Y 16 (at most 8)

The copy leaves ABC's buffers out, and nothing buffered the new nets. The
second stage now runs design repair on the patch's nets ahead of hold repair.

The frozen clock tree listed the 19 new registers as added sinks. They are
excepted by name in the sign-off configuration, with the reason.

Before the hold repair, the new gates ahead of released flops shortened their
paths below hold at the fast corner (flow timing on the extracted layout)::

   u_axil_registers.irq_status[4]_reg/D (sg13g2_sdfrbpq_1)    1.46    1.28   -0.18 (VIOLATED)
   u_axil_registers.irq_status[2]_reg/D (sg13g2_sdfrbpq_1)    1.45    1.33   -0.13 (VIOLATED)
   u_axil_registers.irq_reg/D (sg13g2_sdfrbpq_1)    1.46    1.38   -0.08 (VIOLATED)
   u_axil_registers.s_axil_bresp[1]_reg/D (sg13g2_sdfrbpq_1)    1.44    1.38   -0.07 (VIOLATED)

Four hold buffers took the worst to +0.036 ns in the flow's timing. The
repair could not reach its margin on a scan hop whose net was released and
held, so released nets that reach a new cell are no longer held, and the
margin is 0.08 ns.

The new registers had been placed at the mean of their data connections and
then hung on the nearest clock leaf with room, 80 to 180 um from its buffer.
They are now placed among that leaf's sinks.

A tie cell and its net had the same name, which the sign-off's Yosys refused
when it read the netlist. The nets are named ``evm_limit_constant_N``.

.. list-table:: Trial against release 1.0 (sign-off figures)
   :header-rows: 1

   * - Figure
     - ``release_1``
     - ``evm_limit_1``
   * - setup slack, slow
     - +0.213 ns
     - +0.213 ns
   * - hold slack, fast
     - +0.065 ns
     - +0.062 ns
   * - clock latency (sign-off's figure)
     - 2.758 ns
     - 2.769 ns
   * - clock skew
     - 0.512 ns
     - 0.512 ns
   * - wire length
     - 3.800 m
     - 3.827 m
   * - cells added, removed, moved
     - n/a
     - 319, 0, 0
   * - nets routed again
     - n/a
     - 656

Slack, clocks, constraints, crossings, structure, routing, antenna,
placement, macros and parasitics passed, and so did the frozen ports, pins,
pin order, outline and placement. Not run in the trial: DRC, LVS, power, IR
drop, the function group, faults and the own checks.
