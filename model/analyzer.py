import math

import back
import fitter
import front
from signals import constellation_rms

MODE = 0x014
TRIGGER = 0x018
SLICER_SCALE = 0x01C
TIMING_STEP = 0x020
TIMING_GAIN = 0x024
CARRIER_FREQ = 0x028
CARRIER_GAIN = 0x02C
EQ_STEP = 0x030
MF_COEF = 0x040
EVM = 0x100
OFFSET_I = 0x104
OFFSET_Q = 0x108
GAIN_IMBALANCE = 0x10C
QUADRATURE_ERROR = 0x110
SYMBOL_COUNT = 0x114
TIMING_STEP_EST = 0x11C
CARRIER_FREQ_EST = 0x120

SYMBOL_BUFFER = 512

RESULT_ADDRESSES = (EVM, OFFSET_I, OFFSET_Q, GAIN_IMBALANCE, QUADRATURE_ERROR,
                    SYMBOL_COUNT, TIMING_STEP_EST, CARRIER_FREQ_EST)

# the matched filter's gain from a record sample to its symbol output, for
# the default coefficients: twice from the interpolator, 32768 / 8192 from
# the coefficient and output scaling, and the pulse energy over half-symbol steps
FILTER_GAIN = 2 * 4

# symbol rms for which the reset shifts of TIMING_GAIN are set
TIMING_GAIN_LEVEL = 5657.0


def registers(order, slicer_scale=None, amplitude=500.0, taps=17, trigger=0xFFA5,
              carrier_freq=0, timing_step=front.DEFAULT_TIMING_STEP):
    """Register words for a record whose rail rms is amplitude ADC steps.

    The filter coefficients are scaled so that a symbol of the ideal
    constellation lands on the slicer's levels.
    """
    if slicer_scale is None:
        slicer_scale = back.defaults(order)['slicer_scale'] - 1
    # the carrier shifts follow the slicer scale, one step above nominal for each step below it
    settings = back.defaults(order, slicer_scale)
    target = constellation_rms(order) * (1 << slicer_scale)
    source = FILTER_GAIN * amplitude / 0.5 ** 0.5
    gain = target / source
    coefficients = [int(round(value * gain)) for value in front.default_coefficients(taps)]
    words = {
        MODE: settings['mode'] | (1 << 4),
        TRIGGER: trigger,
        SLICER_SCALE: slicer_scale,
        TIMING_STEP: timing_step,
        TIMING_GAIN: timing_gain(target),
        CARRIER_FREQ: carrier_freq & 0xFFFFFFFF,
        CARRIER_GAIN: acquisition_gain(order, settings['carrier_gain']),
        EQ_STEP: settings['eq_step'],
    }
    for index in range(13):
        value = coefficients[index] if index < (taps + 1) // 2 else 0
        words[MF_COEF + 4 * index] = value & 0xFFFF
    return words


def timing_gain(level):
    # the gardner gain grows with the square of the symbol level, so every shift steps down by
    # twice the base-2 logarithm of the level over the reset value's level, rounded
    steps = int(round(2 * math.log2(level / TIMING_GAIN_LEVEL)))
    gain = front.DEFAULT_TIMING_GAIN
    for position in (0, 4, 8, 12):
        shift = (gain >> position) & 0xF
        shift = min(15, max(0, shift - steps))
        gain = (gain & ~(0xF << position)) | (shift << position)
    return gain


def acquisition_gain(order, gain):
    # acquisition shifts for the corner decisions, where the settings leave them at 0
    if gain >> 16 == 0:
        proportional = 15 - order
        integral = getattr(back, 'GEAR_INTEGRAL', 0) + 1
        gain |= (proportional << 16) | (integral << 24)
    return gain


def signed16(word):
    word &= 0xFFFF
    return word - (1 << 16) if word & 0x8000 else word


class Measurement:
    pass


def measure(values_i, values_q, words, taps=17):
    """Run the four passes and the fitter on one record of 4,096 samples."""
    coefficients = [signed16(words.get(MF_COEF + 4 * index, 0)) for index in range(13)]
    front_config = {
        'timing_step': words[TIMING_STEP],
        'timing_gain': words[TIMING_GAIN],
        'coefficients': coefficients,
    }
    front_model = front.Front(front_config, taps)
    back_model = back.Back(words[MODE], words[SLICER_SCALE], words[CARRIER_FREQ],
                           words[CARRIER_GAIN], words[EQ_STEP])
    symbols = front_model.run(list(values_i), list(values_q))
    back_model.folds = front_model.folds or [0]
    outputs = back_model.run(symbols)

    # the symbol buffer keeps the first 512 stored symbols of a faster record
    stored = [(output[0], output[1]) for output in outputs if output[2]][:SYMBOL_BUFFER]
    order = words[MODE] & 3
    levels = fitter.reference_levels(order, words[SLICER_SCALE], stored, level_slicer)
    solution = fitter.fit_levels(stored, levels)

    result = Measurement()
    result.symbols = [((q & 0xFFFF) << 16) | (i & 0xFFFF) for i, q in stored]
    result.stored = stored
    result.solution = solution
    words_out = fitter.results(solution)
    result.registers = {
        EVM: words_out[0],
        OFFSET_I: words_out[1],
        OFFSET_Q: words_out[2],
        GAIN_IMBALANCE: words_out[3],
        QUADRATURE_ERROR: words_out[4],
        SYMBOL_COUNT: len(stored),
        TIMING_STEP_EST: front_model.timing_step_estimate,
        CARRIER_FREQ_EST: back_model.carrier_frequency_estimate,
    }
    result.values = fitter.decode(words_out)
    result.front_symbols = symbols
    result.outputs = outputs
    return result


def level_slicer(order, scale, value_i, value_q):
    _, _, level_i, level_q = back.slice(order, scale, value_i, value_q)
    return level_i, level_q
