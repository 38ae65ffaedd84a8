Interface
=========

The analyzer is seen from outside through four interfaces: the sample input
on ``clk_sample``, the symbol stream on ``clk_core``, the AXI4-Lite slave and
its interrupt on ``clk_axi``, and the scan ports. This document gives every
port and register, the command rules, and the outcome wherever two requests
can meet on one register or resource. The arithmetic formats of the
configuration and result registers belong to the units and are given in
:doc:`spec_front`, :doc:`spec_back` and :doc:`spec_fitter`.

Ports
-----

.. table:: Clock, reset and scan ports

   ================  =========  =====  ============================================================
   Port              Direction  Width  Function
   ================  =========  =====  ============================================================
   ``clk_core``      in         1      core clock, 7.407 ns
   ``clk_axi``       in         1      AXI4-Lite clock, ``clk_core`` divided by 2, in phase with it
   ``clk_sample``    in         1      sample clock, 16.27 ns, asynchronous to both others
   ``rst_core_n``    in         1      reset of the core domain, low active, asynchronous
   ``rst_axi_n``     in         1      reset of the AXI domain, low active, asynchronous
   ``rst_sample_n``  in         1      reset of the sample domain, low active, asynchronous
   ``scan_en``       in         1      scan shift enable, 0 in ``func``
   ``scan_mode``     in         1      scan mode, 0 in ``func``, and 1 bypasses the reset synchronizers
   ``scan_in``       in         8      scan chain inputs
   ``scan_out``      out        8      scan chain outputs, 0 in the RTL, stitched after placement
   ================  =========  =====  ============================================================

.. table:: Sample input, ``clk_sample``

   =============  =========  =====  ============================================================
   Port           Direction  Width  Function
   =============  =========  =====  ============================================================
   ``smp_valid``  in         1      the sample on ``smp_i``, ``smp_q`` and ``smp_tag`` is valid
   ``smp_i``      in         12     in-phase sample, two's complement
   ``smp_q``      in         12     quadrature sample, two's complement
   ``smp_tag``    in         8      trigger tag of the sample
   =============  =========  =====  ============================================================

.. table:: Symbol stream, ``clk_core``

   ===============  =========  =====  ==========================================================
   Port             Direction  Width  Function
   ===============  =========  =====  ==========================================================
   ``sym_tdata``    out        32     stored symbol, ``{q[15:0], i[15:0]}``
   ``sym_tvalid``   out        1      ``sym_tdata`` and ``sym_tlast`` are valid
   ``sym_tlast``    out        1      the word is the last stored symbol of the measurement
   ``sym_tready``   in         1      the sink takes the word in this cycle
   ===============  =========  =====  ==========================================================

.. table:: AXI4-Lite slave and interrupt, ``clk_axi``

   ===================  =========  =====  =====================================================
   Port                 Direction  Width  Function
   ===================  =========  =====  =====================================================
   ``s_axil_awaddr``    in         12     write byte address
   ``s_axil_awvalid``   in         1      write address valid
   ``s_axil_awready``   out        1      write address taken
   ``s_axil_wdata``     in         32     write data
   ``s_axil_wstrb``     in         4      write byte strobes, only 4'hF writes
   ``s_axil_wvalid``    in         1      write data valid
   ``s_axil_wready``    out        1      write data taken
   ``s_axil_bresp``     out        2      write response, OKAY (0) or SLVERR (2)
   ``s_axil_bvalid``    out        1      write response valid
   ``s_axil_bready``    in         1      write response taken
   ``s_axil_araddr``    in         12     read byte address
   ``s_axil_arvalid``   in         1      read address valid
   ``s_axil_arready``   out        1      read address taken
   ``s_axil_rdata``     out        32     read data
   ``s_axil_rresp``     out        2      read response, OKAY (0) or SLVERR (2)
   ``s_axil_rvalid``    out        1      read data valid
   ``s_axil_rready``    in         1      read data taken
   ``irq``              out        1      interrupt, high active level
   ===================  =========  =====  =====================================================

