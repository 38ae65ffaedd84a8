Least-squares fitter
====================

The ``lsq_fitter`` measures the stored symbols of pass 4 against the ideal
constellation. It reads the symbol buffer twice. During the first read-back it
rebuilds the reference of every symbol with its own ``symbol_slicer`` and
accumulates the sums of a linear least-squares fit. A sequential solve with one
divider and one square root then gives the fitted gains and offsets and, from
them, the gain imbalance and the quadrature error. The second read-back
accumulates the residual and fitted power of every symbol, from which the
EVM and the normalized I/Q offset follow. The results land in the five result
registers, and ``fit_done`` ends the measurement.

The reference model is ``model/fitter.py``. The RTL is bit-exact with it for
any set of stored symbols, including the saturated and degenerate cases below.

Model
-----

Every stored symbol y = (y_i, y_q) is modelled from its reference levels
L = (L_i, L_q) as

.. math::

   y_i = a_{ii} L_i + a_{iq} L_q + c_i + e_i, \qquad
   y_q = a_{qi} L_i + a_{qq} L_q + c_q + e_q

Each rail is a separate least-squares fit on the regressors (L_i, L_q, 1), so
the matrix A = [a_ii a_iq; a_qi a_qq] and the offset c take up any gain,
rotation and I/Q distortion that the equalizer left, and e is what remains.
The two columns of A are the responses to a unit I level and a unit Q level.
A common gain or rotation changes both columns alike, so their ratio and angle
describe the modulator alone:

.. math::

   g_I = \lVert (a_{ii}, a_{qi}) \rVert, \quad
   g_Q = \lVert (a_{iq}, a_{qq}) \rVert, \quad
   \sin\varphi = \frac{a_{ii} a_{iq} + a_{qi} a_{qq}}{g_I g_Q}

The quadrature error phi is positive when the I and Q responses are less than
90 degrees apart. The gain imbalance is g_I / g_Q - 1. The reference power is
that of the fitted constellation without offset, P, the sum of the squared
magnitudes of A L, so the EVM and the offsets are relative to the rms of the
constellation as received:

.. math::

   \mathrm{EVM} = \sqrt{\frac{\sum |e|^2}{\sum |A L|^2}}, \qquad
   \mathrm{offset} = \frac{c}{\sqrt{P / N}}

The levels come from the slicer as odd integers (QPSK plus or minus 1, 256-QAM
up to plus or minus 15) and are shifted left by 3 - ORDER, so that every order
uses one range (QPSK plus or minus 8, 16-QAM up to 12, 64-QAM up to 14,
256-QAM up to 15). The fixed-point formats below then hold for every order.

Result registers
----------------

All five results are two's complement numbers with 16 fractional bits,
sign-extended from 17 bits to 32. A value of 65,536 would be 1.0. Each result
saturates at plus or minus 65,535.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - value (x 2^16)
     - usual display
   * - 0x100
     - EVM
     - rms error over rms reference, 0 to 65,535
     - 100 EVM / 2^16 percent
   * - 0x104
     - OFFSET_I
     - c_i over the rms reference amplitude
     - 20 log10 of the offset magnitude, in dB
   * - 0x108
     - OFFSET_Q
     - c_q over the rms reference amplitude
     -
   * - 0x10C
     - GAIN_IMBALANCE
     - g_I / g_Q - 1
     - 20 log10(1 + G / 2^16) dB
   * - 0x110
     - QUADRATURE_ERROR
     - sin(phi)
     - asin(Q / 2^16) in degrees

The accepted START (the ``clear`` pulse) sets the registers to 0. The solve
writes each of them once, with its final value, in the step that computes it,
and all five are valid while DONE is 1. With a stored count of 0 the fitter
returns ``fit_done`` at once and the results stay 0.

Arithmetic
----------

The solve works on 17-bit signed operands. Its two primitives are defined
exactly, because the RTL and the model must agree on every bit.

The division q = div(n, d, s) is the magnitude of n times 2^s over d, rounded
to the nearest integer with halves rounded up, saturated at 65,535 and given
the sign of n. The divider forms X, the magnitude of n times 2^(s+1) (for s
below -1, shifted right instead), and returns (floor(X / d) + 1) / 2 with the
fraction dropped. A divisor of 0 or less saturates. The divider is restoring:
one cycle checks for overflow, 17 cycles give 17 quotient bits, and one more
rounds the result.

The square root is floor(sqrt(x)) by the restoring digit method, two radicand
bits per cycle over 22 cycles, for x below 2^44. A negative radicand gives 0.
Roots used as multiplier operands saturate at 65,535.

