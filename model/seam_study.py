#!/usr/bin/env python3
import math
import sys
from multiprocessing import Pool

import numpy as np

import analyzer
import back
import front
import signals

# record sets: name, order, samples per symbol, SNR in dB, records
SETS = [
    ('qam256 8.0', 3, 8.0, 40.0, 200),
    ('qam256 11.5', 3, 11.5, 48.0, 48),
    ('qam64 8.0', 2, 8.0, 40.0, 100),
]

TAPS = 13
FIRST_SEED = 1000


def fold(phase, frequency):
    # the design's fold of a pass start into the first step
    if phase < 0:
        phase += frequency
    elif phase >= frequency:
        phase -= frequency
    if phase < 0 or phase >= frequency:
        phase = 0
    return phase


def unwrap(words):
    values = [words[0]]
    for word in words[1:]:
        step = (word - values[-1]) & 0xFFFFFFFF
        if step >= 1 << 31:
            step -= 1 << 32
        values.append(values[-1] + step)
    return values


def line(values, length):
    start = max(0, len(values) - length)
    ks = np.arange(start, len(values))
    slope, intercept = np.polyfit(ks, np.array(values[start:], dtype=float), 1)
    return slope, intercept


# timing seams: each returns the start of the next pass before the fold, from the front's state
def timing_rewind(model, truth):
    return model.phase


def timing_oracle(model, truth):
    return int(round((truth['timing_offset'] % 1.0) * truth['samples_per_symbol'] * 2 ** 28))


def timing_tail(length, set_frequency):
    def seam(model, truth):
        slope, intercept = line(model.study_positions, length)
        if set_frequency:
            model.frequency = front.clamp_frequency(int(round(slope)))
        return int(round(intercept))
    return seam


def timing_mean_frequency(length):
    def seam(model, truth):
        mean = np.mean(model.study_frequencies[-length:])
        end = model.study_positions[-1] + model.step
        return int(round(end - len(model.study_positions) * mean))
    return seam


def timing_point(index):
    def seam(model, truth):
        return model.study_positions[index] - index * model.frequency
    return seam


# carrier seams: each returns the phase for the first symbol of the next pass, from the back's state
def carrier_rewind(model, truth):
    return None


def carrier_oracle(model, truth):
    degrees = truth['carrier_phase'] + 360 * truth['carrier_offset'] * (truth['timing_offset'] % 1.0)
    return int(round(degrees / 360 * 2 ** 32)) & 0xFFFFFFFF


def carrier_tail(length, set_frequency):
    def seam(model, truth):
        slope, intercept = line(unwrap(model.study_phases), length)
        if set_frequency:
            model.frequency = int(round(slope)) & 0xFFFFFFFF
        return int(round(intercept - slope)) & 0xFFFFFFFF
    return seam


# the model's own methods, which every record's seams wrap afresh
START_PAIR = front.Front.start_pair
NORMALIZED_PHASE = front.Front.normalized_phase
ADVANCE = front.Front.advance
CARRIER = back.Back.carrier

VARIANTS = {
    'rewind': (timing_rewind, carrier_rewind, False),
    'oracle': (timing_oracle, carrier_oracle, False),
    'oracle_timing': (timing_oracle, carrier_rewind, False),
    'oracle_carrier': (timing_rewind, carrier_oracle, False),
    'tail_256': (timing_tail(256, True), carrier_tail(256, True), False),
    'tail_256_phase': (timing_tail(256, False), carrier_tail(256, False), False),
    'mean_frequency_128': (timing_mean_frequency(128), carrier_rewind, False),
    'point_192': (timing_point(192), carrier_rewind, False),
    'acquire_pass_3': (timing_rewind, carrier_rewind, True),
}

# loop gain schedules on the rewind seam: shift offsets on the tracking fields for passes 2, 3
# and 4 (timing proportional, timing integral, carrier proportional, carrier integral), and the
# pass 1 pair or symbol from which both loops take their tracking shifts
SCHEDULES = {
    'tracking_faster': (((-1, -1, -1, -1),) * 3, 0),
    'tracking_slower': (((1, 1, 1, 1),) * 3, 0),
    'passes_2_3_faster': (((-1, -1, -1, -1), (-1, -1, -1, -1), (0, 0, 0, 0)), 0),
    'pass_4_slower': (((0, 0, 0, 0), (0, 0, 0, 0), (1, 1, 1, 1)), 0),
    'pass_1_tracks_from_256': (((0, 0, 0, 0),) * 3, 256),
}

# smoothed seam word: both loops rewind by, and start the next pass on, a running mean of their
# word, which moves by 1/32 of its distance to the word at each pair or symbol
SMOOTHING_SHIFT = 5


def shift_field(word, position, offset):
    value = min(15, max(0, ((word >> position) & 0xF) + offset))
    return (word & ~(0xF << position)) | (value << position)