Every input is sampled on the rising edge of its clock, and every output
except ``scan_out`` is driven from a flop of its clock. The AXI4-Lite and
``irq`` ports are driven from and sampled by ``clk_axi`` flops only. The
protection signals of AXI4-Lite are not present.

Normal operation
----------------

A measurement is set up, captured and started by register writes:

#. Write MODE, TRIGGER, the loop and equalizer settings and the matched-filter
   coefficients while STATUS.BUSY is 0.
#. Write ARM to COMMAND. The sample domain waits for the trigger sample,
   writes it and the next 4,095 valid samples, and STATUS.RECORD rises with
   IRQ_STATUS.CAPTURED.
#. Write START to COMMAND. STATUS.BUSY is 1 while the four passes and the fit
   run. At the end STATUS.DONE rises with IRQ_STATUS.DONE, and the result
   registers hold the measurement.
#. If STREAM_ENABLE was 1, the stored symbols leave on the stream after pass 4.

A record can be measured more than once. START is accepted again on the same
record once BUSY has fallen.

Sample input
------------

A sample is taken on every rising edge of ``clk_sample`` with ``smp_valid``
high. Samples are ignored unless the capture is armed. The capture starts
within three ``clk_sample`` cycles after ARM is accepted, and from then on the
first valid sample whose tag matches the trigger, that is
``(smp_tag & TAG_MASK) == (TAG_VALUE & TAG_MASK)``, becomes sample 0 of the
record, and the next 4,095 valid samples become samples 1 to 4,095, whatever
their tags. A TAG_MASK of 0 triggers on the first valid sample. Samples after
sample 4,095 are ignored until the next ARM. The input is registered before
the trigger compare, so the trigger sample is the one presented on the port,
not one a cycle later. Gaps in ``smp_valid`` are allowed anywhere.

The trigger settings used are those of the TRIGGER register when ARM was
accepted. A later write to TRIGGER is refused while ARMED, and a reset of the
AXI domain does not change the settings of a capture in progress.

Symbol stream
-------------

The stream follows the AXI4-Stream rules. After pass 4 of a measurement with
STREAM_ENABLE at 1, the stored symbols are sent in the order in which they were
stored, SYMBOL_COUNT words in all, with ``sym_tlast`` on the last. Pass 4 reads
the record forward, so this is the symbols' time order in the record. A word is
transferred on a rising edge of ``clk_core`` with ``sym_tvalid`` and
``sym_tready`` both high. While ``sym_tvalid`` is high and ``sym_tready`` low,
``sym_tdata`` and ``sym_tlast`` hold. The stream fetches on average at most one
word every two ``clk_core`` cycles, and fewer while the fitter reads the symbol
buffer, because the fitter has priority. It holds up to two fetched words, so
words m and m + k are transferred at least 2k - 1 cycles apart, and two words
can follow in consecutive cycles. ``sym_tready`` may stay low for any time. The
measurement's results, interrupt and DONE never wait for the stream. The word
format is the equalized symbol of :doc:`spec_back`.

STATUS.STREAMING is 1 from the end of pass 4 until the word with
``sym_tlast`` is transferred. A measurement with no stored symbol sends
nothing, and a measurement with STREAM_ENABLE at 0 sends nothing.

AXI4-Lite slave
---------------

The slave handles one write and one read at a time, and the two channels are
independent. A write is taken when both ``s_axil_awvalid`` and
``s_axil_wvalid`` are high. ``s_axil_awready`` and ``s_axil_wready`` rise
together on the first ``clk_axi`` edge that sees both valid signals high and
stay high for one cycle, so the handshake completes on the next edge. The
register changes on the first edge after the handshake, and ``s_axil_bvalid``
rises on that same edge. A write to COMMAND with exactly one command bit set
answers one cycle later, on the second edge after the handshake, when the core
has acknowledged the command. A write to COMMAND of 0 or of several bits
answers like a register write.
``s_axil_arready`` rises on the first edge that sees ``s_axil_arvalid`` high,
for one cycle, and ``s_axil_rvalid`` rises on the first edge after the read
handshake. Only the
handshakes count, so a request held high for several cycles is taken exactly
once. A new request is taken only after the previous response on its channel
has been accepted, and its ready signals rise on the first edge after the
response's handshake that sees the request's valid signals high.