A shift with rounding, round(x, s), is (x + 2^(s-1)) >> s with an arithmetic
shift. The half step enters the accumulator as its starting value.

Saturation of an intermediate value to 17 bits, sat(x), clamps to -65,536 and
65,535.

First read-back: sums
---------------------

The fitter reads addresses 0 to N - 1 (N = ``stored_count``, taken at
``fit_start``), one read every six cycles. The symbol store answers each read
exactly two cycles later, and an assertion checks it. The word is
{y_q[15:0], y_i[15:0]}. The slicer sees the word as it arrives and the scaled
levels are captured with it.

.. list-table::
   :header-rows: 1

   * - sum
     - width
     - lane
   * - S_Li = sum L_i, S_Lq = sum L_q
     - 15 bits signed
     - 0, 1
   * - S_ii = sum L_i^2, S_qq = sum L_q^2, S_iq = sum L_i L_q
     - 18 bits signed
     - 0, 1, 0
   * - S_yi = sum y_i, S_yq = sum y_q
     - 26 bits signed
     - 0, 1
   * - P_ii = sum y_i L_i, P_iq = sum y_i L_q, P_qi = sum y_q L_i, P_qq = sum y_q L_q
     - 30 bits signed
     - 0, 0, 1, 1

Lane 0 has the full 17 x 17 multiplier, pipelined in two stages (17 x 10 and
17 x 8 partial products, then their sum), and lane 1 has a 17 x 5 multiplier by
the levels. Sums of y and L pass through the multipliers as products by 1.
Each lane has one adder and accumulates one sum per cycle, six in lane 0 and
five in lane 1. The operands are registered ahead of both multipliers.

Solve
-----

The solve is a sequence of 97 steps held in a case table. Every step spends
one cycle on decoding into registers. A multiply-accumulate step takes five
cycles in all, a divide 21 and a square root 25. The lane-0 multiplier and
accumulator (36 bits) do every product, and the accumulator is the only
dividend.

.. list-table::
   :header-rows: 1

   * - quantity
     - computation
     - format (value x 2^f)
   * - means of the levels m_Li, m_Lq
     - div(S_L, N, 12)
     - f = 12
   * - means of the symbols m_yi, m_yq
     - div(S_y, N, 1)
     - f = 1
   * - level covariances C_ii, C_qq, C_iq
     - sat(round(div(S, N, 8) x 2^16 - m m, 16))
     - f = 8
   * - symbol-level covariances K_xy
     - sat(round(div(P_xy, N, -2) x 2^15 - m_yx m_Ly, 15))
     - f = -2
   * - determinant D
     - C_ii C_qq - C_iq^2
     - f = 16, 34 bits
   * - gains a_xi, a_xq
     - div(C_qq K_xi - C_iq K_xq, D, 14) and div(C_ii K_xq - C_iq K_xi, D, 14)
     - f = 4
   * - offsets c_x
     - sat(round(m_yx x 2^15 - a_xi m_Li - a_xq m_Lq, 15))
     - f = 1
   * - column lengths g_I, g_Q
     - min(sqrt(a_ii^2 + a_qi^2), 65,535), and the same for the Q column
     - f = 4
   * - GAIN_IMBALANCE
     - div(g_I - g_Q, g_Q, 16)
     - f = 16
   * - QUADRATURE_ERROR
     - div(a_ii a_iq + a_qi a_qq, g_I g_Q, 16)
     - f = 16

The covariance formats leave room for every order at any SLICER_SCALE that
keeps the constellation within 16 bits. With the nominal scales a gain is near
1,024 y steps per level (16,384 as stored) and has four times that in range.

Second read-back: residuals
---------------------------

The fitter reads the symbols again, one every eight cycles. Lane 1 forms the
fitted values y^_x = sat(round(a_xi L_i + a_xq L_q, 3)), in half y steps, and
the residual e_x = sat(2 y_x - y^_x - c_x) follows from it. Lane 0 squares
both and accumulates E = sum (e_i^2 + e_q^2) and F = sum (y^_i^2 + y^_q^2)
in 44-bit registers. Each of the two sums is updated at most every other cycle,
so its low 22 bits are added in one cycle and its high 22 bits with the carry in
the next, because a 44-bit ripple sum does not close in one period.

