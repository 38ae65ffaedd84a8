import math

import numpy as np

MASK32 = (1 << 32) - 1

TABLE_BITS = 10
TABLE_FRACTION = 10
TABLE_AMPLITUDE = (1 << TABLE_FRACTION) - 1
# the rotator takes the symbol halved, so its products shift by one less than the table fraction
ROTATOR_INPUT_SHIFT = 1
ROTATOR_SHIFT = TABLE_FRACTION - ROTATOR_INPUT_SHIFT
PHASE_ONLY_SYMBOLS = 128
# acquisition threshold on max + min / 2 of the magnitudes, in quarters of the level spacing unit
ACQUISITION_THRESHOLD = (0, 14, 34, 82)
DETECTOR_SHIFT = 4
COUNT_BITS = 11

TAPS = 8
CENTRE_TAP = 3
TAP_BITS = 22
TAP_FRACTION = 20
FIR_TAP_BITS = 12
FIR_SHIFT = TAP_BITS - FIR_TAP_BITS
FIR_INPUT_BITS = 14
FIR_INPUT_SHIFT = 16 - FIR_INPUT_BITS
FIR_FRACTION = TAP_FRACTION - FIR_SHIFT - FIR_INPUT_SHIFT
UPDATE_BITS = 10
UPDATE_INPUT_SHIFT = 6
UPDATE_SHIFT = 6


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def floor_limited(value, shift, bits):
    """value >> shift, limited to the symmetric range of a signed word of bits."""
    return max(value >> shift, -(1 << (bits - 1)) + 1)


def order_of(mode):
    return mode & 3


def levels_of(order):
    return 2 << order


def scale_of(slicer_scale):
    return slicer_scale & 0xF


def slice_rail(order, scale, value):
    bits = order + 1
    last_level = levels_of(order) - 1
    boundary = bits + scale
    value = np.asarray(value, dtype=np.int64)
    level = ((value >> (scale + 1)) << 1) + 1
    level = np.where(value >= (1 << boundary), last_level, level)
    level = np.where(value < -(1 << boundary), -last_level, level)
    return level << scale, level


def slice(order, scale, i, q):
    """Decisions and level indices (decision_i, decision_q, level_i, level_q) for ORDER and SLICER_SCALE."""
    decision_i, level_i = slice_rail(order, scale_of(scale), i)
    decision_q, level_q = slice_rail(order, scale_of(scale), q)
    if np.ndim(i) == 0 and np.ndim(q) == 0:
        return int(decision_i), int(decision_q), int(level_i), int(level_q)
    return decision_i, decision_q, level_i, level_q


def table():
    # first octant at the centres of the phase steps, so that the mirrored index is the complement
    size = 1 << (TABLE_BITS - 3)
    cosine = []
    sine = []
    for index in range(size):
        angle = (index + 0.5) * 2 * math.pi / (1 << TABLE_BITS)
        cosine.append(int(math.floor(TABLE_AMPLITUDE * math.cos(angle) + 0.5)))
        sine.append(int(math.floor(TABLE_AMPLITUDE * math.sin(angle) + 0.5)))
    return cosine, sine


COSINE, SINE = table()


def cosine_sine(phase):
    octant = (phase >> 29) & 7
    index = (phase >> (32 - TABLE_BITS)) & ((1 << (TABLE_BITS - 3)) - 1)
    if octant & 1:
        index = ~index & ((1 << (TABLE_BITS - 3)) - 1)
    cosine = COSINE[index]
    sine = SINE[index]
    if (octant ^ (octant >> 1)) & 1:
        cosine, sine = sine, cosine
    if ((octant >> 2) ^ (octant >> 1)) & 1:
        cosine = -cosine
    if octant >> 2:
        sine = -sine
    return cosine, sine


def acquisition_threshold(order, scale):
    return (ACQUISITION_THRESHOLD[order] << scale) >> 2


def magnitude(value):
    # ones' complement magnitude, as the hardware forms it
    return ~value if value < 0 else value


