import math

import numpy as np

from front import RECORD, root_raised_cosine

ROLL_OFF = 0.25
PULSE_SPAN = 10
FULL_SCALE = 2047


class Impairments:
    """Transmitter and channel impairments of one record.

    offset is the I/Q offset as a complex fraction of the reference rms,
    gain_imbalance is the ratio of the I and Q gains less one, and
    quadrature_error is in degrees (positive when the I and Q axes are less
    than 90 degrees apart). channel is a list of (delay in symbols, complex gain).
    """

    def __init__(self, **values):
        self.samples_per_symbol = 8.0
        self.timing_offset = 0.0
        self.carrier_offset = 0.0
        self.carrier_phase = 0.0
        self.offset = 0j
        self.gain_imbalance = 0.0
        self.quadrature_error = 0.0
        self.channel = [(0.0, 1.0)]
        self.snr = None
        for name, value in values.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)

    def gains(self):
        # columns of the I/Q mixing matrix, symmetric about the ideal axes
        half = math.radians(self.quadrature_error) / 2
        gain_i = 1 + self.gain_imbalance / (2 + self.gain_imbalance)
        gain_q = 1 - self.gain_imbalance / (2 + self.gain_imbalance)
        return gain_i, gain_q, half

    def truth(self):
        """Expected fitter results as real numbers."""
        gain_i, gain_q, half = self.gains()
        reference = math.sqrt((gain_i ** 2 + gain_q ** 2) / 2)
        values = {
            'offset_i': self.offset.real / reference,
            'offset_q': self.offset.imag / reference,
            'gain_imbalance': gain_i / gain_q - 1,
            'quadrature_error': math.sin(2 * half),
            'evm': 0.0,
        }
        if self.snr is not None:
            values['evm'] = 10 ** (-self.snr / 20) / reference
        return values


def levels(order):
    return (1 << (order + 1)) - 1


def constellation_rms(order):
    top = levels(order)
    return math.sqrt(2 * ((top + 1) ** 2 - 1) / 3)


def symbols(order, count, rng):
    top = levels(order)
    level_i = 2 * rng.integers(0, top + 1, count) - top
    level_q = 2 * rng.integers(0, top + 1, count) - top
    level_i = np.minimum(level_i, top)
    level_q = np.minimum(level_q, top)
    return level_i, level_q


def record(order, impairments, amplitude, seed, before=40, after=16):
    """Samples before, within and after the record, as 12-bit integers.

    amplitude is the rms of one rail in ADC steps.
    """
    rng = np.random.default_rng(seed)
    sps = impairments.samples_per_symbol
    total = before + RECORD + after
    times = (np.arange(total) - before) / sps - impairments.timing_offset
    first = int(math.floor(times[0])) - PULSE_SPAN
    last = int(math.ceil(times[-1])) + PULSE_SPAN
    count = last - first + 1
    level_i, level_q = symbols(order, count, rng)
    data = (level_i + 1j * level_q) / constellation_rms(order)

    # transmitter i/q mixing and offset
    gain_i, gain_q, half = impairments.gains()
    mixed_i = gain_i * math.cos(half) * data.real + gain_q * math.sin(half) * data.imag
    mixed_q = gain_i * math.sin(half) * data.real + gain_q * math.cos(half) * data.imag
    mixed = mixed_i + 1j * mixed_q + impairments.offset

    # in-band noise, added per symbol so that it passes the same pulse
    if impairments.snr is not None:
        sigma = 10 ** (-impairments.snr / 20) / math.sqrt(2)
        mixed = mixed + sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))

    # pulse shaping and channel
    signal = np.zeros(total, dtype=complex)
    for index in range(count):
        symbol_time = first + index
        near = np.abs(times - symbol_time) <= PULSE_SPAN + 3
        if not near.any():
            continue
        offset_times = times[near] - symbol_time
        pulse = np.zeros(offset_times.shape, dtype=complex)
        for delay, gain in impairments.channel:
            pulse += gain * root_raised_cosine(offset_times - delay, ROLL_OFF)
        signal[near] += mixed[index] * pulse

    # carrier offset and phase
    rotation = 2 * math.pi * impairments.carrier_offset * (times + impairments.timing_offset)
    signal *= np.exp(1j * (rotation + math.radians(impairments.carrier_phase)))

    signal *= amplitude / math.sqrt(0.5)
    values_i = np.clip(np.round(signal.real), -FULL_SCALE - 1, FULL_SCALE).astype(int)
    values_q = np.clip(np.round(signal.imag), -FULL_SCALE - 1, FULL_SCALE).astype(int)
    return values_i, values_q


def clipped(values_i, values_q):
    return int(np.sum(np.abs(values_i) >= FULL_SCALE) + np.sum(np.abs(values_q) >= FULL_SCALE))
