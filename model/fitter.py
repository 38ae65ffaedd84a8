import math

QUOTIENT_MAX = (1 << 16) - 1
OPERAND_MIN = -(1 << 16)
OPERAND_MAX = (1 << 16) - 1

RESULT_NAMES = ("evm", "offset_i", "offset_q", "gain_imbalance", "quadrature_error")


def saturate(value):
    return max(OPERAND_MIN, min(OPERAND_MAX, value))


def divide(numerator, denominator, shift):
    # magnitude rounded half up, then saturated and signed
    magnitude = abs(numerator)
    if shift >= -1:
        magnitude <<= shift + 1
    else:
        magnitude >>= -shift - 1
    if denominator <= 0:
        quotient = QUOTIENT_MAX
    else:
        quotient = min((magnitude // denominator + 1) >> 1, QUOTIENT_MAX)
    if numerator < 0:
        return -quotient
    return quotient


def shift_round(value, shift):
    # the lanes preload half an output step into the accumulator
    return (value + (1 << (shift - 1))) >> shift


def square_root(value):
    if value <= 0:
        return 0
    return math.isqrt(value)


def unpack(word):
    i = word & 0xFFFF
    q = (word >> 16) & 0xFFFF
    if i & 0x8000:
        i -= 1 << 16
    if q & 0x8000:
        q -= 1 << 16
    return i, q


def scaled_level(order, level):
    # levels are brought to one range (QPSK +-8, 256-QAM +-1..+-15)
    return level << (3 - order)


class Sums:
    def __init__(self):
        self.count = 0
        self.level_i = 0
        self.level_q = 0
        self.level_ii = 0
        self.level_qq = 0
        self.level_iq = 0
        self.y_i = 0
        self.y_q = 0
        self.cross_ii = 0
        self.cross_iq = 0
        self.cross_qi = 0
        self.cross_qq = 0


def accumulate(symbols, levels):
    sums = Sums()
    sums.count = len(symbols)
    for (y_i, y_q), (l_i, l_q) in zip(symbols, levels):
        sums.level_i += l_i
        sums.level_q += l_q
        sums.level_ii += l_i * l_i
        sums.level_qq += l_q * l_q
        sums.level_iq += l_i * l_q
        sums.y_i += y_i
        sums.y_q += y_q
        sums.cross_ii += y_i * l_i
        sums.cross_iq += y_i * l_q
        sums.cross_qi += y_q * l_i
        sums.cross_qq += y_q * l_q
    return sums


class Solution:
    pass


def solve(sums):
    s = Solution()
    count = sums.count

    # means over the symbols
    s.mean_level_i = divide(sums.level_i, count, 12)
    s.mean_level_q = divide(sums.level_q, count, 12)
    s.mean_y_i = divide(sums.y_i, count, 1)
    s.mean_y_q = divide(sums.y_q, count, 1)
    s.moment_ii = divide(sums.level_ii, count, 8)
    s.moment_qq = divide(sums.level_qq, count, 8)
    s.moment_iq = divide(sums.level_iq, count, 8)
    cross_ii = divide(sums.cross_ii, count, -2)
    cross_iq = divide(sums.cross_iq, count, -2)
    cross_qi = divide(sums.cross_qi, count, -2)
    cross_qq = divide(sums.cross_qq, count, -2)

    # covariances
    c_ii = saturate(shift_round((s.moment_ii << 16) - s.mean_level_i * s.mean_level_i, 16))
    c_qq = saturate(shift_round((s.moment_qq << 16) - s.mean_level_q * s.mean_level_q, 16))
    c_iq = saturate(shift_round((s.moment_iq << 16) - s.mean_level_i * s.mean_level_q, 16))
    k_ii = saturate(shift_round((cross_ii << 15) - s.mean_y_i * s.mean_level_i, 15))
    k_iq = saturate(shift_round((cross_iq << 15) - s.mean_y_i * s.mean_level_q, 15))
    k_qi = saturate(shift_round((cross_qi << 15) - s.mean_y_q * s.mean_level_i, 15))
    k_qq = saturate(shift_round((cross_qq << 15) - s.mean_y_q * s.mean_level_q, 15))
    s.covariance = (c_ii, c_qq, c_iq, k_ii, k_iq, k_qi, k_qq)

    # gains by Cramer's rule
    s.determinant = c_ii * c_qq - c_iq * c_iq
    s.gain_ii = divide(c_qq * k_ii - c_iq * k_iq, s.determinant, 14)
    s.gain_iq = divide(c_ii * k_iq - c_iq * k_ii, s.determinant, 14)
    s.gain_qi = divide(c_qq * k_qi - c_iq * k_qq, s.determinant, 14)
    s.gain_qq = divide(c_ii * k_qq - c_iq * k_qi, s.determinant, 14)

    # offsets
    s.offset_i = saturate(shift_round((s.mean_y_i << 15) - s.gain_ii * s.mean_level_i - s.gain_iq * s.mean_level_q, 15))
    s.offset_q = saturate(shift_round((s.mean_y_q << 15) - s.gain_qi * s.mean_level_i - s.gain_qq * s.mean_level_q, 15))

    # column lengths and their angle
    column_i = s.gain_ii * s.gain_ii + s.gain_qi * s.gain_qi
    column_q = s.gain_iq * s.gain_iq + s.gain_qq * s.gain_qq
    column_dot = s.gain_ii * s.gain_iq + s.gain_qi * s.gain_qq
    s.length_i = min(square_root(column_i), OPERAND_MAX)
    s.length_q = min(square_root(column_q), OPERAND_MAX)
    s.gain_imbalance = divide(s.length_i - s.length_q, s.length_q, 16)
    s.quadrature_error = divide(column_dot, s.length_i * s.length_q, 16)
    return s


def residual(solution, y_i, y_q, l_i, l_q):
    s = solution
    fit_i = saturate(shift_round(s.gain_ii * l_i + s.gain_iq * l_q, 3))
    fit_q = saturate(shift_round(s.gain_qi * l_i + s.gain_qq * l_q, 3))
    error_i = saturate(2 * y_i - fit_i - s.offset_i)
    error_q = saturate(2 * y_q - fit_q - s.offset_q)
    return fit_i, fit_q, error_i, error_q


def finish(solution, count, symbols, levels):
    s = solution
    error_sum = 0
    fit_sum = 0
    for (y_i, y_q), (l_i, l_q) in zip(symbols, levels):
        fit_i, fit_q, error_i, error_q = residual(s, y_i, y_q, l_i, l_q)
        error_sum += error_i * error_i + error_q * error_q
        fit_sum += fit_i * fit_i + fit_q * fit_q
    s.error_sum = error_sum
    s.fit_sum = fit_sum
    error_root = square_root(error_sum)
    fit_root = square_root(fit_sum)
    s.evm = divide(error_root, fit_root, 16)
    count_root = square_root(count << 16)
    s.offset_i_result = divide(s.offset_i * count_root, fit_root, 8)
    s.offset_q_result = divide(s.offset_q * count_root, fit_root, 8)
    return s


def fit_levels(symbols, levels):
    """Fit symbols (y_i, y_q) against scaled reference levels; returns the solution."""
    if not symbols:
        return None
    sums = accumulate(symbols, levels)
    solution = solve(sums)
    return finish(solution, sums.count, symbols, levels)


def reference_levels(order, scale, symbols, slicer):
    """Scaled reference levels from the slicer decisions."""
    levels = []
    for y_i, y_q in symbols:
        l_i, l_q = slicer(order, scale, y_i, y_q)
        levels.append((scaled_level(order, l_i), scaled_level(order, l_q)))
    return levels


def results(solution):
    """The five result registers as 32-bit words, in RESULT_NAMES order."""
    if solution is None:
        return [0, 0, 0, 0, 0]
    values = (solution.evm, solution.offset_i_result, solution.offset_q_result,
              solution.gain_imbalance, solution.quadrature_error)
    return [value & 0xFFFFFFFF for value in values]


def decode(words):
    """Result words as real numbers (EVM and offsets as fractions of the reference rms)."""
    values = {}
    for name, word in zip(RESULT_NAMES, words):
        if word & 0x80000000:
            word -= 1 << 32
        values[name] = word / 65536.0
    return values