class Back:
    """Carrier loop and equalizer from one clear, for the register words of one measurement.

    step() takes one symbol of the symbol bus, (i, q, first, last, whole, pass), and returns
    the equalized word that leaves for it, (i, q, store, last, pass). folds holds the front's fold
    count for each seam, which the carrier loop reads at the last symbol of each pass.
    """

    def __init__(self, mode, slicer_scale, carrier_freq, carrier_gain, eq_step):
        self.order = order_of(mode)
        self.scale = scale_of(slicer_scale)
        self.start_frequency = carrier_freq & MASK32
        self.proportional_shift = carrier_gain & 0xF
        self.integral_shift = (carrier_gain >> 8) & 0xF
        self.acquisition_proportional_shift = (carrier_gain >> 16) & 0xF
        self.acquisition_integral_shift = (carrier_gain >> 24) & 0xF
        self.step_shift = eq_step & 7
        self.folds = [0]
        self.clear()

    def clear(self):
        # pass 1 runs from the record's end, so the loop starts on the negated word
        self.phase = 0
        self.frequency = -self.start_frequency & MASK32
        self.count = 0
        self.carrier_whole = [0] * TAPS
        self.line = [(0, 0)] * TAPS
        self.line_whole = [0] * TAPS
        self.taps = [(0, 0)] * TAPS
        self.taps[CENTRE_TAP] = (1 << TAP_FRACTION, 0)

    @property
    def carrier_frequency_estimate(self):
        return self.frequency

    def carrier(self, symbol_i, symbol_q, first, last, whole, pass_number):
        # rotator
        cosine, sine = cosine_sine(self.phase)
        half_i = symbol_i >> ROTATOR_INPUT_SHIFT
        half_q = symbol_q >> ROTATOR_INPUT_SHIFT
        rounding = 1 << (ROTATOR_SHIFT - 1)
        rotated_i = saturate((half_i * cosine + half_q * sine + rounding) >> ROTATOR_SHIFT, 16)
        rotated_q = saturate((half_q * cosine - half_i * sine + rounding) >> ROTATOR_SHIFT, 16)

        # seam count and whole window
        self.count = 1 if first else min(self.count + 1, (1 << COUNT_BITS) - 1)
        history = [0] * (TAPS - 1) if first else self.carrier_whole[:-1]
        self.carrier_whole = [whole] + history

        # decisions: pass 1 acquires on the ring symbols' quadrant corners alone, pass 2 adds
        # those corners to the full decisions, and the rest track on full decisions ahead of the
        # equalizer, so that the loop stays within one symbol slot
        # Pass 2 adds a corner only where the sample lies in the outer quarters of its slicer cell on either
        # rail. Near lock the ring symbols sit near their decisions, and a corner off the diagonal would turn
        # their reference by up to 4.6 degrees and kick the loop at the acquisition shifts.
        _, _, level_i, level_q = slice(self.order, self.scale, rotated_i, rotated_q)
        ring_only = pass_number == 0
        acquiring = pass_number <= 1
        phase_only = ring_only and self.count <= PHASE_ONLY_SYMBOLS
        magnitude_i = magnitude(rotated_i)
        magnitude_q = magnitude(rotated_q)
        norm = max(magnitude_i, magnitude_q) + (min(magnitude_i, magnitude_q) >> 1)
        ring = norm >= acquisition_threshold(self.order, self.scale)
        corner = levels_of(self.order) - 1 if ring else 0
        corner_i = -corner if rotated_i < 0 else corner
        corner_q = -corner if rotated_q < 0 else corner
        cell_i = (rotated_i << 1) >> self.scale
        cell_q = (rotated_q << 1) >> self.scale
        outer = ((cell_i ^ (cell_i >> 1)) & 1) == 0 or ((cell_q ^ (cell_q >> 1)) & 1) == 0
        if ring_only:
            level_i = corner_i
            level_q = corner_q
        elif acquiring and outer:
            level_i += corner_i
            level_q += corner_q
        update = all(self.carrier_whole)

        # phase detector
        error = 0
        if update:
            error = (rotated_q >> DETECTOR_SHIFT) * level_i - (rotated_i >> DETECTOR_SHIFT) * level_q

        # loop filter and oscillator; the next pass runs the other way from the symbol that the
        # front's fold gives, so the last symbol of passes 1 to 3 advances the phase by the folded
        # symbols alone and turns the frequency word round
        turn = last and pass_number < 3
        increment = self.frequency
        if turn:
            folds = self.folds[min(pass_number, len(self.folds) - 1)]
            increment = folds * self.frequency
        proportional_shift = self.proportional_shift
        integral_shift = self.integral_shift
        if acquiring:
            proportional_shift = self.acquisition_proportional_shift
            integral_shift = self.acquisition_integral_shift
        # the integrator waits for the phase, to avoid a frequency excursion on a large start error
        frequency_step = error << integral_shift
        if phase_only:
            frequency_step = 0
        increment += error << proportional_shift
        self.frequency = (self.frequency + frequency_step) & MASK32
        if turn:
            self.frequency = -self.frequency & MASK32
        self.phase = (self.phase + increment) & MASK32
        return rotated_i, rotated_q

    def equalizer(self, value_i, value_q, first, last, whole, pass_number):
        # the filter takes the symbol floored to 14 bits and limited to +-8191
        value_i = floor_limited(value_i, FIR_INPUT_SHIFT, FIR_INPUT_BITS)
        value_q = floor_limited(value_q, FIR_INPUT_SHIFT, FIR_INPUT_BITS)
        self.line = [(value_i, value_q)] + self.line[:-1]
        history = [0] * (TAPS - 1) if first else self.line_whole[:-1]
        self.line_whole = [whole] + history
        window_whole = all(self.line_whole)

        # filter
        rounding = 1 << (FIR_FRACTION - 1)
        sum_i = rounding
        sum_q = rounding
        for (x_i, x_q), (w_i, w_q) in zip(self.line, self.taps):
            w_i >>= FIR_SHIFT
            w_q >>= FIR_SHIFT
            sum_i += x_i * w_i - x_q * w_q
            sum_q += x_i * w_q + x_q * w_i
        output_i = saturate(sum_i >> FIR_FRACTION, 16)
        output_q = saturate(sum_q >> FIR_FRACTION, 16)

        # error, decision less output
        decision_i, decision_q, _, _ = slice(self.order, self.scale, output_i, output_q)

        error_i = saturate((decision_i - output_i) >> self.step_shift, UPDATE_BITS)
        error_q = saturate((decision_q - output_q) >> self.step_shift, UPDATE_BITS)

        # tap update, w += mu e conj(x); pass 4 keeps adapting to take up the carrier loop's residual phase
        if pass_number >= 2 and window_whole:
            rounding = 1 << (UPDATE_SHIFT - 1)
            taps = []
            for (x_i, x_q), (w_i, w_q) in zip(self.line, self.taps):
                x_i = floor_limited(x_i, UPDATE_INPUT_SHIFT - FIR_INPUT_SHIFT, UPDATE_BITS)
                x_q = floor_limited(x_q, UPDATE_INPUT_SHIFT - FIR_INPUT_SHIFT, UPDATE_BITS)
                w_i += (error_i * x_i + error_q * x_q + rounding) >> UPDATE_SHIFT
                w_q += (error_q * x_i - error_i * x_q + rounding) >> UPDATE_SHIFT
                taps.append((wrap(w_i, TAP_BITS), wrap(w_q, TAP_BITS)))
            self.taps = taps

        # pass 4 runs the other way from pass 3, so the filter turns round; the filter of passes 1 and 2
        # is the unit tap, which nothing reads
        if last and pass_number == 2:
            self.taps = self.taps[::-1]

        store = int(pass_number == 3 and window_whole)
        return output_i, output_q, store, int(last), pass_number

    def step(self, symbol_i, symbol_q, first, last, whole, pass_number):
        rotated_i, rotated_q = self.carrier(symbol_i, symbol_q, first, last, whole, pass_number)
        return self.equalizer(rotated_i, rotated_q, first, last, whole, pass_number)

    def run(self, symbols):
        return [self.step(*symbol) for symbol in symbols]


def defaults(order, slicer_scale=None):
    # register words for the nominal case: constellation rms near 13,000 at the slicer;
    # the detector gain follows the level unit, so each step of SLICER_SCALE below nominal
    # adds one to every loop shift
    nominal = (13, 12, 11, 10)[order]
    if slicer_scale is None:
        slicer_scale = nominal
    offset = nominal - slicer_scale
    tracking = ((14, 7), (13, 6), (12, 5), (11, 4))[order]
    acquisition = ((14, 7), (14, 6), (12, 4), (13, 5))[order]
    shifts = (tracking[0], tracking[1], acquisition[0], acquisition[1])
    shifts = [min(15, max(0, shift + offset)) for shift in shifts]
    gain = shifts[0] | (shifts[1] << 8) | (shifts[2] << 16) | (shifts[3] << 24)
    return {
        'mode': order,
        'slicer_scale': slicer_scale,
        'carrier_freq': 0,
        'carrier_gain': gain,
        'eq_step': 1,
    }