def install_schedule(name):
    offsets, tracking_from = SCHEDULES[name]
    start_pair = START_PAIR
    carrier = CARRIER

    def schedule_start_pair(self):
        register = self.gain_register
        if self.nco_pass > 0:
            proportional, integral, _, _ = offsets[self.nco_pass - 1]
            self.gain_register = shift_field(shift_field(register, 4, proportional), 12, integral)
        elif tracking_from and self.pair_index >= tracking_from:
            self.gain_register = (register & ~0xF0F) | ((register >> 4) & 0xF0F)
        start_pair(self)
        self.gain_register = register

    def schedule_carrier(self, symbol_i, symbol_q, first, last, whole, pass_number):
        shifts = (self.proportional_shift, self.integral_shift,
                  self.acquisition_proportional_shift, self.acquisition_integral_shift)
        if pass_number > 0:
            _, _, proportional, integral = offsets[pass_number - 1]
            self.proportional_shift = min(15, max(0, shifts[0] + proportional))
            self.integral_shift = min(15, max(0, shifts[1] + integral))
        elif tracking_from and not first and self.count >= tracking_from:
            self.acquisition_proportional_shift = shifts[0]
            self.acquisition_integral_shift = shifts[1]
        result = carrier(self, symbol_i, symbol_q, first, last, whole, pass_number)
        (self.proportional_shift, self.integral_shift,
         self.acquisition_proportional_shift, self.acquisition_integral_shift) = shifts
        return result

    front.Front.start_pair = schedule_start_pair
    front.Front.normalized_phase = NORMALIZED_PHASE
    front.Front.advance = ADVANCE
    back.Back.carrier = schedule_carrier


def signed32(word):
    return word - (1 << 32) if word & 0x80000000 else word


def install_smoothed():
    start_pair = START_PAIR
    advance = ADVANCE
    carrier = CARRIER

    def smoothed_start_pair(self):
        start_pair(self)
        if not hasattr(self, 'study_mean'):
            self.study_mean = self.frequency << 8
        self.study_mean += ((self.frequency << 8) - self.study_mean) >> SMOOTHING_SHIFT

    def smoothed_advance(self):
        if self.last and self.nco_pass < front.PASSES - 1:
            mean = self.study_mean >> 8
            pairs = self.pair_index + 1
            self.phase = front.wrap_signed(self.phase + pairs * (self.frequency - mean), front.PHASE_BITS)
            self.frequency = mean
        advance(self)

    def smoothed_carrier(self, symbol_i, symbol_q, first, last, whole, pass_number):
        word = signed32(self.frequency)
        if not hasattr(self, 'study_mean'):
            self.study_mean = 0
        self.study_mean += ((word << 8) - self.study_mean) >> SMOOTHING_SHIFT
        count = 1 if first else min(self.count + 1, (1 << back.COUNT_BITS) - 1)
        result = carrier(self, symbol_i, symbol_q, first, last, whole, pass_number)
        if last and pass_number < 3:
            mean = self.study_mean >> 8
            self.phase = (self.phase + count * (word - mean)) & 0xFFFFFFFF
            self.frequency = mean & 0xFFFFFFFF
        return result

    front.Front.start_pair = smoothed_start_pair
    front.Front.normalized_phase = NORMALIZED_PHASE
    front.Front.advance = smoothed_advance
    back.Back.carrier = smoothed_carrier


def install(name, truth):
    if name in SCHEDULES:
        install_schedule(name)
        return
    if name == 'smoothed_word':
        install_smoothed()
        return
    timing_seam, carrier_seam, acquire = VARIANTS[name]
    start_pair = START_PAIR
    carrier = CARRIER

    def study_start_pair(self):
        start_pair(self)
        if self.pair_index == 0:
            self.study_positions = []
            self.study_frequencies = []
        self.study_positions.append(self.on_position)
        self.study_frequencies.append(self.frequency)

    def study_normalized_phase(self):
        return fold(timing_seam(self, truth), self.frequency)

    def study_carrier(self, symbol_i, symbol_q, first, last, whole, pass_number):
        count = 1 if first else self.count + 1
        as_pass = pass_number
        if acquire and pass_number == 2 and count <= back.ACQUISITION_SYMBOLS:
            as_pass = 1
        frequency = self.frequency
        result = carrier(self, symbol_i, symbol_q, first, last, whole, as_pass)
        if first:
            self.study_phases = []

        # the last symbol's phase is kept as it was before the loop's own rewind
        if last:
            self.study_phases.append((self.phase + self.count * frequency) & 0xFFFFFFFF)
        else:
            self.study_phases.append(self.phase)
        if last and pass_number < 3:
            phase = carrier_seam(self, truth)
            if phase is not None:
                self.phase = phase
        return result

    front.Front.start_pair = study_start_pair
    front.Front.normalized_phase = study_normalized_phase
    front.Front.advance = ADVANCE
    back.Back.carrier = study_carrier