Every fitted value and every residual is registered before the lane 0 operand
select, because the saturation, the subtraction and the select together do not
close in one period after placement. Counting from the cycle after the word
arrives as cycle 0, lane 1 completes the I fit at the end of cycle 3 and the Q
fit at the end of cycle 5. Lane 0 takes the I fit in cycle 5, the I residual in
cycle 6, the Q fit in cycle 7 and the Q residual in cycle 8. Cycle 8 is cycle 0
of the next slot, in which lane 0 is otherwise idle, so the read rate stays at
one symbol every eight cycles.

The last steps give

.. list-table::
   :header-rows: 1

   * - result
     - computation
   * - EVM
     - div(sqrt(E), sqrt(F), 16)
   * - OFFSET_I, OFFSET_Q
     - div(c_x x sqrt(N x 2^16), sqrt(F), 8)

Timing
------

From ``fit_start`` to ``fit_done`` the fitter takes 6N cycles for the sums,
8N + 1 cycles for the residuals and 874 cycles for the solve, 7,805 cycles for
495 symbols (66 us). The fitter reads the buffer at higher priority than the
stream and never waits for it. Nothing in the fitter depends on the timing of
the rest of the measurement.

Accuracy
--------

At the nominal SLICER_SCALE the fitter's own arithmetic adds less than
2 x 10^-4 to EVM and the offsets and less than 3 x 10^-4 to GAIN_IMBALANCE and
QUADRATURE_ERROR. Each figure doubles for each step of SLICER_SCALE below the
nominal value, because the gains are held with f = 4. The spread of the
results comes from the noise on the N stored symbols. With s = EVM / sqrt(N),
the reported values stay within these bounds of the true impairments when
every symbol slices to its transmitted point:

.. list-table::
   :header-rows: 1

   * - result
     - bound
     - N = 500 at 30 dB
     - N = 500 at 40 dB
   * - EVM
     - 8 % of the value, plus 2 x 10^-4
     - 0.0025
     - 0.0008
   * - OFFSET_I, OFFSET_Q
     - 3 s + 2 x 10^-4
     - 0.0044
     - 0.0015
   * - GAIN_IMBALANCE
     - 5 s + 3 x 10^-4
     - 0.0074 (0.064 dB)
     - 0.0025 (0.022 dB)
   * - QUADRATURE_ERROR
     - 5 s + 3 x 10^-4
     - 0.0074 (0.42 degrees)
     - 0.0025 (0.15 degrees)

The bounds were found by applying the model to sets of 500 symbols, built
directly at the slicer's input with known gain imbalance (up to 5 %),
quadrature error (up to 3 degrees), offset (up to 5 %), a residual rotation
and Gaussian noise from 25 dB to 60 dB, 40 sets per order and noise level. The
worst case of each set stayed inside them. The offsets are relative to the rms
of the constellation that was actually sent, which for 500 symbols of 16-QAM
or above differs by up to a few percent from the rms of the ideal
constellation.

The whole chain adds its own error to these, mainly from the loops, and
``model/check_model.py`` holds the chain to wider bounds (:doc:`spec_model`).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock and its synchronized reset
   * - ``clear``
     - in
     - one cycle before a measurement: results to 0, fitter idle
   * - ``config_mode[31:0]``, ``config_slicer_scale[31:0]``
     - in
     - MODE (ORDER in bits 1:0) and SLICER_SCALE, stable while busy
   * - ``fit_start``, ``fit_done``
     - in, out
     - one-cycle start, and one-cycle end with the results valid
   * - ``fit_read``, ``fit_address[8:0]``
     - out
     - read of the symbol buffer
   * - ``fit_data[31:0]``, ``fit_data_valid``
     - in
     - the stored word, two cycles after the read
   * - ``stored_count[9:0]``
     - in
     - SYMBOL_COUNT, taken at ``fit_start``
   * - ``result_evm``, ``result_offset_i``, ``result_offset_q``,
       ``result_gain_imbalance``, ``result_quadrature_error``
     - out
     - the five result registers, 32 bits each

Size
----

A quick synthesis of ``lsq_fitter`` alone with booth multipliers, clock gating
and the flow's delay-oriented mapping at 8.51 ns gives about 9,500 cells, of
which 1,350 are flops, and meets the slow-corner period before placement with
0.6 ns of slack. The two-stage 17 x 17 multiplier takes about 1,500 cells,
so the planned 3,000 cells, which assumed 600 cells per multiplier, cannot hold.
The remainder goes to the sums and solve registers, the three wide adders, the
divider and square root, and the operand selection. The figure is an estimate
until the flow's synthesis of the whole block reports the unit.