Addresses are byte addresses of 32-bit registers. An address that is not a
multiple of 4, or that maps to no register, reads 0 with SLVERR and is not
written, with SLVERR. A write with ``s_axil_wstrb`` other than 4'hF changes
nothing and answers SLVERR. A write to a read-only register changes nothing
and answers SLVERR. A write refused by the command rules below changes nothing,
answers SLVERR and sets IRQ_STATUS.REFUSED. Decode errors (alignment, strobes,
unmapped or read-only addresses) do not set REFUSED.

Registers
---------

.. table:: Register map

   =======================  ================  ======  ===========  =======================================================================
   Address                  Name              Access  Reset        Fields
   =======================  ================  ======  ===========  =======================================================================
   0x000                    ID                RO      0x514D_0002  0x514D_0002
   0x004                    COMMAND           WO      0            bit 0 ARM, bit 1 START, bit 2 DISARM, bits 31:3 ignored, reads 0
   0x008                    STATUS            RO      0            see below
   0x00C                    IRQ_STATUS        RW1C    0            bit 0 DONE, bit 1 CAPTURED, bit 2 REFUSED, bit 3 ABORTED, bit 4 OVER_LIMIT
   0x010                    IRQ_ENABLE        RW      0            bits 4:0, one enable per IRQ_STATUS bit
   0x014                    MODE              RW      0            bits 1:0 ORDER, bit 4 STREAM_ENABLE
   0x018                    TRIGGER           RW      0            bits 7:0 TAG_VALUE, bits 15:8 TAG_MASK
   0x01C                    SLICER_SCALE      RW      0            bits 31:0, all stored and read back, fields in :doc:`spec_back`
   0x020                    TIMING_STEP       RW      0x8000_0000  bits 31:0, fields in :doc:`spec_front`
   0x024                    TIMING_GAIN       RW      0x0003_5857  bits 17:0, fields in :doc:`spec_front`
   0x028                    CARRIER_FREQ      RW      0            bits 31:0, fields in :doc:`spec_back`
   0x02C                    CARRIER_GAIN      RW      0            bits 31:0, all stored and read back, fields in :doc:`spec_back`
   0x030                    EQ_STEP           RW      0            bits 31:0, all stored and read back, fields in :doc:`spec_back`
   0x040 + 4k, k = 0 to 12  MF_COEF[k]        RW      see below    bits 15:0, coefficient of taps k and TAPS - 1 - k
   0x100                    EVM               RO      0            format in :doc:`spec_fitter`
   0x104                    OFFSET_I          RO      0            format in :doc:`spec_fitter`
   0x108                    OFFSET_Q          RO      0            format in :doc:`spec_fitter`
   0x10C                    GAIN_IMBALANCE    RO      0            format in :doc:`spec_fitter`
   0x110                    QUADRATURE_ERROR  RO      0            format in :doc:`spec_fitter`
   0x114                    SYMBOL_COUNT      RO      0            bits 9:0, symbols stored in pass 4. A record at fewer than 8 samples
                                                                   per symbol can have more than 512 whole pass-4 symbols, up to about
                                                                   670 at 6.0. The first 512 are stored, SYMBOL_COUNT then reads 512,
                                                                   and PASS_CYCLES ends on the 512th store.
   0x118                    PASS_CYCLES       RO      0            bits 23:0, see below
   0x11C                    TIMING_STEP_EST   RO      0            timing NCO step at the end of pass 4, format in :doc:`spec_front`
   0x120                    CARRIER_FREQ_EST  RO      0            carrier frequency word at the end of pass 4, in the sense of
                                                                   CARRIER_FREQ, format in :doc:`spec_back`
   0x124                    EVM_LIMIT         RW      0            bits 15:0, limit of the EVM test on the EVM register's scale
   =======================  ================  ======  ===========  =======================================================================