def measure(job):
    name, order, samples_per_symbol, snr, seed = job
    rng = np.random.default_rng(seed)
    impairments = signals.Impairments(samples_per_symbol=samples_per_symbol, snr=snr,
                                      timing_offset=rng.uniform(0, 1), carrier_phase=rng.uniform(0, 90),
                                      carrier_offset=rng.uniform(-1e-4, 1e-4))
    truth = dict(samples_per_symbol=samples_per_symbol, timing_offset=impairments.timing_offset,
                 carrier_phase=impairments.carrier_phase, carrier_offset=impairments.carrier_offset)
    install(name, truth)
    values_i, values_q = signals.record(order, impairments, 500.0, seed, before=0, after=0)
    words = analyzer.registers(order, taps=TAPS, timing_step=int(round(samples_per_symbol * 2 ** 28)))
    result = analyzer.measure(values_i[:front.RECORD], values_q[:front.RECORD], words, TAPS)
    bound = 1.08 * math.hypot(impairments.truth()['evm'], 0.025)
    return result.values['evm'], bound


def main(names):
    names = names or list(VARIANTS) + list(SCHEDULES) + ['smoothed_word']
    jobs = [(name, order, rate, snr, FIRST_SEED + index)
            for name in names for _, order, rate, snr, count in SETS for index in range(count)]
    with Pool() as pool:
        results = pool.map(measure, jobs, chunksize=4)
    position = 0
    print('%-20s %s' % ('seam', '  '.join('%-24s' % label for label, *_ in SETS)))
    for name in names:
        cells = []
        for _, _, _, _, count in SETS:
            chunk = results[position:position + count]
            position += count
            over = sum(evm > bound for evm, bound in chunk)
            cells.append('%3d/%-3d mean %.2f%% max %.2f%%' % (over, count, 100 * np.mean([e for e, _ in chunk]),
                                                              100 * max(e for e, _ in chunk)))
        print('%-20s %s' % (name, '  '.join('%-24s' % cell for cell in cells)))
    return 0


def trace(order, samples_per_symbol, snr, seed):
    # the timing loop's strobe against the record's symbol instants, every 32 pairs of each pass
    rng = np.random.default_rng(seed)
    impairments = signals.Impairments(samples_per_symbol=samples_per_symbol, snr=snr,
                                      timing_offset=rng.uniform(0, 1), carrier_phase=rng.uniform(0, 90),
                                      carrier_offset=rng.uniform(-1e-4, 1e-4))
    points = []
    start_pair = START_PAIR

    def trace_start_pair(self):
        start_pair(self)
        if self.pair_index % 32 == 0:
            points.append((self.nco_pass, self.pair_index, self.on_position / 2 ** 28, self.frequency / 2 ** 28))

    front.Front.start_pair = trace_start_pair
    front.Front.normalized_phase = NORMALIZED_PHASE
    front.Front.advance = ADVANCE
    back.Back.carrier = CARRIER
    values_i, values_q = signals.record(order, impairments, 500.0, seed, before=0, after=0)
    words = analyzer.registers(order, taps=TAPS, timing_step=int(round(samples_per_symbol * 2 ** 28)))
    result = analyzer.measure(values_i[:front.RECORD], values_q[:front.RECORD], words, TAPS)
    instant = (impairments.timing_offset % 1.0) * samples_per_symbol
    print('seed %d, %.1f samples per symbol, EVM %.2f%%' % (seed, samples_per_symbol, 100 * result.values['evm']))
    print('pass   pair   strobe   error   word')
    for pass_number, pair, position, word in points:
        error = position - instant
        error -= round(error / samples_per_symbol) * samples_per_symbol
        print('%4d %6d %8.2f %+7.3f %8.4f' % (pass_number + 1, pair, position, error, word))
    return 0


def range_ends():
    # the model checks' records that still fail: the top of the TIMING_STEP range and the seams at 11.0
    names = ('rewind', 'oracle', 'oracle_timing', 'oracle_carrier')
    records = ((3, 11.9, 300, 8), (2, 12.0, 300, 8), (3, 11.0, 1100, 24))
    jobs = [(name, order, rate, 48.0, first + index)
            for name in names for order, rate, first, count in records for index in range(count)]
    with Pool() as pool:
        results = pool.map(measure, jobs)
    labels = ['order %d at %.1f' % (order, rate) for order, rate, _, _ in records]
    print('%-16s %s' % ('seam', '  '.join('%-28s' % label for label in labels)))
    position = 0
    for name in names:
        cells = []
        for _, _, _, count in records:
            chunk = results[position:position + count]
            position += count
            over = sum(evm > bound for evm, bound in chunk)
            cells.append('%d/%d mean %.2f%% max %.2f%%' % (over, count, 100 * np.mean([e for e, _ in chunk]),
                                                          100 * max(e for e, _ in chunk)))
        print('%-16s %s' % (name, '  '.join('%-28s' % cell for cell in cells)))
    return 0


if __name__ == '__main__':
    if sys.argv[1:2] == ['--range']:
        sys.exit(range_ends())
    if sys.argv[1:2] == ['--trace']:
        sys.exit(trace(3, float(sys.argv[2]), float(sys.argv[3]), int(sys.argv[4])))
    sys.exit(main(sys.argv[1:]))