Bits outside the listed fields read 0 and are not stored. ORDER selects QPSK
(0), 16-QAM (1), 64-QAM (2) or 256-QAM (3). Bit 5 of MODE is reserved and
reads 0, since the carrier loop tracks in passes 3 and 4 without a setting.
MF_COEF[k] exists for k below (TAPS + 1) / 2 (7 at the block's 13 taps). The
others read 0, and a write to them is refused while BUSY and otherwise ignored
with OKAY.
The addresses 0x034 to 0x03C and 0x074 to 0x0FC are unmapped, and so is every
address above 0x124.

EVM_LIMIT, STATUS.OVER_LIMIT, IRQ_STATUS.OVER_LIMIT and IRQ_ENABLE bit 4 exist
from release 1.1 on. In release 1.0, 0x124 is unmapped (SLVERR on read and
write), and those bits read 0 and are not stored.

ID reads 0x514D_0001 in releases 1.0, 1.1 and 2.0, and its value above from
release 2.1 on, so software tells release 2.1 from every earlier release by
ID. Among the earlier ones, software finds the limit test by reading
EVM_LIMIT, which answers OKAY from release 1.1 on and SLVERR before.

The reset values of TIMING_STEP, TIMING_GAIN and MF_COEF are the defaults given
in the section Registers of :doc:`spec_front`. They set 8 samples per symbol,
the default timing loop gains, and a root-raised-cosine pulse centred on
coefficient (TAPS - 1) / 2, so a measurement can run on those three registers
untouched.

The reset shifts of TIMING_GAIN are set for symbols of 5,657 rms at the
matched filter's output, in output LSBs (an eighth of an input step). The
Gardner gain grows with the square of the symbol level, so for symbols of
another rms R software lowers each of the four shift fields (bits 3:0, 7:4,
11:8 and 15:12) by round(2 log2(R / 5,657)), raises them where that count is
negative, limits each field to 0 to 15, and leaves bits 17:16 set. With
SLICER_SCALE one step below its nominal value in :doc:`spec_back` and the
coefficients scaled to put the symbols on the slicer grid, as the reference
model sets them, the symbols of every order have an rms between 5,800 and
6,700. The count is then 0, and TIMING_GAIN can keep its reset value. With
SLICER_SCALE at its nominal value the symbols are twice as large, the count
is 2, and the word is 0x0003_3635.

.. table:: STATUS

   ======  ==============  ===================================================================
   Bits    Name            Meaning
   ======  ==============  ===================================================================
   0       ARMED           an accepted ARM waits for its record
   1       RECORD          a complete record is in the capture buffer
   2       BUSY            a measurement runs, from the accepted START to the end of the fit
   3       DONE            the result registers hold the last measurement
   4       STREAMING       the stream has words of the last measurement left to send
   5       CORE_IN_RESET   the core domain is in reset
   6       OVER_LIMIT      the last measurement failed a non-zero EVM_LIMIT, valid while DONE is 1
   28:16   FILL            samples written since the last accepted ARM, 0 to 4,096, reaching
                           4,096 within two ``clk_core`` cycles of RECORD
   ======  ==============  ===================================================================

``irq`` is high while any bit of IRQ_STATUS and the same bit of IRQ_ENABLE are
both 1. It follows IRQ_STATUS and IRQ_ENABLE in the same cycle, so after a
write that clears the last enabled bit ``irq`` is low before the write's
response arrives.

.. table:: IRQ_STATUS events

   ====  ==========  ================================================================
   Bit   Name        Set when
   ====  ==========  ================================================================
   0     DONE        a measurement finishes and its results are valid
   1     CAPTURED    a record is complete (RECORD rises)
   2     REFUSED     a command or a register write is refused by the command rules
   3     ABORTED     ``rst_core_n`` is asserted while BUSY
   4     OVER_LIMIT  a measurement finishes and fails a non-zero EVM_LIMIT
   ====  ==========  ================================================================

PASS_CYCLES counts ``clk_core`` cycles from the edge that accepts START to the
edge on which the last pass-4 symbol is written to the symbol buffer. It
includes any wait of pass 4 for the stream of the previous measurement, and it
stops at 0xFFFFFF. The result registers, SYMBOL_COUNT, PASS_CYCLES and the two
estimates are cleared when START is accepted and by ``rst_core_n``, and they
are valid while DONE is 1.

EVM limit test
--------------

A transmitter test compares the EVM of every measurement with a limit, and the
block makes that comparison. EVM_LIMIT holds the limit in bits 15:0 on the
scale of the EVM register, so the limit in percent is 100 EVM_LIMIT / 2^16.
On the ``clk_core`` edge that sets DONE, the EVM register, read as an unsigned
32-bit number, is compared with EVM_LIMIT. With EVM_LIMIT not 0, an EVM
strictly greater than EVM_LIMIT sets STATUS.OVER_LIMIT on that edge, and
IRQ_STATUS.OVER_LIMIT on the ``clk_axi`` edge that sets IRQ_STATUS.DONE. An
EVM equal to the limit passes. With EVM_LIMIT at 0 nothing is tested, and
neither bit is set. For example a limit of 2.5% is written as 1,638 (0x666),
so an EVM of 1,638 passes and one of 1,639 fails.

The comparison adds no cycle. DONE, IRQ_STATUS.DONE, ``irq`` and PASS_CYCLES
keep the timing that they have without it.

STATUS.OVER_LIMIT reads 1 only while DONE reads 1, so it is cleared with DONE
by an accepted START and by ``rst_core_n``, and like DONE it is kept through
``rst_axi_n``. The result of the comparison is held from the end of the
measurement until the next one ends, so a later write to EVM_LIMIT changes
neither bit. IRQ_STATUS.OVER_LIMIT is set only on an edge that also sets
IRQ_STATUS.DONE, is cleared by writing 1 to it, and has its enable in
IRQ_ENABLE bit 4.

A measurement that stores no symbol (SYMBOL_COUNT 0) reads an EVM of 0 but has
no symbol to pass the test, so with EVM_LIMIT not 0 it fails. Both OVER_LIMIT
bits are then set on the same edges as for an EVM above the limit, and with
EVM_LIMIT at 0 neither is set. Releases 1.0 to 2.0 pass such a measurement, so
software that must also reject it there checks SYMBOL_COUNT.

EVM_LIMIT is a configuration register. A write while BUSY is refused
(SLVERR and IRQ_STATUS.REFUSED), so a measurement is always compared with the
limit that was set when its START was accepted. A write while ARMED is
accepted. A write with ``s_axil_wstrb`` other than 4'hF, or to an unaligned
address, answers SLVERR without REFUSED, like any other register. Bits 31:16
are not stored and read 0.

Commands
--------

A write to COMMAND with exactly one bit set sends that command to the core,
which accepts or refuses it and answers through the write response. A write
with more than one bit set is refused whole. A write of 0 does nothing and
answers OKAY.

.. table:: Command rules

   =======  ===================================================================  ==========================================================
   Command  Accepted when                                                        Effect
   =======  ===================================================================  ==========================================================
   ARM      not ARMED, not BUSY, not CORE_IN_RESET, and the capture handshake    clears RECORD and FILL, takes the TRIGGER settings, sets
            is idle                                                              ARMED, and the capture starts
   START    RECORD, not ARMED, not BUSY, not CORE_IN_RESET                       clears DONE and the results, sets BUSY, and pass 1 starts
   DISARM   ARMED                                                                clears ARMED, the capture stops and RECORD stays 0
   =======  ===================================================================  ==========================================================

The capture handshake is idle when the sample domain has dropped its levels
from the previous capture. It becomes idle about 85 ns (4 ``clk_core`` and 3
``clk_sample`` cycles) after CAPTURED or after a DISARM of a capture that had
started, and up to about 170 ns after a DISARM that follows ARM at once. An ARM
within that time is refused. Software that re-arms at once should retry a refused
ARM. While the ``clk_sample`` clock is stopped, the handshake does not become
idle and ARM stays refused.

Configuration registers, from MODE at 0x014 to MF_COEF[12] at 0x070 and
EVM_LIMIT at 0x124, are refused while BUSY. TRIGGER is also refused while ARMED. IRQ_STATUS and
IRQ_ENABLE can be written at any time. Configuration values are used directly
by the datapath, and because they cannot change while BUSY, a measurement
always runs on the values that were set when START was accepted.

Requests that meet
------------------

.. table:: Outcomes

   ===========================================================  ============================================================
   Requests                                                     Outcome
   ===========================================================  ============================================================
   read and write of one register, handshakes in one cycle      the read returns the value before the write
   read one or more cycles after a write's handshake            the read returns the written value
   read of STATUS after a command's write response              STATUS shows the command's effect
   event and a write clearing its IRQ_STATUS bit, one cycle     the bit stays set
   START while BUSY                                             refused
   START before a complete record (RECORD 0)                    refused
   START while ARMED                                            refused, the capture goes on
   ARM while ARMED (during a capture)                           refused, the capture goes on
   ARM while BUSY (during a measurement)                        refused, so the record being measured is never overwritten
   ARM while STREAMING and not BUSY                             accepted, because the stream reads the symbol buffer
   DISARM when not ARMED                                        refused
   capture completion and DISARM in one ``clk_core`` cycle      DISARM wins and RECORD stays 0
   configuration write while BUSY                               refused, the register is unchanged
   TRIGGER write while ARMED                                    refused, the register is unchanged
   START while STREAMING                                        accepted, passes 1 to 3 run and pass 4 waits for STREAMING 0
   stream back-pressure during the fit                          no effect on results, DONE or the interrupt
   fitter read and stream read of the symbol buffer, one cycle  the fitter reads, and the stream reads in a later cycle
   EVM_LIMIT write while BUSY                                   refused, the measurement is compared with the old limit
   EVM_LIMIT write after DONE                                   accepted, STATUS.OVER_LIMIT and IRQ_STATUS are unchanged,
                                                                and the next measurement is compared with the new limit
   OVER_LIMIT event and a write clearing IRQ_STATUS bit 4,      the bit stays set
   one cycle
   OVER_LIMIT event and a write setting IRQ_ENABLE bit 4,       ``irq`` rises on that edge
   one cycle
   START accepted on the ``clk_core`` edge after DONE's         DONE and STATUS.OVER_LIMIT fall, and IRQ_STATUS.DONE and
                                                                IRQ_STATUS.OVER_LIMIT are still set as for that measurement
   read of STATUS in the cycle after DONE rises                 DONE and OVER_LIMIT are read together
   ===========================================================  ============================================================

The symbol buffer is written only in pass 4 and read by the fitter only after
pass 4, so these two never meet. Pass 4 starts only when the stream of the
previous measurement has finished, whatever STREAM_ENABLE is now, so a word is
never sent after it has been overwritten. A sink that holds ``sym_tready`` low
therefore holds the next measurement in front of pass 4 until ``rst_core_n``.

Resets
------

Each reset port is asserted asynchronously and released through a two-flop
synchronizer of its domain, so the logic leaves reset on the second rising
edge of its clock after the port rises. Flops that ``clk_core`` and
``clk_axi`` read from each other are cleared by a second synchronizer that also
delays the assertion by two edges, so their change falls on a clock edge. The
port handshake flops (``sym_tvalid``, the AXI ready and valid outputs and
``irq``) are cleared at once.

Each reset is applied with its clock running, for at least the length below.
Until ``rst_sample_n`` has been applied, ARM can be accepted or refused,
depending on the power-up state of the sample domain.

.. table:: Minimum reset lengths

   ================  ========================  =============================================================
   Reset             Minimum length            Reason
   ================  ========================  =============================================================
   ``rst_core_n``    8 ``clk_core`` cycles     two edges to assert the synchronous clear, then at least two
                                               ``clk_axi`` edges that see CORE_IN_RESET and settle the
                                               command and event toggles
   ``rst_axi_n``     4 ``clk_axi`` cycles      two edges to assert the synchronous clear, then at least one
                                               ``clk_core`` edge that sees the AXI reset and aborts
   ``rst_sample_n``  4 ``clk_sample`` cycles   the sample logic stays in reset for at least 5 cycles
                                               (81 ns), longer than the synchronized arm level takes to
                                               fall after a completed capture (about 70 ns)
   ================  ========================  =============================================================

.. table:: Reset of one domain alone

   ================  =====================================================================================
   Reset             Effect
   ================  =====================================================================================
   ``rst_core_n``    ``sym_tvalid`` and ``sym_tlast`` fall at once, and a stream in progress is cut off.
                     Two ``clk_core`` edges later the core is cleared. A running measurement stops and,
                     if BUSY was 1, IRQ_STATUS.ABORTED is set. The arm level drops, so a capture stops
                     and the sample domain drops its levels. ARMED, RECORD, BUSY, DONE, STREAMING, FILL,
                     SYMBOL_COUNT, PASS_CYCLES, the estimates and the results read 0, and CORE_IN_RESET
                     reads 1 until two edges after release. ARM and START are refused meanwhile. The
                     AXI registers and the configuration are unchanged. The capture buffer and the symbol
                     buffer keep their contents, but RECORD is 0, so a new capture is needed.
                     STATUS.OVER_LIMIT reads 0 with DONE. A clear near the end of a measurement is
                     described below the table.
   ``rst_axi_n``     The AXI ready and valid outputs and ``irq`` fall at once, and a transfer in progress
                     is dropped without a response. Two ``clk_axi`` edges later every register returns
                     to its reset value, including IRQ_STATUS and IRQ_ENABLE. A measurement still running
                     when the core sees that clear is aborted because its configuration has changed,
                     BUSY falls and DONE stays 0. An
                     armed capture goes on with its held settings, and its completion sets RECORD.
                     Events raised during the reset are lost. A command whose write was cut off has
                     either taken effect or not, and STATUS tells which. The stream goes on.
                     EVM_LIMIT returns to 0 and IRQ_STATUS.OVER_LIMIT to 0. STATUS.OVER_LIMIT keeps
                     its value with DONE. A measurement that ends close to the reset is described
                     below the table.
   ``rst_sample_n``  Samples are ignored at once. If a capture was armed and its record was not yet
                     complete, the capture starts again from sample 0 after release and waits for a
                     new trigger with the same settings. A record that the core has already reported
                     stays complete. FILL can read any value until the next accepted ARM, also after a
                     later ``rst_core_n``, because the write pointer restarts at 0.
   ================  =====================================================================================

A reset can meet the end of a measurement. Call E the ``clk_core`` edge that
ends the fit, sets DONE and makes the EVM comparison. E falls on a ``clk_axi``
edge or between two, depending on the record and on the edge that accepted
START. A ``clk_axi`` edge on E, which follows it by the divider's lag, already
sees DONE, so it sets IRQ_STATUS.DONE and raises ``irq``. With E between two
``clk_axi`` edges the next one does so, one ``clk_core`` cycle after E.
IRQ_STATUS.OVER_LIMIT is never set without IRQ_STATUS.DONE on the same edge,
whatever the reset. Below, a port that falls after edge E - k falls in the
``clk_core`` cycle that begins on that edge.

``rst_core_n`` clears the core on the third ``clk_core`` edge after the port
falls, since its synchronizer's output falls on the second. A clear on or
before E ends the measurement without DONE. A later clear takes DONE and
STATUS.OVER_LIMIT back to 0, and IRQ_STATUS keeps DONE and OVER_LIMIT only if a
``clk_axi`` edge saw DONE before the clear. ABORTED is set unless a
``clk_axi`` edge saw DONE before the first one that sees CORE_IN_RESET. All
three bits are therefore set for a port that falls in one ``clk_core`` cycle
only, the one that begins two ``clk_core`` edges before the ``clk_axi`` edge
that would set IRQ_STATUS.DONE.

.. table:: IRQ_STATUS after ``rst_core_n`` at the end of a failing measurement

   ===============================  ===========================  ===========================
   ``rst_core_n`` falls after edge  E on a ``clk_axi`` edge      E between ``clk_axi`` edges
   ===============================  ===========================  ===========================
   E - 3 or earlier                 ABORTED                      ABORTED
   E - 2                            DONE, OVER_LIMIT, ABORTED    ABORTED
   E - 1                            DONE, OVER_LIMIT             DONE, OVER_LIMIT, ABORTED
   E or later                       DONE, OVER_LIMIT             DONE, OVER_LIMIT
   ===============================  ===========================  ===========================

A passing measurement gives the same without OVER_LIMIT, and STATUS shows
neither DONE nor OVER_LIMIT after any of them. Release 1.0 behaves in the same
way for IRQ_STATUS.DONE.

The table holds for the RTL simulated with ``clk_axi`` rising just after
``clk_core``, as the testbench drives it. The netlist is timed so that a
``clk_axi`` edge does not see what ``clk_core`` writes on the same edge (the
hold check between the two clocks), so on silicon a ``clk_axi`` edge on E does
not yet see DONE, and the two columns change places. The rules in the
paragraph above, stated by the ``clk_axi`` edges that see DONE and
CORE_IN_RESET, hold in both.

``rst_axi_n`` clears the AXI registers on the third ``clk_axi`` edge after the
port falls. Its synchronizer's output falls on the second, and the core sees
it on the next ``clk_core`` edge, where it aborts a measurement that is still
BUSY. A measurement therefore completes when the port falls after edge E - 4
with E on a ``clk_axi`` edge, or after edge E - 3 with E between two, which in
both phases is after the ``clk_axi`` edge two before the one that would set
IRQ_STATUS.DONE. DONE and STATUS.OVER_LIMIT are then set as for any
measurement, compared with the limit that was set at START, and IRQ_STATUS.DONE
and OVER_LIMIT are lost with the rest of IRQ_STATUS. A port that falls earlier
aborts the measurement, and neither OVER_LIMIT bit is set.

When resets of several domains overlap, each domain behaves as above, and the
command and event toggles settle within one ``clk_axi`` cycle after the later
release, so no command or event is invented.

No port accepts a transfer while the logic behind it is in reset. The first
transfer after a reset is accepted no earlier than the third rising edge of the
port's clock after the reset port rises:

* AXI4-Lite. With ``s_axil_awvalid`` and ``s_axil_wvalid`` (or
  ``s_axil_arvalid``) held high across the release, the ready outputs first
  rise after the third edge, and the handshake completes on the fourth.
* Sample input. The first sample that can be written is the one taken on the
  third edge, and only if a capture is armed.
* Symbol stream. ``sym_tvalid`` is low until a measurement reaches the end of
  pass 4.
* Commands. A command written while CORE_IN_RESET is 1 is refused. The first
  command accepted after ``rst_core_n`` is one whose write takes effect after
  CORE_IN_RESET has fallen.

Scan
----

In ``scan_mode`` the reset synchronizers are bypassed, so each reset port
drives its domain's resets directly. ``scan_en`` drives the test enable of
every clock gate. The eight chains are stitched after placement, six on
``clk_core``, one on ``clk_axi`` and one on ``clk_sample``, and ``scan_out`` is
tied to 0 until then.
